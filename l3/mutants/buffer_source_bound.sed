# aoa_jacobi.sv
# write source SRC_BUF (buffer entry 0) decoded as a lane entry
s/if (sel < SRC_W'(SRC_BUF)) begin/if (sel <= SRC_W'(SRC_BUF)) begin/
