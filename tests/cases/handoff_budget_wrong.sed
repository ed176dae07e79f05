# LLR output budget raised from 500 to 700 ps
/^set_output_delay -clock clk -max .*llr_valid/s/{500 - /{700 - /
