# aoa_seq_program_pkg.sv
# the program repeats its four elevation requests in the cycles of the four path beats
# assertion: aoa: sequencer stall with a path beat out
s/localparam int PROGRAM_CYCLES = 1742;/localparam int PROGRAM_CYCLES = 1758;/
s/^    39'h70686e0845, 39'h70686e0841$/&, 39'h0000000000, 39'h0000000000, 39'h0000000000, 39'h0000000000,\n    39'h0000000000, 39'h0000000000, 39'h0000000000, 39'h0000000000, 39'h0000000000, 39'h0000000000,\n    39'h0000000000, 39'h0000000000, 39'h70686e084d, 39'h70686e0849, 39'h70686e0845, 39'h70686e0841/
