# aoa_seq_assign.sv
# reset leaves the block to the next start
# equivalent: every job starts with done, which clears the same state, and neither picks nor beats come between a reset and the next done
s/if (rst || start) begin/if (start) begin/
