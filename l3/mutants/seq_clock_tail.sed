# aoa.sv
# the sequencer's clock runs on for 100 cycles after its program ends
s/^  assign seq_run   = (seq_busy \&\& !seq_stall) || jacobi_done || rst;/  logic [6:0] seq_tail;\n  always_ff @(posedge clk) seq_tail <= rst ? 7'd0 : seq_busy ? 7'd100 : seq_tail - 7'(seq_tail != 7'd0);\n  assign seq_run   = ((seq_busy || seq_tail != 7'd0) \&\& !seq_stall) || jacobi_done || rst;/
