# aoa_jacobi.sv
# aoa_jacobi: angle sequencer selects slot 9
s/asq_cnt <= 6'(ASQ_PASS2 + 8)/asq_cnt <= 6'(ASQ_PASS2 + 9)/
