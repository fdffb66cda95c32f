// Complex multiply-accumulate lane of the interpolation.
module aoa_interp_lane (
  input  logic        clk,
  input  logic        word_take,   // matrix word on mat_rdata
  input  logic [63:0] mat_rdata,
  input  logic        entry_take,  // select one entry of the held word
  input  logic        entry_high,
  input  logic [31:0] sample,      // raw sample, aligned with the selected entry
  input  logic        mac_en,
  input  logic        mac_first,   // column 0 of a virtual element
  input  logic        out_en,      // column 31 has been accumulated
  output logic [31:0] vout         // {im, re}
);

  // MATRIX ENTRY
  logic [63:0]        word_q;
  logic signed [15:0] g_re;
  logic signed [15:0] g_im;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;

  always_ff @(posedge clk) begin
    if (word_take) begin
      word_q <= mat_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_take) begin
      g_re <= entry_high ? word_q[47:32] : word_q[15:0];
      g_im <= entry_high ? word_q[63:48] : word_q[31:16];
      x_re <= sample[15:0];
      x_im <= sample[31:16];
    end
  end

  // PARTIAL PRODUCTS
  // Each 16x16 product is split on the sample's high and low bytes to fit two stages.
  logic signed [23:0] rr_hi;
  logic signed [24:0] rr_lo;
  logic signed [23:0] ii_hi;
  logic signed [24:0] ii_lo;
  logic signed [23:0] ri_hi;
  logic signed [24:0] ri_lo;
  logic signed [23:0] ir_hi;
  logic signed [24:0] ir_lo;

  always_ff @(posedge clk) begin
    rr_hi <= g_re * $signed(x_re[15:8]);
    rr_lo <= g_re * $signed({1'b0, x_re[7:0]});
    ii_hi <= g_im * $signed(x_im[15:8]);
    ii_lo <= g_im * $signed({1'b0, x_im[7:0]});
    ri_hi <= g_re * $signed(x_im[15:8]);
    ri_lo <= g_re * $signed({1'b0, x_im[7:0]});
    ir_hi <= g_im * $signed(x_re[15:8]);
    ir_lo <= g_im * $signed({1'b0, x_re[7:0]});
  end

  // COMPLEX PRODUCT
  logic signed [32:0] prod_re;
  logic signed [32:0] prod_im;

  always_ff @(posedge clk) begin
    prod_re <= ((33'(rr_hi) - 33'(ii_hi)) <<< 8) + 33'(rr_lo) - 33'(ii_lo);
    prod_im <= ((33'(ri_hi) + 33'(ir_hi)) <<< 8) + 33'(ri_lo) + 33'(ir_lo);
  end

  // ACCUMULATE
  logic signed [37:0] acc_re;
  logic signed [37:0] acc_im;

  always_ff @(posedge clk) begin
    if (mac_en) begin
      acc_re <= mac_first ? 38'(prod_re) : acc_re + 38'(prod_re);
      acc_im <= mac_first ? 38'(prod_im) : acc_im + 38'(prod_im);
    end
  end

  // ROUND AND SATURATE
  function automatic logic [15:0] narrow(input logic signed [37:0] sum);
    logic signed [22:0] shifted;
    shifted = 23'((sum + 38'sd16384) >>> 15);
    if (shifted > 23'sd32767) begin
      return 16'h7fff;
    end
    if (shifted < -23'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (out_en) begin
      vout <= {narrow(acc_im), narrow(acc_re)};
    end
  end

endmodule
