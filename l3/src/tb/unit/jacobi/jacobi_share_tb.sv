// Eigensolver job with sequencer vectoring requests offered in every cycle of the load and the rounds.
module jacobi_share_tb;

  localparam int VEC_LAT  = 15;
  localparam int NCORDIC  = 2000;
  localparam int MAX_WAIT = 9;   // longest run of the eigensolver's own angle requests

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  // DUT
  logic               load_valid = 1'b0;
  logic [4:0]         load_row = '0;
  logic [4:0]         load_col = '0;
  logic signed [23:0] load_data = '0;
  logic [4:0]         load_exp = '0;
  logic               load_last = 1'b0;
  logic               done;
  logic [18*24-1:0]   diag;
  logic [4:0]         job_exp;
  logic               seq_vec_valid = 1'b0;
  logic [25:0]        seq_vec_x = '0;
  logic signed [25:0] seq_vec_y = '0;
  logic               seq_vec_ready;
  logic               seq_vec_done;
  logic [25:0]        seq_vec_mag;
  logic signed [23:0] seq_vec_angle;
  logic               seq_v_rd = 1'b0;
  logic [4:0]         seq_v_col = '0;
  logic [3:0]         seq_v_rowpair = '0;
  logic               seq_v_valid;
  logic signed [47:0] seq_v_data;
  logic               busy;
  logic               gclk;

  aoa_clock_gate u_gate (
    .clk     (clk),
    .en      (busy || load_valid || seq_vec_valid || seq_v_rd || rst),
    .test_en (1'b0),
    .gclk    (gclk)
  );

  aoa_jacobi #(.ROT_LANES(3)) dut (
    .clk           (gclk),
    .rst           (rst),
    .load_valid    (load_valid),
    .load_row      (load_row),
    .load_col      (load_col),
    .load_data     (load_data),
    .load_exp      (load_exp),
    .load_last     (load_last),
    .done          (done),
    .diag          (diag),
    .job_exp       (job_exp),
    .seq_vec_valid (seq_vec_valid),
    .seq_vec_x     (seq_vec_x),
    .seq_vec_y     (seq_vec_y),
    .seq_vec_ready (seq_vec_ready),
    .seq_vec_done  (seq_vec_done),
    .seq_vec_mag   (seq_vec_mag),
    .seq_vec_angle (seq_vec_angle),
    .seq_v_rd      (seq_v_rd),
    .seq_v_col     (seq_v_col),
    .seq_v_rowpair (seq_v_rowpair),
    .seq_v_valid   (seq_v_valid),
    .seq_v_data    (seq_v_data),
    .busy          (busy)
  );

  // REFERENCE DATA
  logic [23:0]  a_mem [171];
  logic [7:0]   exp_mem [1];
  logic [15:0]  order_mem [171];
  logic [23:0]  eig_diag_mem [18];
  logic [23:0]  eig_v_mem [324];
  logic [131:0] cv_mem [NCORDIC];

  int errors = 0;
  int checks = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 50) begin
      $display("ERROR: %s", what);
    end
  endtask

  // SEQUENCER REQUESTS
  // A request stays on the port until it is taken; its answer must come VEC_LAT cycles after
  // that cycle, in order, and match the model's CORDIC.
  int     sent = 0;
  int     answered = 0;
  int     wait_run = 0;
  int     wait_max = 0;
  int     taken_in_rounds = 0;
  int     waits_in_rounds = 0;
  logic   offering = 1'b0;
  longint cycle_count = 0;
  longint taken_at [$];

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (seq_vec_valid && seq_vec_ready) begin
      taken_at.push_back(cycle_count);
      if (dut.state == dut.S_RUN) begin
        taken_in_rounds++;
      end
    end
    if (seq_vec_valid && !seq_vec_ready) begin
      wait_run = wait_run + 1;
      if (wait_run > wait_max) begin
        wait_max = wait_run;
      end
      if (dut.state == dut.S_RUN) begin
        waits_in_rounds++;
      end
    end else begin
      wait_run = 0;
    end
    if (seq_vec_done) begin
      longint when;
      checks++;
      if (taken_at.size() == 0) begin
        fail("vectoring answer with no request taken");
      end else begin
        when = taken_at.pop_front();
        if (cycle_count - when != VEC_LAT) begin
          fail($sformatf("vector %0d answered %0d cycles after it was taken", answered, cycle_count - when));
        end
      end
      if (seq_vec_mag !== 26'(cv_mem[answered % NCORDIC][75:48]) ||
          seq_vec_angle !== cv_mem[answered % NCORDIC][47:24]) begin
        fail($sformatf("vector %0d: magnitude %h angle %h, model %h %h", answered, seq_vec_mag, seq_vec_angle,
                       cv_mem[answered % NCORDIC][75:48], cv_mem[answered % NCORDIC][47:24]));
      end
      answered++;
    end
  end

  // ready sampled at the clock edge, so that the driver sees what the unit saw
  logic seq_vec_ready_q = 1'b0;

  always @(posedge clk) begin
    seq_vec_ready_q <= seq_vec_valid && seq_vec_ready;
  end

  // A new request follows a taken one after a gap of 0 to 2 cycles.
  initial begin
    int gap;
    gap = 0;
    forever begin
      @(negedge clk);
      if (seq_vec_valid && seq_vec_ready_q) begin
        seq_vec_valid = 1'b0;
        sent++;
        gap = sent % 3;
      end
      if (!seq_vec_valid && offering) begin
        if (gap > 0) begin
          gap--;
        end else begin
          seq_vec_valid = 1'b1;
          seq_vec_x     = 26'(cv_mem[sent % NCORDIC][131:104]);
          seq_vec_y     = 26'(cv_mem[sent % NCORDIC][103:76]);
        end
      end
    end
  end

  // LOAD
  task automatic drive_load();
    for (int b = 0; b < 171; b++) begin
      int n;
      int k;
      repeat (int'(order_mem[b][15:8])) begin
        load_valid = 1'b0;
        @(negedge clk);
      end
      n = int'(order_mem[b][7:0]);
      k = 0;
      for (int i = 0; i < 18; i++) begin
        for (int j = i; j < 18; j++) begin
          if (k == n) begin
            load_row = 5'(i);
            load_col = 5'(j);
          end
          k++;
        end
      end
      load_valid = 1'b1;
      load_data  = a_mem[n];
      load_exp   = exp_mem[0][4:0];
      load_last  = (b == 170);
      @(negedge clk);
    end
    load_valid = 1'b0;
    load_last  = 1'b0;
  endtask

  // MAIN
  initial begin
    string folder;
    string name;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "jacobi_share_tb: give +vectors=FOLDER");
    end
    if (!$value$plusargs("case=%s", name)) begin
      name = "job4";
    end
    $readmemh({folder, "/", name, "/a.hex"}, a_mem);
    $readmemh({folder, "/", name, "/exp.hex"}, exp_mem);
    $readmemh({folder, "/", name, "/order.hex"}, order_mem);
    $readmemh({folder, "/", name, "/eig_diag.hex"}, eig_diag_mem);
    $readmemh({folder, "/", name, "/eig_v.hex"}, eig_v_mem);
    $readmemh({folder, "/cordic/cordic_vector.hex"}, cv_mem);

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    offering = 1'b1;
    drive_load();
    fork
      begin
        wait (done);
      end
      begin
        repeat (200000) @(posedge clk);
        fail("no done");
      end
    join_any
    disable fork;
    offering = 1'b0;
    @(negedge clk);
    wait (!seq_vec_valid);
    repeat (VEC_LAT + 4) @(negedge clk);

    for (int i = 0; i < 18; i++) begin
      checks++;
      if (diag[24*i +: 24] !== eig_diag_mem[i]) begin
        fail($sformatf("final a[%0d][%0d] = %h, model %h", i, i, diag[24*i +: 24], eig_diag_mem[i]));
      end
    end
    for (int col = 0; col < 18; col++) begin
      for (int rp = 0; rp < 9; rp++) begin
        logic [47:0] want;
        seq_v_rd      = 1'b1;
        seq_v_col     = 5'(col);
        seq_v_rowpair = 4'(rp);
        @(negedge clk);
        seq_v_rd = 1'b0;
        repeat (2) @(negedge clk);
        want = {eig_v_mem[(2 * rp + 1) * 18 + col], eig_v_mem[2 * rp * 18 + col]};
        checks++;
        if (!seq_v_valid || seq_v_data !== want) begin
          fail($sformatf("V column %0d row pair %0d: valid %0d data %h, model %h", col, rp, seq_v_valid,
                         seq_v_data, want));
        end
      end
    end

    if (answered != sent || taken_at.size() != 0) begin
      fail($sformatf("%0d vectoring requests taken, %0d answered", sent, answered));
    end
    if (taken_in_rounds == 0 || waits_in_rounds == 0) begin
      fail("no sequencer request met the eigensolver at the angle unit");
    end
    if (wait_max > MAX_WAIT) begin
      fail($sformatf("a sequencer request waited %0d cycles", wait_max));
    end
    $display("%0d vectoring requests, %0d taken during the rounds, %0d cycles of waiting there, longest wait %0d",
             sent, taken_in_rounds, waits_in_rounds, wait_max);
    if (errors == 0) begin
      $display("jacobi_share_tb: %0d checks passed", checks);
    end else begin
      $display("jacobi_share_tb: %0d errors", errors);
      $fatal(1, "jacobi_share_tb failed");
    end
    $finish;
  end

endmodule
