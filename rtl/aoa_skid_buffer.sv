// Two-entry stream input buffer behind a registered ready.
module aoa_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,   // beat taken at the pins this cycle
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop,
  output logic             room_next   // at most one entry after this edge
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             head_load;
  logic             spare_valid_next;

  assign head_load        = !out_valid || out_pop;
  assign spare_valid_next = head_load ? (spare_valid && in_valid) : (spare_valid || in_valid);
  assign room_next        = !spare_valid_next;

  // VALID FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_load) begin
        out_valid <= spare_valid || in_valid;
      end
      spare_valid <= spare_valid_next;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (head_load) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (in_valid && (spare_valid || !head_load)) begin
      spare_data <= in_data;
    end
  end

  // A third beat has no place, so the ready must have been low.
  always_ff @(posedge clk) begin
    if (!rst && in_valid) begin
      assert (!(spare_valid && !head_load))
        else $error("aoa_skid_buffer: beat taken while both entries are full");
    end
  end

endmodule
