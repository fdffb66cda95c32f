// Unit bench of the eigensolver against the model's vectors, with schedule hazard checks.
module jacobi_tb;
  import aoa_jacobi_sched_pkg::*;

  localparam int PERIOD   = ROUND_CYCLES_2;
  localparam int ROUNDS   = 102;
  localparam int VEC_LAT  = 15;
  localparam int V_LAT    = 3;
  localparam int NCORDIC  = 2000;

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
  logic               seq_vec_done;
  logic [25:0]        seq_vec_mag;
  logic signed [23:0] seq_vec_angle;
  logic               seq_v_rd = 1'b0;
  logic [4:0]         seq_v_col = '0;
  logic [3:0]         seq_v_rowpair = '0;
  logic               seq_v_valid;
  logic signed [47:0] seq_v_data;
  logic               busy;

  // The unit runs on a gated clock, as in the top, so that a missing busy stops it.
  logic gclk;

  aoa_clock_gate u_gate (
    .clk     (clk),
    .en      (busy || load_valid || seq_vec_valid || seq_v_rd || rst),
    .test_en (1'b0),
    .gclk    (gclk)
  );

  aoa_jacobi #(.ROT_LANES(2)) dut (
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
  logic [23:0] a_mem [171];
  logic [7:0]  exp_mem [1];
  logic [15:0] order_mem [171];
  logic [27:0] angle_mem [ROUNDS*9];
  logic [23:0] diag_round_mem [ROUNDS*18];
  logic [23:0] eig_diag_mem [18];
  logic [23:0] eig_v_mem [324];
  logic [131:0] cv_mem [NCORDIC];
  logic [119:0] cr_mem [NCORDIC];

  int errors = 0;
  int checks = 0;
  string case_name;

  function automatic int pair_index(int k, int slot, int pos);
    int t;
    t = k % 17;
    if (slot == 0) begin
      return (pos == 0) ? t : 17;
    end
    return (pos == 0) ? (t + slot) % 17 : (t - slot + 17) % 17;
  endfunction

  function automatic int upper_index(int i, int j);
    int lo;
    int hi;
    lo = (i < j) ? i : j;
    hi = (i < j) ? j : i;
    return lo * 18 - lo * (lo - 1) / 2 + (hi - lo);
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 50) begin
      $display("ERROR %s: %s", case_name, what);
    end
  endtask

  // PER-ROUND DIAGONAL AND DIRECTION CHECKS
  int angle_round = -1;
  logic monitor_on = 1'b0;

  always @(posedge clk) begin
    if (monitor_on && dut.asq_start) begin
      angle_round <= angle_round + 1;
    end
  end

  always @(posedge clk) begin
    if (monitor_on && dut.asq_active && dut.asq_cnt == 6'(dut.ASQ_PERMUTE + 1)) begin
      for (int s = 0; s < 9; s++) begin
        for (int pos = 0; pos < 2; pos++) begin
          int i;
          logic [23:0] got;
          i = pair_index(angle_round + 1, s, pos);
          got = (pos == 0) ? dut.dtop[s] : dut.dbot[s];
          checks++;
          if (got !== diag_round_mem[angle_round * 18 + i]) begin
            fail($sformatf("round %0d a[%0d][%0d] = %h, model %h", angle_round, i, i, got,
                           diag_round_mem[angle_round * 18 + i]));
          end
        end
      end
    end
    if (monitor_on && dut.bc_we) begin
      logic [27:0] want;
      want = angle_mem[angle_round * 9 + int'(dut.bc_slot)];
      checks++;
      if (dut.bc_bypass !== want[24] || (!want[24] && dut.bc_dirs !== want[23:0])) begin
        fail($sformatf("round %0d slot %0d direction %h bypass %0d, model %h", angle_round, dut.bc_slot,
                       dut.bc_dirs, dut.bc_bypass, want));
      end
    end
  end

  // SCHEDULE HAZARD CHECKS
  // Every half word carries the round whose input it holds; a read of round r must find r in all
  // four halves, and a write of round r + 1 must find that round r has read the old value.
  int version [2][128][2];
  int last_read [128];
  int pend_version [2];
  int reads_seen = 0;
  int writes_seen [2];
  logic [6:0] pend_addr [2];

  initial begin
    for (int a = 0; a < 128; a++) begin
      last_read[a] = -1;
      for (int m = 0; m < 2; m++) begin
        version[m][a][0] = -1;
        version[m][a][1] = -1;
      end
    end
    writes_seen = '{0, 0};
  end

  always @(posedge clk) begin
    if (monitor_on) begin
      if (dut.state == dut.S_RUN && dut.ctl.rd_en && dut.act(dut.ctl.rd_tag, dut.pass)) begin
        int r;
        int a;
        r = int'(dut.pass) - int'(dut.ctl.rd_tag);
        a = int'(dut.ctl.rd_addr);
        reads_seen++;
        for (int m = 0; m < 2; m++) begin
          if (dut.wq_en[m] && dut.wq_addr[m] == dut.ctl.rd_addr) begin
            fail($sformatf("address %0d read and written in one cycle", a));
          end
          for (int h = 0; h < 2; h++) begin
            if ((a >= A_BASE || r > 0) && version[m][a][h] != r) begin
              fail($sformatf("round %0d reads address %0d macro %0d half %0d holding round %0d", r, a, m, h,
                             version[m][a][h]));
            end
          end
        end
        last_read[a] = r;
      end
      for (int m = 0; m < 2; m++) begin
        if (dut.wq_en[m]) begin
          int a;
          a = int'(dut.wq_addr[m]);
          writes_seen[m]++;
          for (int h = 0; h < 2; h++) begin
            if (dut.wq_mask[m][h]) begin
              if (pend_version[m] > 0 && last_read[a] != pend_version[m] - 1) begin
                fail($sformatf("round %0d data written to address %0d before round %0d read it",
                               pend_version[m] - 1, a, pend_version[m] - 1));
              end
              version[m][a][h] = pend_version[m];
            end
          end
        end
        if (dut.sched_wr[m] && dut.load_wr[m]) begin
          fail($sformatf("two writes to macro %0d in one cycle", m));
        end
        if (dut.sched_wr[m]) begin
          pend_version[m] <= int'(dut.pass) - int'(dut.ctl.wr_tag[m]) + 1;
        end else if (dut.load_wr[m]) begin
          pend_version[m] <= 0;
        end
      end
    end
  end

  // ROUND LENGTH
  longint cycle_count = 0;
  longint pass_start = 0;
  int round_errors = 0;

  longint idle_cycles = 0;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (!busy) begin
      idle_cycles <= idle_cycles + 1;
    end
    if (dut.state == dut.S_RUN && dut.pass_end) begin
      if (dut.pass != 0 && cycle_count + 1 - pass_start != PERIOD) begin
        round_errors++;
      end
      pass_start <= cycle_count + 1;
    end
  end

  // LOAD BEATS IN THE CASE'S ORDER, WITH ITS GAPS
  task automatic drive_load();
    for (int b = 0; b < 171; b++) begin
      int n;
      int row;
      int col;
      int k;
      repeat (int'(order_mem[b][15:8])) begin
        load_valid  = 1'b0;
        @(negedge clk);
      end
      n = int'(order_mem[b][7:0]);
      k = 0;
      for (int i = 0; i < 18; i++) begin
        for (int j = i; j < 18; j++) begin
          if (k == n) begin
            row = i;
            col = j;
          end
          k++;
        end
      end
      load_valid  = 1'b1;
      load_row    = 5'(row);
      load_col    = 5'(col);
      load_data   = a_mem[n];
      load_exp    = exp_mem[0][4:0];
      load_last   = (b == 170);
      @(negedge clk);
    end
    load_valid  = 1'b0;
    load_last   = 1'b0;
  endtask

  // A JOB CUT BY A RESET
  // The next job must not see anything of it: the load rewrites every A word and round 0 takes
  // V from the table.
  task automatic run_abort(string folder, string name, int cycles);
    case_name = {name, " cut by reset"};
    $readmemh({folder, "/", name, "/a.hex"}, a_mem);
    $readmemh({folder, "/", name, "/exp.hex"}, exp_mem);
    $readmemh({folder, "/", name, "/order.hex"}, order_mem);
    @(negedge clk);
    drive_load();
    repeat (cycles) @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (busy || done) begin
      fail("busy or done after the reset");
    end
  endtask

  // ONE CASE
  task automatic run_case(string folder, string name);
    longint t_last;
    longint t_done;
    longint t_load;
    case_name = name;
    $readmemh({folder, "/", name, "/a.hex"}, a_mem);
    $readmemh({folder, "/", name, "/exp.hex"}, exp_mem);
    $readmemh({folder, "/", name, "/order.hex"}, order_mem);
    $readmemh({folder, "/", name, "/angles.hex"}, angle_mem);
    $readmemh({folder, "/", name, "/diag_rounds.hex"}, diag_round_mem);
    $readmemh({folder, "/", name, "/eig_diag.hex"}, eig_diag_mem);
    $readmemh({folder, "/", name, "/eig_v.hex"}, eig_v_mem);
    angle_round = -1;
    for (int a = 0; a < 128; a++) begin
      last_read[a] = -1;
    end

    @(negedge clk);
    t_load = cycle_count;
    drive_load();
    t_last = cycle_count;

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
    @(negedge clk);
    t_done = cycle_count;
    @(negedge clk);
    if (done) begin
      fail("done longer than one cycle");
    end
    $display("%s: load %0d cycles, last beat to done %0d cycles", name, t_last - t_load, t_done - t_last);

    // final diagonal
    if (job_exp !== exp_mem[0][4:0]) begin
      fail($sformatf("job exponent %0d, model %0d", job_exp, exp_mem[0]));
    end
    for (int i = 0; i < 18; i++) begin
      checks++;
      if (diag[24*i +: 24] !== eig_diag_mem[i]) begin
        fail($sformatf("final a[%0d][%0d] = %h, model %h", i, i, diag[24*i +: 24], eig_diag_mem[i]));
      end
    end

    // final V through the sequencer port, one read a cycle
    fork
      begin
        for (int col = 0; col < 18; col++) begin
          for (int rp = 0; rp < 9; rp++) begin
            seq_v_rd       = 1'b1;
            seq_v_col      = 5'(col);
            seq_v_rowpair  = 4'(rp);
            @(negedge clk);
          end
        end
        seq_v_rd  = 1'b0;
      end
      begin
        int got_count;
        got_count = 0;
        repeat (V_LAT - 1) @(negedge clk);
        for (int col = 0; col < 18; col++) begin
          for (int rp = 0; rp < 9; rp++) begin
            logic [47:0] want;
            @(negedge clk);
            want = {eig_v_mem[(2 * rp + 1) * 18 + col], eig_v_mem[2 * rp * 18 + col]};
            checks++;
            if (!seq_v_valid || seq_v_data !== want) begin
              fail($sformatf("V column %0d row pair %0d: valid %0d data %h, model %h", col, rp, seq_v_valid,
                             seq_v_data, want));
            end
          end
        end
      end
    join
    repeat (5) @(negedge clk);
  endtask

  // ANGLE UNIT THROUGH THE SEQUENCER PORT
  task automatic run_vectoring(string folder);
    case_name = "vectoring";
    $readmemh({folder, "/cordic/cordic_vector.hex"}, cv_mem);
    fork
      begin
        for (int n = 0; n < NCORDIC; n++) begin
          seq_vec_valid  = 1'b1;
          seq_vec_x      = 26'(cv_mem[n][131:104]);
          seq_vec_y      = 26'(cv_mem[n][103:76]);
          @(negedge clk);
          if (n % 7 == 3) begin
            seq_vec_valid  = 1'b0;
            @(negedge clk);
          end
        end
        seq_vec_valid  = 1'b0;
      end
      begin
        for (int n = 0; n < NCORDIC; n++) begin
          @(negedge clk);
          while (!seq_vec_done) begin
            @(negedge clk);
          end
          checks++;
          if (seq_vec_mag !== 26'(cv_mem[n][75:48]) || seq_vec_angle !== cv_mem[n][47:24]) begin
            fail($sformatf("vector %0d: magnitude %h angle %h, model %h %h", n, seq_vec_mag, seq_vec_angle,
                           cv_mem[n][75:48], cv_mem[n][47:24]));
          end
          if (dut.au_out_dirs !== cv_mem[n][23:0]) begin
            fail($sformatf("vector %0d: directions %h, model %h", n, dut.au_out_dirs, cv_mem[n][23:0]));
          end
        end
      end
    join
  endtask

  // LATENCY OF THE SEQUENCER PORTS
  task automatic run_latency();
    int seen;
    case_name = "latency";
    @(negedge clk);
    seq_vec_valid  = 1'b1;
    seq_vec_x      = 26'd1000;
    seq_vec_y      = 26'd0;
    seq_v_rd       = 1'b1;
    @(negedge clk);
    seq_vec_valid  = 1'b0;
    seq_v_rd       = 1'b0;
    seen = 0;
    for (int c = 1; c <= 20; c++) begin
      if (seq_v_valid && c != V_LAT) begin
        fail($sformatf("V read valid %0d cycles after the request", c));
      end
      if (seq_vec_done && c != VEC_LAT) begin
        fail($sformatf("vectoring done %0d cycles after the request", c));
      end
      seen += int'(seq_v_valid) + int'(seq_vec_done);
      @(negedge clk);
    end
    if (seen != 2) begin
      fail("a sequencer port gave no answer");
    end
  endtask

  // ROTATION LANE ALONE
  logic               ln_valid = 1'b0;
  logic signed [23:0] ln_x = '0;
  logic signed [23:0] ln_y = '0;
  logic               ln_parity = 1'b0;
  logic [3:0]         ln_slot = '0;
  logic               ln_we = 1'b0;
  logic [23:0]        ln_dirs = '0;
  logic               ln_out_valid;
  logic signed [23:0] ln_out_x;
  logic signed [23:0] ln_out_y;

  logic [23:0]        ln_stage_dirs;
  logic [12:0]        ln_stage_bypass;

  aoa_rot_dirs u_dirs (
    .clk          (clk),
    .in_slot      (ln_slot),
    .in_parity    (ln_parity),
    .bank_we      (ln_we),
    .bank_parity  (ln_parity),
    .bank_slot    (ln_slot),
    .bank_dirs    (ln_dirs),
    .bank_bypass  (1'b0),
    .stage_dirs   (ln_stage_dirs),
    .stage_bypass (ln_stage_bypass)
  );

  aoa_rot_lane u_lane (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (ln_valid),
    .in_x         (ln_x),
    .in_y         (ln_y),
    .stage_dirs   (ln_stage_dirs),
    .stage_bypass (ln_stage_bypass),
    .out_valid    (ln_out_valid),
    .out_x        (ln_out_x),
    .out_y        (ln_out_y)
  );

  task automatic run_rotation(string folder);
    case_name = "rotation";
    $readmemh({folder, "/cordic/cordic_rotate.hex"}, cr_mem);
    fork
      begin
        for (int n = 0; n < NCORDIC; n++) begin
          ln_we      = 1'b1;
          ln_dirs    = cr_mem[n][71:48];
          // each bank entry is reused only after the lane has drained it
          ln_parity  = 1'((n / 9) % 2);
          ln_slot    = 4'(n % 9);
          @(negedge clk);
          ln_we     = 1'b0;
          ln_valid  = 1'b1;
          ln_x      = cr_mem[n][119:96];
          ln_y      = cr_mem[n][95:72];
          @(negedge clk);
          ln_valid  = 1'b0;
          @(negedge clk);
        end
      end
      begin
        for (int n = 0; n < NCORDIC; n++) begin
          @(negedge clk);
          while (!ln_out_valid) begin
            @(negedge clk);
          end
          checks++;
          if ({ln_out_x, ln_out_y} !== cr_mem[n][47:0]) begin
            fail($sformatf("rotation %0d: %h %h, model %h", n, ln_out_x, ln_out_y, cr_mem[n][47:0]));
          end
        end
      end
    join
  endtask

  // MAIN
  initial begin
    string folder;
    string names [$];
    int fd;
    string line;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "jacobi_tb: give +vectors=FOLDER");
    end
    fd = $fopen({folder, "/cases.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "jacobi_tb: no %s/cases.txt", folder);
    end
    while ($fgets(line, fd)) begin
      if (line.len() > 1) begin
        names.push_back(line.substr(0, line.len() - 2));
      end
    end
    $fclose(fd);

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    monitor_on = 1'b1;
    foreach (names[i]) begin
      run_case(folder, names[i]);
      if (i == 1) begin
        monitor_on = 1'b0;
        run_abort(folder, names[0], 5000);
        monitor_on = 1'b1;
      end
    end
    monitor_on = 1'b0;
    run_latency();
    run_vectoring(folder);
    run_rotation(folder);
    repeat (20) @(posedge clk);

    if (round_errors != 0) begin
      fail($sformatf("%0d rounds not %0d cycles long", round_errors, PERIOD));
    end
    if (busy) begin
      fail("busy after the last request");
    end
    if (idle_cycles == 0) begin
      fail("the clock never stopped");
    end
    $display("round %0d cycles, %0d schedule reads, %0d and %0d macro writes, %0d checks", PERIOD, reads_seen,
             writes_seen[0], writes_seen[1], checks);
    if (errors == 0) begin
      $display("jacobi_tb: %0d passed, 0 failed", names.size() + 5);
    end else begin
      $display("jacobi_tb: %0d errors", errors);
      $fatal(1, "jacobi_tb failed");
    end
    $finish;
  end

endmodule
