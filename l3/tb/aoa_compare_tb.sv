`timescale 1ns/1ps

// AOA_TOP names the design, since aoa and aoa_l3 cannot be built into one simulation.
`ifndef AOA_TOP
`define AOA_TOP aoa
`endif

module aoa_compare_tb;

  localparam int     PROGRAM_DEPTH   = 4096;
  localparam longint WATCHDOG_CYCLES = 600000;
  localparam longint SETTLE_CYCLES   = 200;
  localparam int     RESET_CYCLES    = 8;

  localparam logic [7:0] OP_END   = 8'h00;
  localparam logic [7:0] OP_SETUP = 8'h01;
  localparam logic [7:0] OP_JOB   = 8'h02;
  localparam int         FLAG_ADMIT = 0;

  // CLOCK AND RESET
  real    period_ns = 1.17647;
  longint high_ps;
  longint low_ps;
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  logic [1:0] inst_id = 2'd0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = longint'(period_ns * 500.0);
    low_ps  = longint'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 1ps) clk = 1'b1;
      #(high_ps * 1ps) clk = 1'b0;
    end
  end

  // DESIGN
  logic [127:0] w_job_tdata = '0;
  logic [7:0]   w_job_tuser = '0;
  logic         w_job_tlast = 1'b0;
  logic         w_job_tvalid = 1'b0;
  logic         w_job_tready;
  logic [127:0] e_job_tdata;
  logic [7:0]   e_job_tuser;
  logic         e_job_tlast;
  logic         e_job_tvalid;
  logic [63:0]  e_res_tdata;
  logic [7:0]   e_res_tuser;
  logic         e_res_tlast;
  logic         e_res_tvalid;
  logic         w_res_tready;
  logic [7:0]   scan_out;

  `AOA_TOP dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .inst_id      (inst_id),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out),
    .w_job_tdata  (w_job_tdata),
    .w_job_tuser  (w_job_tuser),
    .w_job_tlast  (w_job_tlast),
    .w_job_tvalid (w_job_tvalid),
    .w_job_tready (w_job_tready),
    .e_job_tdata  (e_job_tdata),
    .e_job_tuser  (e_job_tuser),
    .e_job_tlast  (e_job_tlast),
    .e_job_tvalid (e_job_tvalid),
    .e_job_tready (1'b1),
    .w_res_tdata  (64'd0),
    .w_res_tuser  (8'd0),
    .w_res_tlast  (1'b0),
    .w_res_tvalid (1'b0),
    .w_res_tready (w_res_tready),
    .e_res_tdata  (e_res_tdata),
    .e_res_tuser  (e_res_tuser),
    .e_res_tlast  (e_res_tlast),
    .e_res_tvalid (e_res_tvalid),
    .e_res_tready (1'b1)
  );

  // PROGRAM
  logic [159:0] program_memory [0:PROGRAM_DEPTH-1];
  logic [159:0] beats [$];
  logic [159:0] current;
  longint       cycle = 0;
  longint       admissions [$];
  int           jobs = 0;
  int           errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  initial begin
    string path;
    if (!$value$plusargs("program=%s", path)) begin
      $display("ERROR no +program=FILE given");
      $display("BENCH FAIL");
      $finish;
    end
    for (int i = 0; i < PROGRAM_DEPTH; i++)
      program_memory[i] = '0;
    $readmemh(path, program_memory);
    if (program_memory[0][159:152] != OP_SETUP) begin
      $display("ERROR %s does not start with a setup line", path);
      $display("BENCH FAIL");
      $finish;
    end
    inst_id = program_memory[0][1:0];
    for (int i = 1; i < PROGRAM_DEPTH && program_memory[i][159:152] != OP_END; i++) begin
      if (program_memory[i][159:152] != OP_JOB) begin
        $display("ERROR program line %0d is not a job-stream beat", i);
        $display("BENCH FAIL");
        $finish;
      end
      beats.push_back(program_memory[i]);
      if (program_memory[i][144 + FLAG_ADMIT])
        jobs++;
    end
    $display("instance %0d: %0d job-stream beats, %0d jobs", inst_id, beats.size(), jobs);
  end

  // WEST DRIVER
  // Beats follow each other without a gap, so the last beat of each job waits for its admission.
  int   reset_left = RESET_CYCLES;
  logic job_taken = 1'b0;

  always @(negedge clk) begin
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0)
        rst_n = 1'b1;
    end
    if (job_taken)
      w_job_tvalid = 1'b0;
    if (rst_n && !w_job_tvalid && beats.size() > 0) begin
      current = beats.pop_front();
      w_job_tdata = current[127:0];
      w_job_tuser = current[135:128];
      w_job_tlast = current[136];
      w_job_tvalid = 1'b1;
    end
  end

  // MONITOR
  int   results = 0;
  int   beat = 0;
  logic local_open = 1'b0;

  always @(posedge clk) begin
    cycle++;
    job_taken = w_job_tvalid && w_job_tready;
    if (job_taken && current[144 + FLAG_ADMIT])
      admissions.push_back(cycle);

    if (rst_n && e_res_tvalid) begin
      if (e_res_tuser[4]) begin
        local_open = e_res_tuser[3:2] == 2'd0 && e_res_tuser[1:0] == inst_id;
        beat = 0;
        if (!local_open && e_res_tuser[3:2] != 2'd3)
          fail($sformatf("e_res packet %h that is neither a local result nor an abort", e_res_tuser));
      end
      if (local_open) begin
        if (results >= admissions.size())
          fail("result beat with no admitted job");
        else
          $display("BEAT job=%0d beat=%0d offset=%0d tuser=%02h tlast=%0d tdata=%016h", results, beat,
                   cycle - admissions[results], e_res_tuser, e_res_tlast, e_res_tdata);
        beat++;
        if (e_res_tlast) begin
          results++;
          local_open = 1'b0;
        end
      end
    end

    if (rst_n && e_job_tvalid && e_job_tuser[3:2] != 2'd3)
      fail($sformatf("e_job beat %h/%h left east, but every job is local", e_job_tdata, e_job_tuser));

    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: %0d of %0d results after %0d cycles", results, jobs, cycle));
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    wait (jobs > 0 && results == jobs && beats.size() == 0 && !w_job_tvalid);
    repeat (SETTLE_CYCLES) @(posedge clk);
    if (admissions.size() != jobs)
      fail($sformatf("%0d admissions for %0d jobs", admissions.size(), jobs));
    for (int i = 1; i < admissions.size(); i++)
      $display("INTERVAL job=%0d cycles=%0d", i, admissions[i] - admissions[i - 1]);
    $display("%0d results in %0d cycles", results, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
