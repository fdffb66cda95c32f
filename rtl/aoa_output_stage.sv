// Two-entry stream output stage that drives the east pins from flops.
module aoa_output_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_n_pin,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,  // tready at the pin
  output logic             room_next   // second entry free after this edge
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             out_load;
  logic             flush;

  assign in_ready  = !spare_valid;
  assign out_load  = !out_valid || out_ready;
  assign room_next = out_load || !(spare_valid || in_valid);

  // The pin reset clears the valids at the edge that first samples it, one cycle before rst.
  assign flush = rst || !rst_n_pin;

  // VALID FLAGS
  always_ff @(posedge clk) begin
    if (flush) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_load) begin
      out_valid   <= spare_valid || in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid) begin
      spare_valid <= 1'b1;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (out_load && (spare_valid || in_valid)) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (!out_load && in_valid && !spare_valid) begin
      spare_data <= in_data;
    end
  end

  // STREAM RULES
  always_ff @(posedge clk) begin
    if (!flush && in_valid) begin
      assert (in_ready)
        else $error("aoa_output_stage: beat offered while both entries are full");
    end
  end

  assert property (@(posedge clk) disable iff (flush)
    out_valid && !out_ready |=> out_valid && $stable(out_data))
    else $error("aoa_output_stage: valid beat dropped or changed before ready");

endmodule
