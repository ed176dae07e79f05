# Drop the top bit of a variance write, which only a variance of 32,768 or more shows
s/{{16{write_group\[2\]}} & write_field\[15:0\]/{{16{write_group[2]}} \& {1'b0, write_field[14:0]}/
