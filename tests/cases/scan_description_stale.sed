# Scan description case of a stale description: chain 7 with its output
# polarity turned round, and chain 14 one flop shorter (or longer, where the
# length ends in 0) than the netlist holds
/^7 /{
  s/ true$/ inverted/
  t
  s/ inverted$/ true/
}
/^14 /{
  s/^\(\([^ ]\+ \+\)\{5\}[0-9]*\)1 /\10 /
  t
  s/^\(\([^ ]\+ \+\)\{5\}[0-9]*\)2 /\11 /
  t
  s/^\(\([^ ]\+ \+\)\{5\}[0-9]*\)3 /\12 /
  t
  s/^\(\([^ ]\+ \+\)\{5\}[0-9]*\)4 /\13 /
  t
  s/^\(\([^ ]\+ \+\)\{5\}[0-9]*\)5 /\14 /
  t
  s/^\(\([^ ]\+ \+\)\{5\}[0-9]*\)6 /\15 /
  t
  s/^\(\([^ ]\+ \+\)\{5\}[0-9]*\)7 /\16 /
  t
  s/^\(\([^ ]\+ \+\)\{5\}[0-9]*\)8 /\17 /
  t
  s/^\(\([^ ]\+ \+\)\{5\}[0-9]*\)9 /\18 /
  t
  s/^\(\([^ ]\+ \+\)\{5\}[0-9]*\)0 /\11 /
}
