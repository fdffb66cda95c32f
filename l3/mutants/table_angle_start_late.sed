# aoa_jacobi_sched_pkg.sv
# the angle sequencer starts at table cycle 80, one cycle later
# equivalent: the table leaves three cycles between the last direction bank write and its first use in the next round, and the generator's token simulation passes this table with two of them left, every pivot still captured before it is read
s/8'd79: return sched_t'(152'haac0800010015400000000c118c5d79c091472);/8'd79: return sched_t'(152'haac0800010015400000000c118c5d79c091470);/
s/8'd80: return sched_t'(152'h8c438003400400000000500019461f917f9800);/8'd80: return sched_t'(152'h8c438003400400000000500019461f917f9802);/
