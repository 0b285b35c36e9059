# The write side's alive flag loses its reset, so the join that opens
# sb_in_ready never leaves X.
/w_alive <= 1'b0;/d
