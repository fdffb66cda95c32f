# PLACED VIEWS
# The other tools cannot read this database, so the placed design also leaves as DEF and Verilog.
write_def $::env(RESULTS_DIR)/3_5_place_dp.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_5_place_dp.v
