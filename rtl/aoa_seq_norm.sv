// Block normalization of an (Suu, Suw) pair to the vectoring input range.
module aoa_seq_norm (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic signed [53:0] in_uu,
  input  logic signed [53:0] in_uw,
  output logic               out_valid,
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

  // MAGNITUDE
  logic               span_valid;
  logic signed [53:0] span_uu;
  logic signed [53:0] span_uw;
  logic [53:0]        span_bits;  // OR of Suu and |Suw| has the bit length of the larger

  always_ff @(posedge clk) begin
    if (rst) begin
      span_valid <= 1'b0;
    end else begin
      span_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    span_uu   <= in_uu;
    span_uw   <= in_uw;
    span_bits <= in_uu | (in_uw < 0 ? -in_uw : in_uw);
  end

  // SHIFT COUNT
  logic [5:0] length;

  always_comb begin
    length = bit_length(span_bits);
  end

  logic               shift_valid;
  logic signed [53:0] shift_uu;
  logic signed [53:0] shift_uw;
  logic [4:0]         shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= span_valid;
    end
  end

  always_ff @(posedge clk) begin
    shift_uu <= span_uu;
    shift_uw <= span_uw;
    shift    <= length > 6'd24 ? 5'(length - 6'd24) : 5'd0;
  end

  // ROUND HALF UP
  // rhu(s, k) is taken as ((2 s) >>> k + (k != 0)) >>> 1, which also passes s unchanged for k = 0.
  logic signed [54:0] twice_uu;
  logic signed [54:0] twice_uw;
  logic signed [26:0] half_uu;
  logic signed [26:0] half_uw;
  logic signed [26:0] round_uu;
  logic signed [26:0] round_uw;
  logic signed [26:0] round_bit;

  always_comb begin
    round_bit = shift != 5'd0 ? 27'sd1 : 27'sd0;
    twice_uu = {shift_uu, 1'b0};
    twice_uw = {shift_uw, 1'b0};
    half_uu  = 27'(twice_uu >>> shift);
    half_uw  = 27'(twice_uw >>> shift);
    round_uu = (half_uu + round_bit) >>> 1;
    round_uw = (half_uw + round_bit) >>> 1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= shift_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_x <= round_uu[25:0];
    out_y <= round_uw[25:0];
  end

endmodule
