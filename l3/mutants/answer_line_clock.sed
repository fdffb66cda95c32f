# aoa.sv
# the line of expected answers runs on the free clock through a stall
s/always_ff @(posedge seq_clk) begin/always_ff @(posedge clk) begin/
