# aoa_seq_assign.sv
# an equal key later in the scan replaces the kept one
s/(!best_valid || key_above(pick_value, best_key))/(!best_valid || !key_above(best_key, pick_value))/
