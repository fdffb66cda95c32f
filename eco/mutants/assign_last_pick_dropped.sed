# aoa_seq_assign.sv
# a take at the last pick of a pass is not assigned
s/chosen_entry = take ? pick_count : best_entry;/chosen_entry = best_entry;/
