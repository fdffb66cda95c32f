// Operand former, multiplier and the two exact accumulators of the sequencer.
module aoa_seq_mac (
  input  logic               clk,
  input  logic               rst,

  // operand step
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

  // finished sums, valid for one cycle
  output logic               sums_valid,
  output logic               sums_dest,
  output logic signed [53:0] sum_uu,
  output logic signed [53:0] sum_uw
);

  localparam logic signed [15:0] W2_SCALE = 16'sd23170;

  typedef struct packed {
    logic square;
    logic first;
    logic last;
    logic dest;
  } step_flags_t;

  // SCALE STAGE
  logic signed [39:0] y_scaled;
  logic signed [39:0] y_rounded;

  always_comb begin
    y_scaled  = op_y * W2_SCALE;
    y_rounded = (y_scaled + 40'sd8192) >>> 14;
  end

  logic               scale_valid;
  step_flags_t        scale_flags;
  logic signed [23:0] scale_x;
  logic               scale_x_neg;
  logic signed [24:0] scale_y;
  logic               scale_y_neg;

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    scale_flags <= '{square: op_square, first: op_first, last: op_last, dest: op_dest};
    scale_x     <= op_x;
    scale_x_neg <= op_x_neg;
    scale_y     <= op_y_w2 ? y_rounded[24:0] : 25'(op_y);
    scale_y_neg <= op_y_neg;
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
  step_flags_t        factor_flags;
  logic signed [25:0] factor_a;
  logic signed [25:0] factor_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      factor_valid <= 1'b0;
    end else begin
      factor_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    factor_flags <= scale_flags;
    factor_b     <= operand;
    if (scale_valid && scale_flags.square) begin
      factor_a <= operand;
    end
  end

  // PARTIAL PRODUCTS
  logic signed [12:0] b_high;
  logic signed [13:0] b_low;

  always_comb begin
    b_high = factor_b[25:13];
    b_low  = {1'b0, factor_b[12:0]};
  end

  logic               partial_valid;
  step_flags_t        partial_flags;
  logic signed [38:0] partial_high;
  logic signed [39:0] partial_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= factor_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_flags <= factor_flags;
    partial_high  <= factor_a * b_high;
    partial_low   <= factor_a * b_low;
  end

  // PRODUCT
  logic               product_valid;
  step_flags_t        product_flags;
  logic signed [51:0] product;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_flags <= partial_flags;
    product       <= $signed({partial_high, 13'b0}) + 52'(partial_low);
  end

  // ACCUMULATE
  always_ff @(posedge clk) begin
    if (rst) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= product_valid && product_flags.last;
    end
  end

  always_ff @(posedge clk) begin
    sums_dest <= product_flags.dest;
    if (product_valid && product_flags.square) begin
      sum_uu <= (product_flags.first ? 54'sd0 : sum_uu) + 54'(product);
    end
    if (product_valid && !product_flags.square) begin
      sum_uw <= (product_flags.first ? 54'sd0 : sum_uw) + 54'(product);
    end
  end

endmodule
