// Reset input register.
module aoa_reset_reg (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  always_ff @(posedge clk) begin
    rst <= !rst_n_pin;
  end

endmodule
