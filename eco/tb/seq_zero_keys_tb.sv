// Testbench of the sequencer on eigenvector sets whose assignment has a pass with every free key zero.

module seq_zero_keys_tb;

  localparam int VEC_LATENCY = 15;
  localparam int V_LATENCY   = 3;
  localparam int MAX_CASES   = 16;
  localparam int TIMEOUT     = 4000;
  localparam int ERROR_LIMIT = 20;

  // CLOCK AND GATE
  // The enable is taken at the end of the low phase, as the clock gate cell does.
  logic clk  = 1'b0;
  logic gclk = 1'b0;
  logic rst  = 1'b1;
  logic done = 1'b0;
  logic busy;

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

  // The stand-in takes no request while reset is high. Before the sequencer's first edge its
  // outputs are unknown, and an unknown request would come back as an unknown answer.
  seq_jacobi_standin #(
    .VEC_LATENCY (VEC_LATENCY),
    .V_LATENCY   (V_LATENCY)
  ) u_jacobi (
    .clk           (clk),
    .seq_vec_valid (seq_vec_valid && !rst),
    .seq_vec_x     (seq_vec_x),
    .seq_vec_y     (seq_vec_y),
    .seq_vec_done  (seq_vec_done),
    .seq_vec_mag   (seq_vec_mag),
    .seq_vec_angle (seq_vec_angle),
    .seq_v_rd      (seq_v_rd && !rst),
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

  string folder = "";

  task automatic load_vectors();
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "seq_zero_keys_tb: no +vectors folder");
    end
    $readmemh({folder, "/cases.hex"}, case_total);
    $readmemh({folder, "/diag.hex"}, diag_words);
    $readmemh({folder, "/exponent.hex"}, exponent_words);
    $readmemh({folder, "/npaths.hex"}, npaths_words);
    $readmemh({folder, "/eigenvectors.hex"}, v_words);
    $readmemh({folder, "/requests.hex"}, request_words);
    $readmemh({folder, "/results.hex"}, result_words);
    $readmemh({folder, "/beats.hex"}, beat_words);
    if (^case_total[0] === 1'bx || case_total[0] == 0 || int'(case_total[0]) > MAX_CASES) begin
      $fatal(1, "seq_zero_keys_tb: no usable vectors in %s", folder);
    end
  endtask

  // MONITOR
  int errors   = 0;
  int cycle    = 0;
  int current  = -1;  // case under test, -1 while idle
  int requests = 0;
  int results  = 0;
  int beats    = 0;
  int compared = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR case %0d cycle %0d: %s", current, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("SEQ ZERO KEYS FAIL");
      $fatal(1, "seq_zero_keys_tb: %0d errors", errors);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      // nothing to check
    end else if (current < 0) begin
      if (seq_vec_valid || seq_v_rd || path_valid) begin
        fail("output while no program runs");
      end
    end else begin
      if (seq_vec_valid) begin
        if (requests >= 16) begin
          fail("more than sixteen angle requests");
        end else if ({seq_vec_x, seq_vec_y} !== request_words[current * 16 + requests]) begin
          fail($sformatf("request %0d is (%0d, %0d), model (%0d, %0d)", requests, seq_vec_x, seq_vec_y,
                         request_words[current * 16 + requests][51:26],
                         $signed(request_words[current * 16 + requests][25:0])));
        end
        requests <= requests + 1;
      end
      if (seq_vec_done) begin
        if (results < 16 && {seq_vec_mag, seq_vec_angle} !== result_words[current * 16 + results]) begin
          fail($sformatf("stand-in answer %0d is (%0d, %0d), model (%0d, %0d)", results, seq_vec_mag,
                         seq_vec_angle, result_words[current * 16 + results][49:24],
                         $signed(result_words[current * 16 + results][23:0])));
        end
        results <= results + 1;
      end
      if (path_valid) begin
        if (beats >= 4) begin
          fail("more than four path beats");
        end else begin
          if (path_data !== beat_words[current * 4 + beats]) begin
            fail($sformatf("beat %0d is %016h, model %016h", beats, path_data, beat_words[current * 4 + beats]));
          end
          compared++;
        end
        beats <= beats + 1;
      end
    end
  end

  // ZERO PASSES
  // A pass counts when it has at least one eligible pick and every eligible key is zero.
  logic pass_free     = 1'b0;
  logic pass_key      = 1'b0;
  int   zero_passes   = 0;
  int   zero_pass_at  = -1;

  always @(posedge clk) begin
    if (rst || done) begin
      pass_free <= 1'b0;
      pass_key  <= 1'b0;
    end else if (dut.u_assign.pick_valid) begin
      if (dut.u_assign.pass_end) begin
        if ((pass_free || dut.u_assign.eligible)
            && !(pass_key || (dut.u_assign.eligible && dut.u_assign.pick_value[24:0] != '0))) begin
          zero_passes  <= zero_passes + 1;
          zero_pass_at <= int'(dut.u_assign.pass_count);
        end
        pass_free <= 1'b0;
        pass_key  <= 1'b0;
      end else if (dut.u_assign.eligible) begin
        pass_free <= 1'b1;
        pass_key  <= pass_key || dut.u_assign.pick_value[24:0] != '0;
      end
    end
  end

  // STIMULUS
  // Inputs change at the falling edge to stay clear of the sampling edge.
  task automatic apply_case(input int index);
    for (int i = 0; i < 18; i++) begin
      diag[24*i +: 24] = diag_words[index * 18 + i];
      for (int j = 0; j < 18; j++) begin
        u_jacobi.v_matrix[i][j] = v_words[index * 324 + i * 18 + j];
      end
    end
    job_exp = exponent_words[index];
    npaths  = npaths_words[index];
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

  // The sequencer must hold the path count from done, the diagonal after its sort and V after
  // its last read, so each is replaced by noise from then on.
  task automatic run_case(input int index);
    int waited;
    apply_case(index);
    repeat (4) @(posedge clk);
    current     = index;
    requests    = 0;
    results     = 0;
    beats       = 0;
    zero_passes = 0;
    @(negedge clk);
    done = 1'b1;
    @(negedge clk);
    done   = 1'b0;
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
      fail($sformatf("%0d angle requests and %0d answers, expected 16 each", requests, results));
    end
    if (zero_passes == 0) begin
      fail("no pass of the assignment had every eligible key zero");
    end else begin
      $display("case %0d: pass %0d of the assignment had every eligible key zero, beats 0 to 3 compared",
               index, zero_pass_at);
    end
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
    @(negedge clk);
    rst = 1'b0;
    repeat (5) @(posedge clk);

    for (int index = 0; index < total; index++) begin
      run_case(index);
    end

    $display("seq_zero_keys_tb: %0d cases, %0d beats compared", total, compared);
    if (errors == 0 && compared == 4 * total) begin
      $display("SEQ ZERO KEYS PASS");
      $finish;
    end
    $display("SEQ ZERO KEYS FAIL");
    $fatal(1, "seq_zero_keys_tb: %0d errors", errors);
  end

endmodule
