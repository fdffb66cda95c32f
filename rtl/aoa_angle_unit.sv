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
  output logic [23:0]        out_dirs
);

  localparam int STAGES = 12;
  localparam int W      = 32;

  // ARCTANGENT TABLE
  function automatic logic signed [23:0] atan_step(int i);
    case (i)
      0:       return 24'sd2097152;
      1:       return 24'sd1238021;
      2:       return 24'sd654136;
      3:       return 24'sd332050;
      4:       return 24'sd166669;
      5:       return 24'sd83416;
      6:       return 24'sd41718;
      7:       return 24'sd20860;
      8:       return 24'sd10430;
      9:       return 24'sd5215;
      10:      return 24'sd2608;
      11:      return 24'sd1304;
      12:      return 24'sd652;
      13:      return 24'sd326;
      14:      return 24'sd163;
      15:      return 24'sd81;
      16:      return 24'sd41;
      17:      return 24'sd20;
      18:      return 24'sd10;
      19:      return 24'sd5;
      20:      return 24'sd3;
      21:      return 24'sd1;
      22:      return 24'sd1;
      default: return 24'sd0;
    endcase
  endfunction

  function automatic logic [2*W+24:0] vector_step(
    logic signed [W-1:0] x,
    logic signed [W-1:0] y,
    logic signed [23:0]  z,
    int                  shift
  );
    logic dir;
    dir = !y[W-1];
    if (dir) begin
      return {x + (y >>> shift), y - (x >>> shift), z + atan_step(shift), dir};
    end
    return {x - (y >>> shift), y + (x >>> shift), z - atan_step(shift), dir};
  endfunction

  // INPUT REGISTER
  logic signed [W-1:0] x_q [STAGES+1];
  logic signed [W-1:0] y_q [STAGES+1];
  logic signed [23:0]  z_q [STAGES+1];
  logic [23:0]         dirs_q [STAGES+1];
  logic [TAG_W-1:0]    tag_q [STAGES+3];
  logic                valid_q [STAGES+3];

  always_ff @(posedge clk) begin
    x_q[0]    <= W'(in_x) <<< 4;
    y_q[0]    <= W'(in_y) <<< 4;
    z_q[0]    <= '0;
    dirs_q[0] <= '0;
    tag_q[0]  <= in_tag;
  end

  // CORDIC STAGES
  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    logic signed [W-1:0] x_mid;
    logic signed [W-1:0] y_mid;
    logic signed [23:0]  z_mid;
    logic                dir_mid;
    logic signed [W-1:0] x_next;
    logic signed [W-1:0] y_next;
    logic signed [23:0]  z_next;
    logic                dir_next;

    assign {x_mid, y_mid, z_mid, dir_mid}     = vector_step(x_q[k], y_q[k], z_q[k], 2*k);
    assign {x_next, y_next, z_next, dir_next} = vector_step(x_mid, y_mid, z_mid, 2*k+1);

    always_ff @(posedge clk) begin
      x_q[k+1]    <= x_next;
      y_q[k+1]    <= y_next;
      z_q[k+1]    <= z_next;
      dirs_q[k+1] <= dirs_q[k] | (24'(dir_mid) << (2*k)) | (24'(dir_next) << (2*k+1));
      tag_q[k+1]  <= tag_q[k];
    end
  end

  // MAGNITUDE
  logic signed [49:0] mag_high_q;
  logic signed [49:0] mag_low_q;
  logic signed [23:0] angle_q;
  logic [23:0]        dirs_out_q;
  logic signed [49:0] mag_full;

  always_ff @(posedge clk) begin
    mag_high_q          <= (50'(x_q[STAGES]) <<< 16) + (50'(x_q[STAGES]) <<< 14) - (50'(x_q[STAGES]) <<< 11) + 50'sd1048576;
    mag_low_q           <= (50'(x_q[STAGES]) <<< 8) + (50'(x_q[STAGES]) <<< 4) + (50'(x_q[STAGES]) <<< 2) + (50'(x_q[STAGES]) <<< 1);
    angle_q             <= z_q[STAGES];
    dirs_out_q          <= dirs_q[STAGES];
    tag_q[STAGES+1]     <= tag_q[STAGES];
  end

  assign mag_full = mag_high_q - mag_low_q;

  always_ff @(posedge clk) begin
    out_mag         <= mag_full[46:21];
    out_angle       <= angle_q;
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

endmodule
