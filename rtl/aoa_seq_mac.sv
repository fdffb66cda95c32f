// Operand former, half-width multiplier and the two exact accumulators of the sequencer.
module aoa_seq_mac (
  input  logic               clk,
  input  logic               rst,

  // operand step, at most one every second cycle
  input  logic               op_valid,
  input  logic               op_square,  // 1: a = b = v into sum_uu, 0: a = last square operand, b = v into sum_uw
  input  logic               op_first,   // replace the accumulator instead of adding
  input  logic               op_last,
  input  logic               op_dest,
  input  logic signed [23:0] op_x,
  input  logic               op_x_neg,
  input  logic signed [23:0] op_y,
  input  logic               op_y_neg,
  input  logic               op_y_w2,

  // finished sums, held until the next step reaches the accumulators
  output logic               sums_valid,
  output logic               sums_dest,
  output logic               accumulate,  // the sums change at the next edge
  output logic signed [53:0] sum_uu,
  output logic signed [53:0] sum_uw
);

  localparam logic signed [15:0] W2_SCALE = 16'sd23170;

  // SCALE STAGE
  logic signed [39:0] y_scaled;
  logic signed [24:0] y_rounded;

  always_comb begin
    y_scaled  = op_y * W2_SCALE;
    y_rounded = 25'((y_scaled + 40'sd8192) >>> 14);
  end

  logic               scale_valid;
  logic               scale_square;
  logic               scale_first;
  logic               scale_last;
  logic               scale_dest;
  logic signed [23:0] scale_x;
  logic               scale_x_neg;
  logic signed [24:0] scale_y;
  logic               scale_y_neg;

  always_ff @(posedge clk) begin
    if (op_valid) begin
      scale_square <= op_square;
      scale_first  <= op_first;
      scale_last   <= op_last;
      scale_dest   <= op_dest;
      scale_x      <= op_x;
      scale_x_neg  <= op_x_neg;
      scale_y      <= op_y_w2 ? y_rounded : 25'(op_y);
      scale_y_neg  <= op_y_neg;
    end
  end

  // SUM STAGE
  logic signed [25:0] x_signed;
  logic signed [25:0] y_signed;
  logic signed [25:0] operand;

  always_comb begin
    x_signed = scale_x_neg ? -26'(scale_x) : 26'(scale_x);
    y_signed = scale_y_neg ? -26'(scale_y) : 26'(scale_y);
    operand  = x_signed + y_signed;
  end

  logic               factor_valid;
  logic               factor_square;
  logic               factor_first;
  logic               factor_last;
  logic               factor_dest;
  logic signed [25:0] factor_a;
  logic signed [25:0] factor_b;

  always_ff @(posedge clk) begin
    if (scale_valid) begin
      factor_square <= scale_square;
      factor_first  <= scale_first;
      factor_last   <= scale_last;
      factor_dest   <= scale_dest;
      factor_b      <= operand;
      if (scale_square) begin
        factor_a <= operand;
      end
    end
  end

  // PARTIAL PRODUCTS
  // Each product takes two cycles: a times the low 13 bits of b, then a times its high 13 bits,
  // which the accumulator adds 13 places up.
  logic               factor_high;
  logic signed [13:0] b_part;

  always_comb begin
    b_part = factor_high ? 14'($signed(factor_b[25:13])) : {1'b0, factor_b[12:0]};
  end

  logic               partial_valid;
  logic               partial_high;
  logic               partial_square;
  logic               partial_first;
  logic               partial_last;
  logic               partial_dest;
  logic signed [39:0] partial;

  always_ff @(posedge clk) begin
    if (factor_valid || factor_high) begin
      partial_high   <= factor_high;
      partial_square <= factor_square;
      partial_first  <= factor_first && !factor_high;
      partial_last   <= factor_last && factor_high;
      partial_dest   <= factor_dest;
      partial        <= factor_a * b_part;
    end
  end

  // ACCUMULATE
  logic signed [53:0] addend;

  always_comb begin
    addend = partial_high ? 54'(partial) <<< 13 : 54'(partial);
  end

  always_ff @(posedge clk) begin
    if (partial_valid && partial_square) begin
      sum_uu <= (partial_first ? 54'sd0 : sum_uu) + addend;
    end
    if (partial_valid && !partial_square) begin
      sum_uw <= (partial_first ? 54'sd0 : sum_uw) + addend;
    end
    if (partial_valid && partial_last) begin
      sums_dest <= partial_dest;
    end
  end

  // VALIDS
  always_ff @(posedge clk) begin
    if (rst) begin
      scale_valid   <= 1'b0;
      factor_valid  <= 1'b0;
      factor_high   <= 1'b0;
      partial_valid <= 1'b0;
      sums_valid    <= 1'b0;
    end else begin
      scale_valid   <= op_valid;
      factor_valid  <= scale_valid;
      factor_high   <= factor_valid;
      partial_valid <= factor_valid || factor_high;
      sums_valid    <= partial_valid && partial_last;
    end
  end

  assign accumulate = partial_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(op_valid && scale_valid))
        else $error("aoa_seq_mac: operand steps in two consecutive cycles");
    end
  end

endmodule
