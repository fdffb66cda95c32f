// Pipelined CORDIC rotation lane that turns one 2-vector a cycle by stored direction bits.
module aoa_rot_lane (
  input  logic               clk,
  input  logic               rst,

  input  logic               in_valid,
  input  logic signed [23:0] in_x,
  input  logic signed [23:0] in_y,
  input  logic [23:0]        stage_dirs,     // bits 2k+1:2k for stage k, from aoa_rot_dirs
  input  logic [12:0]        stage_bypass,

  output logic               out_valid,
  output logic signed [23:0] out_x,
  output logic signed [23:0] out_y
);

  localparam int STAGES = 12;
  localparam int W      = 30;

  // INPUT REGISTER
  logic signed [23:0]  x_in_q;
  logic signed [23:0]  y_in_q;
  logic signed [W-1:0] x_q [STAGES+1];
  logic signed [W-1:0] y_q [STAGES+1];
  logic                valid_q [STAGES+4];

  always_ff @(posedge clk) begin
    x_in_q <= in_x;
    y_in_q <= in_y;
  end

  assign x_q[0] = W'(x_in_q) <<< 4;
  assign y_q[0] = W'(y_in_q) <<< 4;

  // CORDIC STAGES
  function automatic logic [2*W-1:0] rotate_step(
    logic signed [W-1:0] x,
    logic signed [W-1:0] y,
    logic                bypass,
    logic                dir,
    int                  shift
  );
    logic signed [W-1:0] xs;
    logic signed [W-1:0] ys;
    xs = x >>> shift;
    ys = y >>> shift;
    if (bypass) begin
      xs = '0;
      ys = '0;
    end
    if (dir) begin
      return {x - ys, y + xs};
    end
    return {x + ys, y - xs};
  endfunction

  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    logic [1:0]          dir;
    logic                bypass;
    logic signed [W-1:0] x_mid;
    logic signed [W-1:0] y_mid;
    logic signed [W-1:0] x_next;
    logic signed [W-1:0] y_next;

    assign dir    = stage_dirs[2*k +: 2];
    assign bypass = stage_bypass[k];

    assign {x_mid, y_mid}   = rotate_step(x_q[k], y_q[k], bypass, dir[0], 2*k);
    assign {x_next, y_next} = rotate_step(x_mid, y_mid, bypass, dir[1], 2*k+1);

    always_ff @(posedge clk) begin
      x_q[k+1] <= x_next;
      y_q[k+1] <= y_next;
    end
  end

  // GAIN CORRECTION
  // The product by KINV = 2^16 + 2^14 - 2^11 - 2^8 - 2^4 - 2^2 - 2 and the rounding constant are
  // reduced to two words in the first stage and added in the second. A bypassed vector takes
  // the multiplier 2^17 instead, which returns it exactly.
  function automatic logic [95:0] csa(logic [47:0] a, logic [47:0] b, logic [47:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  function automatic logic [95:0] gain_terms(logic signed [W-1:0] v, logic bypass);
    logic [47:0] w;
    logic [47:0] t [8];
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
    if (bypass) begin
      t = '{w << 17, '0, '0, '0, '0, '0, '0, 48'd1048576};
    end else begin
      t = '{w << 16, w << 14, ~(w << 11), ~(w << 8), ~(w << 4), ~(w << 2), ~(w << 1), 48'd1048581};
    end
    {s1, c1} = csa(t[0], t[1], t[2]);
    {s2, c2} = csa(t[3], t[4], t[5]);
    {s3, c3} = csa(s1, c1, s2);
    {s4, c4} = csa(c2, t[6], t[7]);
    {s5, c5} = csa(s3, c3, s4);
    return csa(s5, c5, c4);
  endfunction

  function automatic logic signed [23:0] narrow(logic signed [26:0] q);
    if (q > 27'sd8388607) begin
      return 24'sd8388607;
    end
    if (q < -27'sd8388608) begin
      return -24'sd8388608;
    end
    return q[23:0];
  endfunction

  logic [47:0]        xs_q;
  logic [47:0]        xc_q;
  logic [47:0]        ys_q;
  logic [47:0]        yc_q;
  logic [47:0]        xp;
  logic [47:0]        yp;
  logic signed [26:0] xq_q;
  logic signed [26:0] yq_q;

  assign xp = xs_q + xc_q;
  assign yp = ys_q + yc_q;

  always_ff @(posedge clk) begin
    {xs_q, xc_q} <= gain_terms(x_q[STAGES], stage_bypass[STAGES]);
    {ys_q, yc_q} <= gain_terms(y_q[STAGES], stage_bypass[STAGES]);
    xq_q         <= xp[47:21];
    yq_q         <= yp[47:21];
    out_x        <= narrow(xq_q);
    out_y        <= narrow(yq_q);
  end

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < STAGES + 4; i++) begin
        valid_q[i] <= 1'b0;
      end
    end else begin
      valid_q[0] <= in_valid;
      for (int i = 1; i < STAGES + 4; i++) begin
        valid_q[i] <= valid_q[i-1];
      end
    end
  end

  assign out_valid = valid_q[STAGES+3];

endmodule
