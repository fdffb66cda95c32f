// Unit testbench of the sequencer against vectors of the reference model.

module seq_tb;

  parameter int VEC_LATENCY = 15;
  parameter int V_LATENCY   = 3;

  localparam int BUDGET    = 1840;  // done to the fourth path beat
  localparam int MAX_CASES = 64;
  localparam int TIMEOUT   = 4000;

  // CLOCK AND GATE
  // The sequencer runs on a gated clock whose enable is busy | done | rst, taken at the end of the
  // low phase as the clock gate cell does, so a design that needs an edge while idle fails here.
  logic clk  = 1'b0;
  logic gclk = 1'b0;
  logic rst  = 1'b1;
  logic busy;
  logic done = 1'b0;

  initial begin
    forever begin
      #1;
      clk  = 1'b0;
      gclk = 1'b0;
      #1;
      clk  = 1'b1;
      gclk = busy || done || rst;
    end
  end

  // DEVICE UNDER TEST
  logic [18*24-1:0]   diag;
  logic [4:0]         job_exp;
  logic [2:0]         npaths;
  logic               seq_vec_valid;
  logic [25:0]        seq_vec_x;
  logic signed [25:0] seq_vec_y;
  logic               seq_vec_done;
  logic [25:0]        seq_vec_mag;
  logic signed [23:0] seq_vec_angle;
  logic               seq_v_rd;
  logic [4:0]         seq_v_col;
  logic [3:0]         seq_v_rowpair;
  logic               seq_v_valid;
  logic signed [47:0] seq_v_data;
  logic               path_valid;
  logic [63:0]        path_data;

  aoa_seq dut (
    .clk           (gclk),
    .rst           (rst),
    .done          (done),
    .diag          (diag),
    .job_exp       (job_exp),
    .npaths        (npaths),
    .seq_vec_valid (seq_vec_valid),
    .seq_vec_x     (seq_vec_x),
    .seq_vec_y     (seq_vec_y),
    .seq_vec_done  (seq_vec_done),
    .seq_vec_mag   (seq_vec_mag),
    .seq_vec_angle (seq_vec_angle),
    .seq_v_rd      (seq_v_rd),
    .seq_v_col     (seq_v_col),
    .seq_v_rowpair (seq_v_rowpair),
    .seq_v_valid   (seq_v_valid),
    .seq_v_data    (seq_v_data),
    .path_valid    (path_valid),
    .path_data     (path_data),
    .busy          (busy)
  );

  seq_jacobi_standin #(
    .VEC_LATENCY (VEC_LATENCY),
    .V_LATENCY   (V_LATENCY)
  ) u_jacobi (
    .clk           (clk),
    .seq_vec_valid (seq_vec_valid),
    .seq_vec_x     (seq_vec_x),
    .seq_vec_y     (seq_vec_y),
    .seq_vec_done  (seq_vec_done),
    .seq_vec_mag   (seq_vec_mag),
    .seq_vec_angle (seq_vec_angle),
    .seq_v_rd      (seq_v_rd),
    .seq_v_col     (seq_v_col),
    .seq_v_rowpair (seq_v_rowpair),
    .seq_v_valid   (seq_v_valid),
    .seq_v_data    (seq_v_data)
  );

  // VECTORS
  logic [15:0] case_total [1];
  logic [23:0] diag_words [MAX_CASES * 18];
  logic [4:0]  exponent_words [MAX_CASES];
  logic [2:0]  npaths_words [MAX_CASES];
  logic [23:0] v_words [MAX_CASES * 324];
  logic [51:0] request_words [MAX_CASES * 16];
  logic [49:0] result_words [MAX_CASES * 16];
  logic [63:0] beat_words [MAX_CASES * 4];

  string folder = "build/seq/vectors";

  task automatic load_vectors();
    void'($value$plusargs("vectors=%s", folder));
    $readmemh({folder, "/cases.hex"}, case_total);
    $readmemh({folder, "/diag.hex"}, diag_words);
    $readmemh({folder, "/exponent.hex"}, exponent_words);
    $readmemh({folder, "/npaths.hex"}, npaths_words);
    $readmemh({folder, "/eigenvectors.hex"}, v_words);
    $readmemh({folder, "/requests.hex"}, request_words);
    $readmemh({folder, "/results.hex"}, result_words);
    $readmemh({folder, "/beats.hex"}, beat_words);
    if (^case_total[0] === 1'bx || case_total[0] == 0 || int'(case_total[0]) > MAX_CASES) begin
      $fatal(1, "seq_tb: no usable vectors in %s", folder);
    end
  endtask

  // TRACE
  bit trace_on = 1'b0;

  initial trace_on = $test$plusargs("trace");

  always @(posedge clk) begin
    if (trace_on && current == 0 && dut.wb_valid) begin
      $display("WB %0d %0d %h", cycle - start, dut.wb_dst, dut.wb_value);
    end
  end

  // MONITOR
  int  errors     = 0;
  int  cycle      = 0;
  int  current    = -1;  // case under test, -1 while idle, -2 while the checks are off
  int  requests   = 0;
  int  results    = 0;
  int  beats      = 0;
  int  start      = 0;
  int  latency    = 0;
  int  latency_max = 0;
  int  latency_min = 1 << 30;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("seq_tb: case %0d cycle %0d: %s", current, cycle, what);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst || current == -2) begin
      // nothing to check
    end else if (current < 0) begin
      if (seq_vec_valid || seq_v_rd || path_valid) begin
        fail("output while no program runs");
      end
    end else begin
      if (done) begin
        start <= cycle;
      end
      if (seq_vec_valid) begin
        if (requests >= 16) begin
          fail("more than sixteen angle requests");
        end else if ({seq_vec_x, seq_vec_y} !== request_words[current * 16 + requests]) begin
          fail($sformatf("request %0d is (%0d, %0d), expected (%0d, %0d)", requests, seq_vec_x, seq_vec_y,
                         request_words[current * 16 + requests][51:26],
                         $signed(request_words[current * 16 + requests][25:0])));
        end
        requests <= requests + 1;
      end
      if (seq_vec_done) begin
        if (results < 16 && {seq_vec_mag, seq_vec_angle} !== result_words[current * 16 + results]) begin
          fail($sformatf("stand-in result %0d is (%0d, %0d), model (%0d, %0d)", results, seq_vec_mag, seq_vec_angle,
                         result_words[current * 16 + results][49:24],
                         $signed(result_words[current * 16 + results][23:0])));
        end
        results <= results + 1;
      end
      if (path_valid) begin
        if (beats >= 4) begin
          fail("more than four path beats");
        end else if (path_data !== beat_words[current * 4 + beats]) begin
          fail($sformatf("beat %0d is %016h, expected %016h", beats, path_data, beat_words[current * 4 + beats]));
        end
        if (beats == 3) begin
          latency <= cycle - start;
        end
        beats <= beats + 1;
      end
    end
  end

  // STIMULUS
  task automatic apply_case(input int index);
    for (int i = 0; i < 18; i++) begin
      diag[24*i +: 24] = diag_words[index * 18 + i];
    end
    job_exp = exponent_words[index];
    npaths  = npaths_words[index];
    for (int i = 0; i < 18; i++) begin
      for (int j = 0; j < 18; j++) begin
        u_jacobi.v_matrix[i][j] = v_words[index * 324 + i * 18 + j];
      end
    end
  endtask

  task automatic scramble();
    for (int i = 0; i < 18; i++) begin
      diag[24*i +: 24] = 24'($urandom);
      for (int j = 0; j < 18; j++) begin
        u_jacobi.v_matrix[i][j] = 24'($urandom);
      end
    end
    job_exp = 5'($urandom);
    npaths  = 3'($urandom);
  endtask

  // Inputs change at the falling edge to stay clear of the sampling edge.
  task automatic pulse_done();
    @(negedge clk);
    done = 1'b1;
    @(negedge clk);
    done = 1'b0;
  endtask

  task automatic set_reset(input logic value);
    @(negedge clk);
    rst = value;
  endtask

  task automatic run_case(input int index);
    int waited;
    apply_case(index);
    repeat (1 + $urandom_range(0, 20)) @(posedge clk);
    current  = index;
    requests = 0;
    results  = 0;
    beats    = 0;
    pulse_done();
    // The top moves on to the next job's path count at done, and the sequencer must keep what it
    // needs: the path count at once, the diagonal after the sort, V after its last read.
    npaths = 3'($urandom);
    waited = 0;
    while (beats < 4 && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
      if (waited == 24) begin
        for (int i = 0; i < 18; i++) begin
          diag[24*i +: 24] = 24'($urandom);
        end
        job_exp = 5'($urandom);
      end
      if (waited == aoa_seq_program_pkg::LAST_READ + 1) begin
        for (int i = 0; i < 18; i++) begin
          for (int j = 0; j < 18; j++) begin
            u_jacobi.v_matrix[i][j] = 24'($urandom);
          end
        end
      end
    end
    if (beats < 4) begin
      fail($sformatf("only %0d path beats after %0d cycles", beats, TIMEOUT));
    end
    repeat (3) @(posedge clk);
    if (busy) begin
      fail("busy still high after the last beat");
    end
    if (requests != 16 || results != 16) begin
      fail($sformatf("%0d angle requests and %0d results, expected 16 each", requests, results));
    end
    if (latency > BUDGET) begin
      fail($sformatf("%0d cycles from done to the fourth beat, budget %0d", latency, BUDGET));
    end
    if (latency > latency_max) latency_max = latency;
    if (latency < latency_min) latency_min = latency;
    scramble();
    repeat (VEC_LATENCY + 64) @(posedge clk);
    current = -1;
  endtask

  initial begin
    int total;
    load_vectors();
    total = int'(case_total[0]);
    scramble();
    repeat (5) @(posedge clk);
    set_reset(1'b0);
    repeat (5) @(posedge clk);

    for (int index = 0; index < total; index++) begin
      run_case(index);
    end

    // reset in the middle of a program, then a whole case
    current = -2;
    apply_case(0);
    pulse_done();
    repeat (300) @(posedge clk);
    set_reset(1'b1);
    repeat (80) @(posedge clk);
    set_reset(1'b0);
    repeat (2) @(posedge clk);
    current = -1;
    if (busy) begin
      fail("busy after reset");
    end
    run_case(total - 1);

    $display("seq_tb: %0d cases, %0d to %0d cycles from done to the fourth beat (budget %0d)", total,
             latency_min, latency_max, BUDGET);
    if (errors != 0) begin
      $fatal(1, "seq_tb: FAIL, %0d errors", errors);
    end
    $display("seq_tb: PASS");
    $finish;
  end

endmodule
