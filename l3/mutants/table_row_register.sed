# aoa_jacobi_sched_pkg.sv
# lane 2 takes row register 1 in place of 2 at table cycle 23
s/8'd23: return sched_t'(152'hb7cc84d00110000100140000186d6f80221800);/8'd23: return sched_t'(152'hb7cc84c80110000100140000186d6f80221800);/
