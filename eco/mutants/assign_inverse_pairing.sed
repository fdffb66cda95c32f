# aoa_seq_assign.sv
# the inverse pairing is stored, path slot s given to slot j
s/if (chosen_entry\[3:2\] == 2'(s)) begin/if (chosen_entry[1:0] == 2'(s)) begin/
s/assigned\[2\*s +: 2\] <= chosen_entry\[1:0\];/assigned[2*s +: 2] <= chosen_entry[3:2];/
