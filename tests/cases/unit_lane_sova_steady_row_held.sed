# Survivor unit holding every reliability row under a limit of 31, without asking whether its source row holds 31 throughout
s/rel_held <= rel_next;/for (int s = 0; s < 8; s++) if (limit[s] != 5'd31) rel_held[s] <= rel_next[s];/
