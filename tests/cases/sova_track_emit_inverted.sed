# Flush tracking proof of a mutant that reaches the ports without a flush, the EMIT tag inverted in out_emit
s/^\( *\)out_emit <= level2_valid ? level2_tag\[EMIT\] : flush_read_emit;$/\1out_emit <= level2_valid ? !level2_tag[EMIT] : flush_read_emit;/
