# Weight the high half of a prediction product by 16 instead of 32
s/(21'(high_kept) <<< 5)/(21'(high_kept) <<< 4)/
