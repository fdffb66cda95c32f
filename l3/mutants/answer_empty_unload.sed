# aoa.sv
# the answer queue unloads on every pop, also when it is empty
s/assign answer_unload = answer_pop \&\& answer_count != '0;/assign answer_unload = answer_pop;/
