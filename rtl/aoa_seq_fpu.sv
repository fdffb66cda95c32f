// Float pipeline of the sequencer: two products or a seed or an import, one rounding.
module aoa_seq_fpu
  import aoa_seq_program_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // operands, registered in the issue cycle
  input  logic               in_valid,
  input  opcode_t            in_op,
  input  logic [7:0]         in_dst,
  input  logic [34:0]        in_a,
  input  logic [34:0]        in_b,
  input  logic [34:0]        in_c,
  input  logic [34:0]        in_d,
  input  logic               in_n1,
  input  logic               in_n2,

  // import read, combinational in the sum stage
  output logic [6:0]         import_source,
  input  logic signed [57:0] import_data,

  // result, written into the register file at the end of the rounding stage
  output logic               wb_valid,
  output logic [7:0]         wb_dst,
  output logic [34:0]        wb_value
);

  // PRODUCT STAGE
  // A product is negated here, ahead of the alignment shift, because the shift rounds down. The
  // negation goes into the product as a complemented factor plus one more row of b.
  logic signed [24:0] ma, mb, mc, md;
  logic signed [9:0]  ea, eb, ec, ed;

  always_comb begin
    ma = in_a[24:0];
    mb = in_b[24:0];
    mc = in_c[24:0];
    md = in_d[24:0];
    ea = in_a[34:25];
    eb = in_b[34:25];
    ec = in_c[34:25];
    ed = in_d[34:25];
  end

  // seed lookups
  logic               seed_none;
  logic               seed_negative;
  logic [24:0]        seed_size;
  logic signed [10:0] seed_power;
  logic signed [11:0] seed_exponent;
  logic [5:0]         seed_index;
  logic [11:0]        seed_fraction;
  logic [23:0]        seed_base;
  logic [17:0]        seed_slope;

  always_comb begin
    seed_negative = 1'b0;
    seed_size     = ma;
    seed_power    = 11'(ea) + 11'sd23;
    if (in_op == OP_RSEED) begin
      seed_none     = ma <= 0;
      seed_exponent = -12'sd24 - 12'(seed_power >>> 1);
    end else begin
      seed_none     = ma == 0;
      seed_negative = ma < 0;
      seed_size     = ma < 0 ? -ma : ma;
      if (seed_size == 25'h1000000) begin
        seed_size  = 25'h0800000;
        seed_power = seed_power + 11'sd1;
      end
      seed_exponent = -12'sd24 - 12'(seed_power);
    end
    seed_index    = seed_size[22:17];
    seed_fraction = seed_size[16:5];
    if (in_op == OP_QSEED) begin
      seed_base  = recip_base(seed_index);
      seed_slope = recip_slope(seed_index);
    end else if (seed_power[0]) begin
      seed_base  = rsqrt_odd_base(seed_index);
      seed_slope = rsqrt_odd_slope(seed_index);
    end else begin
      seed_base  = rsqrt_even_base(seed_index);
      seed_slope = rsqrt_even_slope(seed_index);
    end
  end

  function automatic logic signed [49:0] signed_product(input logic signed [24:0] a, input logic signed [24:0] b,
                                                        input logic negate);
    logic signed [24:0] flipped;
    flipped = negate ? ~a : a;
    return 50'(flipped) * 50'(b) + (negate ? 50'(b) : 50'sd0);
  endfunction

  logic               s2_valid;
  opcode_t            s2_op;
  logic [7:0]         s2_dst;
  logic signed [49:0] s2_p1, s2_p2;
  logic signed [10:0] s2_x1, s2_x2;
  logic               s2_zero1, s2_zero2;
  logic [6:0]         s2_source;
  logic               s2_seed_none;
  logic               s2_seed_negative;
  logic signed [11:0] s2_seed_exponent;
  logic [23:0]        s2_seed_base;
  logic [17:0]        s2_seed_slope;
  logic [11:0]        s2_seed_fraction;
  logic               s2_flag;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_op            <= in_op;
    s2_dst           <= in_dst;
    s2_p1            <= signed_product(ma, mb, in_n1);
    s2_p2            <= signed_product(mc, md, in_n2);
    s2_x1            <= 11'(ea) + 11'(eb);
    s2_x2            <= 11'(ec) + 11'(ed);
    s2_zero1         <= ma == 0 || mb == 0;
    s2_zero2         <= mc == 0 || md == 0;
    s2_source        <= in_a[6:0];
    s2_seed_none     <= seed_none;
    s2_seed_negative <= seed_negative;
    s2_seed_exponent <= seed_exponent;
    s2_seed_base     <= seed_base;
    s2_seed_slope    <= seed_slope;
    s2_seed_fraction <= seed_fraction;
    s2_flag          <= ma == 0;
  end

  // ALIGNMENT
  logic signed [10:0] x_max;
  logic [11:0]        shift1, shift2;
  logic [5:0]         amount1, amount2;
  logic [29:0]        seed_step;
  logic [23:0]        seed_value;

  always_comb begin
    if (s2_zero1) begin
      x_max = s2_x2;
    end else if (s2_zero2 || s2_x1 > s2_x2) begin
      x_max = s2_x1;
    end else begin
      x_max = s2_x2;
    end
    shift1     = 12'(x_max) - 12'(s2_x1);
    shift2     = 12'(x_max) - 12'(s2_x2);
    amount1    = shift1 > 12'd63 ? 6'd63 : shift1[5:0];
    amount2    = shift2 > 12'd63 ? 6'd63 : shift2[5:0];
    seed_step  = s2_seed_slope * s2_seed_fraction;
    seed_value = s2_seed_base - 24'(seed_step >> 12);
  end

  logic               s3_valid;
  opcode_t            s3_op;
  logic [7:0]         s3_dst;
  logic signed [49:0] s3_a1, s3_a2;
  logic signed [10:0] s3_x;
  logic [6:0]         s3_source;
  logic signed [24:0] s3_seed;
  logic signed [11:0] s3_seed_exponent;
  logic               s3_flag;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_op            <= s2_op;
    s3_dst           <= s2_dst;
    s3_a1            <= s2_zero1 ? 50'sd0 : s2_p1 >>> amount1;
    s3_a2            <= s2_zero2 ? 50'sd0 : s2_p2 >>> amount2;
    s3_x             <= x_max;
    s3_source        <= s2_source;
    s3_seed          <= s2_seed_none ? '0 : s2_seed_negative ? -25'(seed_value) : 25'(seed_value);
    s3_seed_exponent <= s2_seed_exponent;
    s3_flag          <= s2_flag;
  end

  // SUM
  logic signed [57:0] sum;
  logic signed [11:0] sum_exponent;

  assign import_source = s3_source;

  always_comb begin
    unique case (s3_op)
      OP_RSEED, OP_QSEED: begin
        sum          = 58'(s3_seed);
        sum_exponent = s3_seed_exponent;
      end
      OP_ISZERO: begin
        sum          = s3_flag ? 58'sd1 : 58'sd0;
        sum_exponent = '0;
      end
      OP_IMPORT: begin
        sum          = import_data;
        sum_exponent = '0;
      end
      default: begin
        sum          = 58'(s3_a1) + 58'(s3_a2);
        sum_exponent = 12'(s3_x);
      end
    endcase
  end

  logic               s4_valid;
  logic [7:0]         s4_dst;
  logic signed [57:0] s4_sum;
  logic signed [11:0] s4_exponent;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_dst      <= s3_dst;
    s4_sum      <= sum;
    s4_exponent <= sum_exponent;
  end

  // NORMALIZATION
  logic [56:0]        same;
  logic [5:0]         lead;
  logic signed [57:0] aligned;

  always_comb begin
    same = s4_sum[56:0] ^ {57{s4_sum[57]}};
    lead = 6'd57;
    for (int i = 0; i < 57; i++) begin
      if (same[i]) begin
        lead = 6'(56 - i);
      end
    end
    aligned = s4_sum <<< lead;
  end

  logic               s5_valid;
  logic [7:0]         s5_dst;
  logic               s5_zero;
  logic signed [24:0] s5_mantissa;
  logic               s5_round;
  logic signed [12:0] s5_exponent;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_dst      <= s4_dst;
    s5_zero     <= s4_sum == '0;
    s5_mantissa <= aligned[57:33];
    s5_round    <= aligned[32];
    s5_exponent <= 13'(s4_exponent) + 13'sd33 - 13'(lead);
  end

  // ROUNDING
  logic signed [25:0] rounded;
  logic signed [24:0] mantissa;
  logic signed [12:0] exponent;

  always_comb begin
    rounded  = 26'(s5_mantissa) + 26'(s5_round);
    mantissa = rounded[24:0];
    exponent = s5_exponent;
    if (rounded == 26'sh1000000) begin
      mantissa = 25'sh0800000;
      exponent = s5_exponent + 13'sd1;
    end else if (rounded == -26'sh0800000) begin
      mantissa = -25'sh1000000;
      exponent = s5_exponent - 13'sd1;
    end
    if (s5_zero || exponent < -13'sd512) begin
      wb_value = '0;
    end else if (exponent > 13'sd511) begin
      wb_value = {10'sd511, mantissa < 0 ? -25'sh1000000 : 25'sh0ffffff};
    end else begin
      wb_value = {exponent[9:0], mantissa};
    end
    wb_valid = s5_valid;
    wb_dst   = s5_dst;
  end

endmodule
