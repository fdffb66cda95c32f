# aoa_seq_assign.sv
# a replacing entry does not update the kept key
s/best_key   <= pick_value;/best_key   <= best_valid ? best_key : pick_value;/
