# Give a flush step a limit of 30, which lowers only the reliabilities that the flush writes
s/limit\[s\] = flush_step ? 5'd31 : delta\[s\];/limit[s] = flush_step ? 5'd30 : delta[s];/
