# aoa.sv
# the load-after-done guard covers the V reads as well as the sort of the diagonal
s/assert (!(load_valid \&\& (jacobi_done || since_done <= 11'(SORT_END - 2))))/assert (!(load_valid \&\& (jacobi_done || since_done <= 11'(READS_END))))/
