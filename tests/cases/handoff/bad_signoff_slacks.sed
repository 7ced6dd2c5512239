# ===========================================================================
# bad_signoff_slacks.sed   Sign-off slacks with one port lost, one moved
# ===========================================================================

# Every path that starts at in_data[0]
/^slack\t[a-z]*\t[a-z]*\t0\t[-0-9.]*\t[^\t]*\tin_data\[0\]$/d

# out_data[0] setup slack raised to 400 ps
s/^\(slack\tmax\toutput setup\t1\t\)[-0-9.]*\(\tout_data\[0\]\t\)/\10.400000\2/
