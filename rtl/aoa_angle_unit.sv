// Pipelined vectoring CORDIC with angle accumulation and gain-corrected magnitude.
module aoa_angle_unit #(
  parameter int TAG_W = 8
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               in_valid,
  input  logic [25:0]        in_x,
  input  logic signed [25:0] in_y,
  input  logic [TAG_W-1:0]   in_tag,

  output logic               out_valid,
  output logic [TAG_W-1:0]   out_tag,
  output logic [25:0]        out_mag,
  output logic signed [23:0] out_angle,
  output logic [23:0]        out_dirs,
  output logic               busy
);

  localparam int STAGES = 12;
  localparam int WX     = 31;   // X only grows from x * 16 >= 0 and stays below 2^31
  localparam int WY     = 30;   // |Y| never exceeds its start value, below 2^29

  localparam logic [24:0] ATAN_SUM = 25'd4654882;

  // ARCTANGENT TABLE
  function automatic logic [21:0] atan_step(int i);
    case (i)
      0:       return 22'd2097152;
      1:       return 22'd1238021;
      2:       return 22'd654136;
      3:       return 22'd332050;
      4:       return 22'd166669;
      5:       return 22'd83416;
      6:       return 22'd41718;
      7:       return 22'd20860;
      8:       return 22'd10430;
      9:       return 22'd5215;
      10:      return 22'd2608;
      11:      return 22'd1304;
      12:      return 22'd652;
      13:      return 22'd326;
      14:      return 22'd163;
      15:      return 22'd81;
      16:      return 22'd41;
      17:      return 22'd20;
      18:      return 22'd10;
      19:      return 22'd5;
      20:      return 22'd3;
      21:      return 22'd1;
      22:      return 22'd1;
      default: return 22'd0;
    endcase
  endfunction

  function automatic logic [WX+WY:0] vector_step(logic [WX-1:0] x, logic signed [WY-1:0] y, int shift);
    logic signed [WX:0] xe;
    logic signed [WX:0] ye;
    logic               dir;
    xe  = $signed({1'b0, x});
    ye  = (WX+1)'(y);
    dir = !y[WY-1];
    if (dir) begin
      return {WX'(xe + (ye >>> shift)), WY'(ye - (xe >>> shift)), dir};
    end
    return {WX'(xe - (ye >>> shift)), WY'(ye + (xe >>> shift)), dir};
  endfunction

  // INPUT REGISTER
  logic [25:0]          x_in_q;
  logic signed [25:0]   y_in_q;
  logic [WX-1:0]        x_q [STAGES+1];
  logic signed [WY-1:0] y_q [STAGES+1];
  logic [TAG_W-1:0]     tag_q [STAGES+3];
  logic                 valid_q [STAGES+3];
  logic [23:0]          dirs_end;

  always_ff @(posedge clk) begin
    x_in_q   <= in_x;
    y_in_q   <= in_y;
    tag_q[0] <= in_tag;
  end

  assign x_q[0] = WX'(x_in_q) << 4;
  assign y_q[0] = WY'(y_in_q) <<< 4;

  // CORDIC STAGES
  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    logic [WX-1:0]        x_mid;
    logic signed [WY-1:0] y_mid;
    logic                 dir_mid;
    logic [WX-1:0]        x_next;
    logic signed [WY-1:0] y_next;
    logic                 dir_next;
    logic [2*k+1:0]       dirs_q;

    assign {x_mid, y_mid, dir_mid}    = vector_step(x_q[k], y_q[k], 2*k);
    assign {x_next, y_next, dir_next} = vector_step(x_mid, y_mid, 2*k+1);

    always_ff @(posedge clk) begin
      x_q[k+1]   <= x_next;
      y_q[k+1]   <= y_next;
      tag_q[k+1] <= tag_q[k];
    end

    if (k == 0) begin : g_first
      always_ff @(posedge clk) begin
        dirs_q <= {dir_next, dir_mid};
      end
    end else begin : g_more
      always_ff @(posedge clk) begin
        dirs_q <= {dir_next, dir_mid, g_stage[k-1].dirs_q};
      end
    end
  end

  assign dirs_end = g_stage[STAGES-1].dirs_q;

  // MAGNITUDE AND ANGLE
  // The magnitude X * KINV + 2^20 is reduced to two words, and the angle, the sum of +-ATAN_i,
  // is 2 * (sum of ATAN_i over the set direction bits) - ATAN_SUM.
  function automatic logic [95:0] csa(logic [47:0] a, logic [47:0] b, logic [47:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  function automatic logic [95:0] magnitude_terms(logic [WX-1:0] v);
    logic [47:0] w;
    logic [47:0] s1;
    logic [47:0] c1;
    logic [47:0] s2;
    logic [47:0] c2;
    logic [47:0] s3;
    logic [47:0] c3;
    logic [47:0] s4;
    logic [47:0] c4;
    logic [47:0] s5;
    logic [47:0] c5;
    w = 48'(v);
    {s1, c1} = csa(w << 16, w << 14, ~(w << 11));
    {s2, c2} = csa(~(w << 8), ~(w << 4), ~(w << 2));
    {s3, c3} = csa(s1, c1, s2);
    {s4, c4} = csa(c2, ~(w << 1), 48'd1048581);
    {s5, c5} = csa(s3, c3, s4);
    return csa(s5, c5, c4);
  endfunction

  function automatic logic [24:0] atan_total(logic [23:0] dirs);
    logic [24:0] total;
    total = '0;
    for (int i = 0; i < 24; i++) begin
      if (dirs[i]) begin
        total = total + 25'(atan_step(i));
      end
    end
    return total;
  endfunction

  logic [47:0] mag_s_q;
  logic [47:0] mag_c_q;
  logic [24:0] atan_q;
  logic [23:0] dirs_out_q;
  logic [47:0] mag_full;

  always_ff @(posedge clk) begin
    {mag_s_q, mag_c_q} <= magnitude_terms(x_q[STAGES]);
    atan_q             <= atan_total(dirs_end);
    dirs_out_q         <= dirs_end;
    tag_q[STAGES+1]    <= tag_q[STAGES];
  end

  assign mag_full = mag_s_q + mag_c_q;

  always_ff @(posedge clk) begin
    out_mag         <= mag_full[46:21];
    out_angle       <= 24'((atan_q << 1) - ATAN_SUM);
    out_dirs        <= dirs_out_q;
    tag_q[STAGES+2] <= tag_q[STAGES+1];
  end

  assign out_tag = tag_q[STAGES+2];

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < STAGES + 3; i++) begin
        valid_q[i] <= 1'b0;
      end
    end else begin
      valid_q[0] <= in_valid;
      for (int i = 1; i < STAGES + 3; i++) begin
        valid_q[i] <= valid_q[i-1];
      end
    end
  end

  assign out_valid = valid_q[STAGES+2];

  always_comb begin
    busy = 1'b0;
    for (int i = 0; i < STAGES + 3; i++) begin
      busy = busy || valid_q[i];
    end
  end

endmodule
