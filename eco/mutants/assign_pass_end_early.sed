# aoa_seq_assign.sv
# a pass ends before its last entry (3, 3)
s/assign pass_end = pick_valid \&\& pick_count == 4'd15;/assign pass_end = pick_valid \&\& pick_count == 4'd14;/
