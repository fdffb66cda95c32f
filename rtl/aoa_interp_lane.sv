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

  // OPERANDS
  // The complex product takes three real products: t1 = x_re (g_re + g_im),
  // t2 = g_re (x_im - x_re) and t3 = g_im (x_re + x_im) give re = t1 - t3 and im = t1 + t2.
  logic [63:0]        word_q;
  logic signed [15:0] g_re;
  logic signed [15:0] g_im;
  logic signed [15:0] x_re;
  logic signed [16:0] g_sum;
  logic signed [16:0] x_diff;
  logic signed [16:0] x_sum;
  logic signed [15:0] entry_re;
  logic signed [15:0] entry_im;
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;

  assign entry_re  = entry_high ? word_q[47:32] : word_q[15:0];
  assign entry_im  = entry_high ? word_q[63:48] : word_q[31:16];
  assign sample_re = sample[15:0];
  assign sample_im = sample[31:16];

  always_ff @(posedge clk) begin
    if (word_take) begin
      word_q <= mat_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_take) begin
      g_re   <= entry_re;
      g_im   <= entry_im;
      x_re   <= sample_re;
      g_sum  <= 17'(entry_re) + 17'(entry_im);
      x_diff <= 17'(sample_im) - 17'(sample_re);
      x_sum  <= 17'(sample_re) + 17'(sample_im);
    end
  end

  // PARTIAL PRODUCTS
  // Each product is split on the high and low bytes of its 16-bit factor to fit two stages.
  logic signed [24:0] t1_hi;
  logic signed [25:0] t1_lo;
  logic signed [24:0] t2_hi;
  logic signed [25:0] t2_lo;
  logic signed [24:0] t3_hi;
  logic signed [25:0] t3_lo;

  always_ff @(posedge clk) begin
    t1_hi <= g_sum * $signed(x_re[15:8]);
    t1_lo <= g_sum * $signed({1'b0, x_re[7:0]});
    t2_hi <= x_diff * $signed(g_re[15:8]);
    t2_lo <= x_diff * $signed({1'b0, g_re[7:0]});
    t3_hi <= x_sum * $signed(g_im[15:8]);
    t3_lo <= x_sum * $signed({1'b0, g_im[7:0]});
  end

  // COMPLEX PRODUCT
  // Both results fit 33 bits, so the sums may wrap on the way.
  logic signed [32:0] prod_re;
  logic signed [32:0] prod_im;

  always_ff @(posedge clk) begin
    prod_re <= ((33'(t1_hi) - 33'(t3_hi)) <<< 8) + 33'(t1_lo) - 33'(t3_lo);
    prod_im <= ((33'(t1_hi) + 33'(t2_hi)) <<< 8) + 33'(t1_lo) + 33'(t2_lo);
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
    logic [22:0] shifted;
    logic        fits;
    shifted = 23'((sum + 38'sd16384) >>> 15);
    fits    = (&shifted[22:15]) || !(|shifted[22:15]);
    return fits ? shifted[15:0] : {shifted[22], {15{!shifted[22]}}};
  endfunction

  always_ff @(posedge clk) begin
    if (out_en) begin
      vout <= {narrow(acc_im), narrow(acc_re)};
    end
  end

endmodule
