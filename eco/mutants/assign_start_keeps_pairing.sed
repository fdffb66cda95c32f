# aoa_seq_assign.sv
# start leaves the taken masks and the pairing of the previous job
/ASSIGNMENT/,$s/if (rst || start) begin/if (rst) begin/
