# aoa_jacobi.sv
# lane 2 never selects row register 2 and takes register 0 instead
s/for (int n = 1; n < ROW_N; n++) begin/for (int n = 1; n < ROW_N - 1; n++) begin/
