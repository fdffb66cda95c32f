// Clock gate of one compute unit.
module aoa_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // The kit's cell is instantiated rather than a latch written here. A simulator evaluates an
  // always_latch that opens on the clock edge with its new value, where the gate-level cell and the
  // flops it feeds see the old one, so only the cell gives one behaviour in RTL and in netlists.
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
