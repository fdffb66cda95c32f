// Behavioural stand-in for the eigensolver's angle unit and eigenvector read port.
module seq_jacobi_standin #(
  parameter int VEC_LATENCY = 15,
  parameter int V_LATENCY   = 3
) (
  input  logic               clk,

  input  logic               seq_vec_valid,
  input  logic [25:0]        seq_vec_x,
  input  logic signed [25:0] seq_vec_y,
  output logic               seq_vec_done,
  output logic [25:0]        seq_vec_mag,
  output logic signed [23:0] seq_vec_angle,

  input  logic               seq_v_rd,
  input  logic [4:0]         seq_v_col,
  input  logic [3:0]         seq_v_rowpair,
  output logic               seq_v_valid,
  output logic signed [47:0] seq_v_data
);

  localparam int  DEPTH = 64;
  localparam real PI    = 3.14159265358979323846;
  localparam longint VECTOR_LIMIT = 64'd1 << 25;

  logic signed [23:0] v_matrix [18][18];  // loaded by the testbench
  int                 vec_latency = VEC_LATENCY;
  int                 v_latency   = V_LATENCY;
  longint             atan_table [24];

  logic        vec_pipe_valid [DEPTH];
  logic [49:0] vec_pipe_data  [DEPTH];
  logic        v_pipe_valid   [DEPTH];
  logic [47:0] v_pipe_data    [DEPTH];

  initial begin
    void'($value$plusargs("vec_latency=%d", vec_latency));
    void'($value$plusargs("v_latency=%d", v_latency));
    if (vec_latency < 1 || vec_latency > DEPTH || v_latency < 1 || v_latency > DEPTH) begin
      $fatal(1, "stand-in latency out of range");
    end
    for (int i = 0; i < 24; i++) begin
      atan_table[i] = longint'($atan(2.0 ** (-i)) / (2.0 * PI) * 16777216.0);
    end
    for (int i = 0; i < DEPTH; i++) begin
      vec_pipe_valid[i] = 1'b0;
      v_pipe_valid[i]   = 1'b0;
    end
  end

  // VECTORING
  task automatic vector(input longint x, input longint y, output longint magnitude, output longint angle);
    longint big_x;
    longint big_y;
    longint next_x;
    longint next_y;
    big_x = x <<< 4;
    big_y = y <<< 4;
    angle = 0;
    for (int i = 0; i < 24; i++) begin
      if (big_y >= 0) begin
        next_x = big_x + (big_y >>> i);
        next_y = big_y - (big_x >>> i);
        angle += atan_table[i];
      end else begin
        next_x = big_x - (big_y >>> i);
        next_y = big_y + (big_x >>> i);
        angle -= atan_table[i];
      end
      big_x = next_x;
      big_y = next_y;
    end
    magnitude = (big_x * 79594 + (longint'(1) <<< 20)) >>> 21;
  endtask

  always @(posedge clk) begin
    longint magnitude;
    longint angle;
    vector(longint'(seq_vec_x), longint'(seq_vec_y), magnitude, angle);
    if (seq_vec_valid) begin
      assert (longint'(seq_vec_x) < VECTOR_LIMIT && longint'(seq_vec_y) < VECTOR_LIMIT
              && longint'(seq_vec_y) > -VECTOR_LIMIT)
        else $error("stand-in: vectoring input out of range (%0d, %0d)", seq_vec_x, seq_vec_y);
    end
    vec_pipe_valid[0] <= seq_vec_valid;
    vec_pipe_data[0]  <= {magnitude[25:0], angle[23:0]};
    v_pipe_valid[0]   <= seq_v_rd;
    v_pipe_data[0]    <= {v_matrix[2 * seq_v_rowpair + 1][seq_v_col], v_matrix[2 * seq_v_rowpair][seq_v_col]};
    for (int i = 1; i < DEPTH; i++) begin
      vec_pipe_valid[i] <= vec_pipe_valid[i - 1];
      vec_pipe_data[i]  <= vec_pipe_data[i - 1];
      v_pipe_valid[i]   <= v_pipe_valid[i - 1];
      v_pipe_data[i]    <= v_pipe_data[i - 1];
    end
    if (seq_v_rd) begin
      assert (seq_v_col < 5'd18 && seq_v_rowpair < 4'd9)
        else $error("stand-in: eigenvector read outside the matrix (%0d, %0d)", seq_v_col, seq_v_rowpair);
    end
  end

  always_comb begin
    seq_vec_done  = vec_pipe_valid[vec_latency - 1];
    seq_vec_mag   = vec_pipe_data[vec_latency - 1][49:24];
    seq_vec_angle = vec_pipe_data[vec_latency - 1][23:0];
    seq_v_valid   = v_pipe_valid[v_latency - 1];
    seq_v_data    = v_pipe_data[v_latency - 1];
  end

endmodule
