# SRAM 4 write select proof without its reader rule, so that a lane or the retrainer may read a word that the capture has not written yet
/assume (rd_addr\[14\*c +: 14\] < word_count);/d
