// Pipelined CORDIC rotation lane that replays stored direction words on one 2-vector a cycle.
module aoa_rot_lane (
  input  logic               clk,
  input  logic               rst,

  input  logic               in_valid,
  input  logic signed [23:0] in_x,
  input  logic signed [23:0] in_y,
  input  logic [3:0]         in_slot,
  input  logic               in_parity,

  input  logic               bank_we,
  input  logic               bank_parity,
  input  logic [3:0]         bank_slot,
  input  logic [23:0]        bank_dirs,
  input  logic               bank_bypass,

  output logic               out_valid,
  output logic signed [23:0] out_x,
  output logic signed [23:0] out_y
);

  localparam int STAGES = 12;
  localparam int W      = 30;

  // DIRECTION BANKS
  logic [23:0] dirs_bank [2][9];
  logic        bypass_bank [2][9];

  always_ff @(posedge clk) begin
    if (bank_we) begin
      dirs_bank[bank_parity][bank_slot]   <= bank_dirs;
      bypass_bank[bank_parity][bank_slot] <= bank_bypass;
    end
  end

  // INPUT REGISTER
  logic signed [W-1:0] x_q [STAGES+1];
  logic signed [W-1:0] y_q [STAGES+1];
  logic [3:0]         slot_q [STAGES];
  logic               parity_q [STAGES];
  logic               valid_q [STAGES+4];
  logic               bypass_q [STAGES+1];

  always_ff @(posedge clk) begin
    x_q[0]      <= W'(in_x) <<< 4;
    y_q[0]      <= W'(in_y) <<< 4;
    slot_q[0]   <= in_slot;
    parity_q[0] <= in_parity;
  end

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

    assign dir = dirs_bank[parity_q[k]][slot_q[k]][2*k +: 2];

    if (k == 0) begin : g_first
      assign bypass = bypass_bank[parity_q[0]][slot_q[0]];
    end else begin : g_rest
      assign bypass = bypass_q[k];
    end

    assign {x_mid, y_mid}   = rotate_step(x_q[k], y_q[k], bypass, dir[0], 2*k);
    assign {x_next, y_next} = rotate_step(x_mid, y_mid, bypass, dir[1], 2*k+1);

    always_ff @(posedge clk) begin
      x_q[k+1]         <= x_next;
      y_q[k+1]         <= y_next;
      bypass_q[k+1]    <= bypass;
      if (k + 1 < STAGES) begin
        slot_q[k+1]   <= slot_q[k];
        parity_q[k+1] <= parity_q[k];
      end
    end
  end

  // GAIN CORRECTION
  // A bypassed vector takes the multiplier by 2^17 instead of KINV, which returns it exactly.
  logic signed [47:0] xa_q;
  logic signed [47:0] xb_q;
  logic signed [47:0] ya_q;
  logic signed [47:0] yb_q;
  logic signed [47:0] xp_q;
  logic signed [47:0] yp_q;

  function automatic logic signed [47:0] gain_high(logic signed [W-1:0] v, logic bypass);
    logic signed [47:0] w;
    w = 48'(v);
    if (bypass) begin
      return (w <<< 17) + 48'sd1048576;
    end
    return (w <<< 16) + (w <<< 14) - (w <<< 11) + 48'sd1048576;
  endfunction

  function automatic logic signed [47:0] gain_low(logic signed [W-1:0] v, logic bypass);
    logic signed [47:0] w;
    w = 48'(v);
    if (bypass) begin
      return '0;
    end
    return (w <<< 8) + (w <<< 4) + (w <<< 2) + (w <<< 1);
  endfunction

  function automatic logic signed [23:0] narrow(logic signed [47:0] p);
    logic signed [26:0] q;
    q = 27'(p >>> 21);
    if (q > 27'sd8388607) begin
      return 24'sd8388607;
    end
    if (q < -27'sd8388608) begin
      return -24'sd8388608;
    end
    return q[23:0];
  endfunction

  always_ff @(posedge clk) begin
    xa_q  <= gain_high(x_q[STAGES], bypass_q[STAGES]);
    xb_q  <= gain_low(x_q[STAGES], bypass_q[STAGES]);
    ya_q  <= gain_high(y_q[STAGES], bypass_q[STAGES]);
    yb_q  <= gain_low(y_q[STAGES], bypass_q[STAGES]);
    xp_q  <= xa_q - xb_q;
    yp_q  <= ya_q - yb_q;
    out_x <= narrow(xp_q);
    out_y <= narrow(yp_q);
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
