# aoa_jacobi_sched_pkg.sv
# table cycle 16 does not load write-combining buffer entry 8
s/8'd16: return sched_t'(152'h89c08e800032000000ac02001f1e8f80826800);/8'd16: return sched_t'(152'h89c08e800012000000ac02001f1e8f80826800);/
