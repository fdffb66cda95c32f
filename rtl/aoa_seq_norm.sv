// Block normalization of an (Suu, Suw) pair to the vectoring input range.
module aoa_seq_norm (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic signed [53:0] in_uu,  // held for three cycles from in_valid, read in the first and the last
  input  logic signed [53:0] in_uw,
  output logic               holding,    // the inputs must not change at the next edge
  output logic               out_valid,  // out_x and out_y are valid in this cycle only
  output logic [25:0]        out_x,
  output logic signed [25:0] out_y
);

  function automatic logic [5:0] bit_length(input logic [53:0] value);
    bit_length = '0;
    for (int i = 0; i < 54; i++) begin
      if (value[i]) begin
        bit_length = 6'(i + 1);
      end
    end
  endfunction

  // BIT LENGTH
  // The OR of Suu and |Suw| has the bit length of the larger of the two.
  logic [5:0] length;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      length <= bit_length(in_uu | (in_uw < 0 ? -in_uw : in_uw));
    end
  end

  // SHIFT COUNT
  logic       length_valid;
  logic       shift_valid;
  logic [4:0] shift;

  always_ff @(posedge clk) begin
    if (length_valid) begin
      shift <= length > 6'd24 ? 5'(length - 6'd24) : 5'd0;
    end
  end

  // ROUND HALF UP
  // rhu(s, k) is taken as ((2 s) >>> k + (k != 0)) >>> 1, which also passes s unchanged for k = 0.
  logic signed [54:0] twice_uu;
  logic signed [54:0] twice_uw;
  logic signed [26:0] half_uu;
  logic signed [26:0] half_uw;
  logic signed [26:0] round_bit;
  logic signed [25:0] round_uu;
  logic signed [25:0] round_uw;

  always_comb begin
    twice_uu  = {in_uu, 1'b0};
    twice_uw  = {in_uw, 1'b0};
    half_uu   = 27'(twice_uu >>> shift);
    half_uw   = 27'(twice_uw >>> shift);
    round_bit = shift != 5'd0 ? 27'sd1 : 27'sd0;
    round_uu  = 26'((half_uu + round_bit) >>> 1);
    round_uw  = 26'((half_uw + round_bit) >>> 1);
  end

  assign holding   = in_valid || length_valid;
  assign out_valid = shift_valid;
  assign out_x     = round_uu;
  assign out_y     = round_uw;

  always_ff @(posedge clk) begin
    if (rst) begin
      length_valid <= 1'b0;
      shift_valid <= 1'b0;
    end else begin
      length_valid <= in_valid;
      shift_valid <= length_valid;
    end
  end

endmodule
