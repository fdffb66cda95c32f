// Unit testbench of the interpolation and covariance against the reference model vectors.
`timescale 1ns / 1ps

module frontend_tb;

  localparam int MAX_CASES     = 16;
  localparam int MATRIX_WORDS  = 512;
  localparam int RAW_BEATS     = 128;
  localparam int VSNAP_SAMPLES = 512;
  localparam int LOAD_BEATS    = 171;

  // Cycle of each event after the job_start cycle.
  localparam int FIRST_LOAD_CYCLE = 8782;
  localparam int LAST_LOAD_CYCLE  = 8952;
  localparam int FRONT_END_CYCLES = 8778;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DESIGN
  logic         job_start = 1'b0;
  logic         job_slot = 1'b0;
  logic         raw_rd;
  logic [7:0]   raw_rd_addr;
  logic [127:0] raw_rd_data;
  logic         mat_wr = 1'b0;
  logic         mat_rd = 1'b0;
  logic [8:0]   mat_addr = '0;
  logic [63:0]  mat_wdata = '0;
  logic         mat_rd_done;
  logic [63:0]  mat_rd_data;
  logic         interp_busy;
  logic         covar_busy;
  logic         vsnap_rd;
  logic [5:0]   vsnap_rd_addr;
  logic [63:0]  vsnap_rd_data;
  logic         load_valid;
  logic [4:0]   load_row;
  logic [4:0]   load_col;
  logic [23:0]  load_data;
  logic [4:0]   load_exp;
  logic         load_last;
  logic         interp_clk;
  logic         covar_clk;

  // The gate enables are those of the top, so a unit that needs an edge while idle fails here.
  aoa_clock_gate u_interp_gate (
    .clk     (clk),
    .en      (interp_busy || job_start || mat_wr || mat_rd || rst),
    .test_en (1'b0),
    .gclk    (interp_clk)
  );

  aoa_clock_gate u_covar_gate (
    .clk     (clk),
    .en      (covar_busy || job_start || rst),
    .test_en (1'b0),
    .gclk    (covar_clk)
  );

  aoa_interp dut_interp (
    .clk           (interp_clk),
    .rst           (rst),
    .job_start     (job_start),
    .job_slot      (job_slot),
    .raw_rd        (raw_rd),
    .raw_rd_addr   (raw_rd_addr),
    .raw_rd_data   (raw_rd_data),
    .mat_wr        (mat_wr),
    .mat_rd        (mat_rd),
    .mat_addr      (mat_addr),
    .mat_wdata     (mat_wdata),
    .mat_rd_done   (mat_rd_done),
    .mat_rd_data   (mat_rd_data),
    .vsnap_rd      (vsnap_rd),
    .vsnap_rd_addr (vsnap_rd_addr),
    .vsnap_rd_data (vsnap_rd_data),
    .busy          (interp_busy)
  );

  aoa_covar dut_covar (
    .clk           (covar_clk),
    .rst           (rst),
    .job_start     (job_start),
    .vsnap_rd      (vsnap_rd),
    .vsnap_rd_addr (vsnap_rd_addr),
    .vsnap_rd_data (vsnap_rd_data),
    .load_valid    (load_valid),
    .load_row      (load_row),
    .load_col      (load_col),
    .load_data     (load_data),
    .load_exp      (load_exp),
    .load_last     (load_last),
    .busy          (covar_busy)
  );

  // VECTORS
  logic [63:0]  matrix_mem [MAX_CASES * MATRIX_WORDS];
  logic [127:0] raw_mem [MAX_CASES * RAW_BEATS];
  logic [31:0]  vsnap_mem [MAX_CASES * VSNAP_SAMPLES];
  logic [39:0]  sums_mem [MAX_CASES * LOAD_BEATS];
  logic [47:0]  load_mem [MAX_CASES * LOAD_BEATS];
  string        vectors;
  int           cases;
  int           errors = 0;

  // RAW SNAPSHOT BUFFER
  // Two job slots, read data the cycle after raw_rd as the ingress gives it.
  logic [127:0] raw_buffer [256];

  always @(posedge clk) begin
    if (raw_rd) begin
      raw_rd_data <= raw_buffer[raw_rd_addr];
    end
  end

  // SCOREBOARD STATE
  int  job_case = -1;
  int  job_cycle = 0;
  int  vsnap_count = 0;
  int  load_count = 0;
  int  reads_checked = 0;
  bit  job_done = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d case %0d: %s", cycle, job_case, message);
    end
  endtask

  // VIRTUAL SNAPSHOT CHECK
  // Every write of the buffer carries elements k and k + 16 of one snapshot.
  always @(negedge clk) begin
    if (!rst && dut_interp.vsnap_wr && (job_case >= 0)) begin
      int snapshot;
      int row;
      int base;
      logic [63:0] word;
      snapshot = vsnap_count / 16;
      row      = vsnap_count % 16;
      base     = job_case * VSNAP_SAMPLES + snapshot * 32;
      word     = dut_interp.u_vsnap.wdata;
      if (dut_interp.vsnap_wr_addr != {1'b0, 1'(snapshot), 4'(row)}) begin
        fail($sformatf("snapshot %0d element %0d written at address %0d", snapshot, row,
                       dut_interp.vsnap_wr_addr));
      end
      if (word[31:0] != vsnap_mem[base + row]) begin
        fail($sformatf("v snapshot %0d element %0d: %08x, expected %08x", snapshot, row,
                       word[31:0], vsnap_mem[base + row]));
      end
      if (word[63:32] != vsnap_mem[base + row + 16]) begin
        fail($sformatf("v snapshot %0d element %0d: %08x, expected %08x", snapshot, row + 16,
                       word[63:32], vsnap_mem[base + row + 16]));
      end
      vsnap_count++;
    end
  end

  // LOAD CHECK
  always @(negedge clk) begin
    if (!rst && load_valid && (job_case >= 0)) begin
      logic [47:0] expected;
      int offset;
      expected = load_mem[job_case * LOAD_BEATS + load_count];
      offset   = cycle - job_cycle;
      if (offset != FIRST_LOAD_CYCLE + load_count) begin
        fail($sformatf("load beat %0d at cycle %0d of the job, expected %0d", load_count, offset,
                       FIRST_LOAD_CYCLE + load_count));
      end
      if ({load_row, load_col} != {expected[36:32], expected[28:24]}) begin
        fail($sformatf("load beat %0d at (%0d, %0d), expected (%0d, %0d)", load_count, load_row,
                       load_col, expected[36:32], expected[28:24]));
      end
      if (load_data != expected[23:0]) begin
        fail($sformatf("load (%0d, %0d): %06x, expected %06x", load_row, load_col, load_data,
                       expected[23:0]));
      end
      if (load_exp != expected[44:40]) begin
        fail($sformatf("load exponent %0d, expected %0d", load_exp, expected[44:40]));
      end
      if (load_last != (load_count == LOAD_BEATS - 1)) begin
        fail($sformatf("load_last %0d on beat %0d", load_last, load_count));
      end
      load_count++;
      if (load_last) begin
        job_done = 1'b1;
        if (offset > FRONT_END_CYCLES + 200) begin
          fail($sformatf("load ends %0d cycles after the front end", offset - FRONT_END_CYCLES));
        end
      end
    end
  end

  // RAW READ CHECK
  // The interpolation reads only its own job slot, once every four cycles at most.
  int last_raw_cycle = -100;

  always @(negedge clk) begin
    if (!rst && raw_rd) begin
      if (raw_rd_addr[7] != job_slot) begin
        fail($sformatf("raw read of slot %0d during a job in slot %0d", raw_rd_addr[7], job_slot));
      end
      if (cycle - last_raw_cycle < 4) begin
        fail("raw reads closer than four cycles");
      end
      last_raw_cycle = cycle;
    end
  end

  // COVARIANCE SUMS
  // Entry n sits in the accumulator of lane n % 4 at address n / 4.
  function automatic logic [39:0] accumulator(input int entry);
    logic [63:0] word;
    case (entry % 4)
      0:       word = dut_covar.g_lane[0].u_lane.u_acc.u_macro.mem[entry / 4];
      1:       word = dut_covar.g_lane[1].u_lane.u_acc.u_macro.mem[entry / 4];
      2:       word = dut_covar.g_lane[2].u_lane.u_acc.u_macro.mem[entry / 4];
      default: word = dut_covar.g_lane[3].u_lane.u_acc.u_macro.mem[entry / 4];
    endcase
    return word[39:0];
  endfunction

  task automatic check_sums(input int case_index);
    for (int entry = 0; entry < LOAD_BEATS; entry++) begin
      if (accumulator(entry) != sums_mem[case_index * LOAD_BEATS + entry]) begin
        fail($sformatf("sum of entry %0d: %010x, expected %010x", entry, accumulator(entry),
                       sums_mem[case_index * LOAD_BEATS + entry]));
      end
    end
  endtask

  // STIMULUS
  task automatic load_matrix(input int case_index);
    for (int word = 0; word < MATRIX_WORDS; word++) begin
      @(negedge clk);
      if (interp_busy) begin
        fail("matrix write while the interpolation is busy");
      end
      mat_wr    = 1'b1;
      mat_addr  = 9'(word);
      mat_wdata = matrix_mem[case_index * MATRIX_WORDS + word];
    end
    @(negedge clk);
    mat_wr = 1'b0;
  endtask

  // Reads at random times during a job, answered from the macro the lanes are reading.
  task automatic matrix_reads(input int case_index, input int count);
    for (int n = 0; n < count; n++) begin
      int address;
      int wait_cycles;
      repeat ($urandom_range(200, 20)) @(negedge clk);
      address   = $urandom_range(MATRIX_WORDS - 1);
      mat_rd    = 1'b1;
      mat_addr  = 9'(address);
      @(negedge clk);
      mat_rd    = 1'b0;
      mat_addr  = 9'($urandom);
      wait_cycles = 0;
      while (!mat_rd_done && wait_cycles < 10) begin
        @(negedge clk);
        wait_cycles++;
      end
      if (!mat_rd_done) begin
        fail($sformatf("no answer to the matrix read of word %0d", address));
      end else if (mat_rd_data != matrix_mem[case_index * MATRIX_WORDS + address]) begin
        fail($sformatf("matrix word %0d read %016x, expected %016x", address, mat_rd_data,
                       matrix_mem[case_index * MATRIX_WORDS + address]));
      end else begin
        reads_checked++;
      end
    end
  endtask

  task automatic run_job(input int case_index, input bit slot);
    for (int beat = 0; beat < RAW_BEATS; beat++) begin
      raw_buffer[{slot, 7'(beat)}] = raw_mem[case_index * RAW_BEATS + beat];
    end
    for (int beat = 0; beat < RAW_BEATS; beat++) begin
      raw_buffer[{!slot, 7'(beat)}] = {4{32'hdead_beef}};
    end
    @(negedge clk);
    job_case    = case_index;
    job_slot    = slot;
    job_start   = 1'b1;
    job_cycle   = cycle;
    vsnap_count = 0;
    load_count  = 0;
    job_done    = 1'b0;
    @(negedge clk);
    job_start = 1'b0;
    matrix_reads(case_index, 12);
    while (!job_done && (cycle - job_cycle < 10000)) begin
      @(negedge clk);
    end
    if (!job_done) begin
      fail("no load_last within 10,000 cycles");
    end
    check_sums(case_index);
    if (vsnap_count != 256) begin
      fail($sformatf("%0d virtual snapshot writes, expected 256", vsnap_count));
    end
    if (load_count != LOAD_BEATS) begin
      fail($sformatf("%0d load beats, expected %0d", load_count, LOAD_BEATS));
    end
    repeat (3) @(negedge clk);
    if (interp_busy || covar_busy) begin
      fail("a unit is still busy after its load");
    end
    repeat ($urandom_range(40, 5)) @(negedge clk);
  endtask

  initial begin
    string name;
    int    handle;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/frontend/vectors";
    end
    $readmemh({vectors, "/matrix.hex"}, matrix_mem);
    $readmemh({vectors, "/raw.hex"}, raw_mem);
    $readmemh({vectors, "/vsnap.hex"}, vsnap_mem);
    $readmemh({vectors, "/sums.hex"}, sums_mem);
    $readmemh({vectors, "/load.hex"}, load_mem);
    cases  = 0;
    handle = $fopen({vectors, "/cases.txt"}, "r");
    if (handle == 0) begin
      $display("BENCH FAIL no vectors in %s", vectors);
      $finish;
    end
    while ($fscanf(handle, "%s\n", name) == 1) begin
      cases++;
    end
    $fclose(handle);

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    for (int case_index = 0; case_index < cases; case_index++) begin
      int errors_before;
      errors_before = errors;
      load_matrix(case_index);
      repeat (3) @(negedge clk);
      run_job(case_index, 1'(case_index));
      $display("case %0d: %0d errors", case_index, errors - errors_before);
    end

    // Reset in the middle of a job, then a whole job again.
    @(negedge clk);
    job_case  = -1;
    job_slot  = 1'b0;
    job_start = 1'b1;
    @(negedge clk);
    job_start = 1'b0;
    repeat (5000) @(negedge clk);
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (interp_busy || covar_busy || load_valid || raw_rd) begin
      fail("unit active after reset");
    end
    load_matrix(0);
    run_job(0, 1'b0);

    $display("front end %0d cycles, load beats %0d to %0d, %0d matrix reads checked",
             FRONT_END_CYCLES, FIRST_LOAD_CYCLE, LAST_LOAD_CYCLE, reads_checked);
    if (errors == 0) begin
      $display("BENCH PASS %0d cases", cases + 1);
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
