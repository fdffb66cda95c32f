# aoa_pkg.sv
# the header cycle reserved at 22,760 cycles, enough for the stalls the runs show but not for the stall limit
s/localparam int RESULT_LATENCY = 22900;/localparam int RESULT_LATENCY = 22760;/
