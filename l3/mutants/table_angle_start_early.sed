# aoa_jacobi_sched_pkg.sv
# the angle sequencer starts at table cycle 78, before the last pivot of the round is captured
s/8'd79: return sched_t'(152'haac0800010015400000000c118c5d79c091472);/8'd79: return sched_t'(152'haac0800010015400000000c118c5d79c091470);/
s/8'd78: return sched_t'(152'h87d080000c0542b00000108019498f90eb4800);/8'd78: return sched_t'(152'h87d080000c0542b00000108019498f90eb4802);/
