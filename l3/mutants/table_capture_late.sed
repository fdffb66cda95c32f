# aoa_jacobi_sched_pkg.sv
# the pivot capture of table cycle 42 moved one cycle later
s/8'd42: return sched_t'(152'ha94005080002000000000a001925bf840314f0);/8'd42: return sched_t'(152'ha94005080002000000000a001925bf84031000);/
s/8'd43: return sched_t'(152'h8ac384c0001400000014400019024f80221800);/8'd43: return sched_t'(152'h8ac384c0001400000014400019024f80221cf0);/
