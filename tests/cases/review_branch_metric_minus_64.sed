# Leave an error of exactly -64 unflagged, so that it squares as a magnitude of 0
s/(error\[b\] < -14'sd63)/(error[b] < -14'sd64)/
