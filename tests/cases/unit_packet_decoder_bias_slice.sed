# Packet decoder spreading a bias write from argument bits 24:15 instead of 14:5
s/{10{write_group\[1\]}} & write_field\[9:0\]/{10{write_group[1]}} \& write_field[19:10]/
