# LLR output budget set to 700 ps, above that of every grade
/^set_output_delay -clock clk -max .*llr_valid/s/{[0-9][0-9]* - /{700 - /
