# Retrainer fetch unit that requests one sample word more than the retry needs, past the end of the captured sector
s/smp_left <= 14'((n + 16'd3) >> 2);/smp_left <= 14'((n + 16'd7) >> 2);/
