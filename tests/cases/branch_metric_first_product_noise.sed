# Multiply each context's first coefficient by the next context's noise
s/p1_product\[c\] = p1\[c\] \* noise_prev\[c % 4\];/p1_product[c] = p1[c] * noise_prev[(c + 1) % 4];/
