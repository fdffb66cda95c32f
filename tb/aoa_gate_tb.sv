`timescale 1ns/1ps

package aoa_gate_pkg;

  localparam int UNITS = 4;
  localparam string UNIT_NAME [UNITS] = '{"interpolation", "covariance", "eigensolver", "sequencer"};
  localparam string GATE_NAME [UNITS] = '{"u_interp_gate", "u_covar_gate", "u_jacobi_gate", "u_seq_gate"};

  longint edges [UNITS] = '{default: 0};
  int     probes [UNITS] = '{default: 0};
  int     strays = 0;  // probes in a gate of no known unit

  function automatic int unit_of(string path);
    for (int unit = 0; unit < UNITS; unit++)
      for (int at = 0; at + GATE_NAME[unit].len() <= path.len(); at++)
        if (path.substr(at, at + GATE_NAME[unit].len() - 1) == GATE_NAME[unit])
          return unit;
    return -1;
  endfunction

endpackage

// Counts the edges of one gated clock. It is bound into the kit's clock gate cell, because the
// sign-off mutants simulate a flattened copy of the design in which the gated clock nets lose
// their names and only the gate instances keep theirs.
module aoa_gate_probe (
  input logic gclk
);

  import aoa_gate_pkg::*;

  int unit = -1;

  initial begin
    unit = unit_of($sformatf("%m"));
    if (unit >= 0)
      probes[unit]++;
    else
      strays++;
  end

  always @(posedge gclk)
    if (unit >= 0)
      edges[unit]++;

endmodule

bind ICGx1_ASAP7_75t_L aoa_gate_probe gate_probe (.gclk(GCLK));

module aoa_gate_tb;

  import aoa_gate_pkg::*;

  // Gated edges a job needs at least: 16 snapshots of 512 and of 516 cycles, 102 rounds of 153
  // cycles, and the sequencer program of 1,597 cycles.
  localparam longint JOB_EDGES [UNITS] = '{8192, 8256, 15606, 1597};

  // IDLE BOUNDS
  // A local beat taken at edge t is in the input register after t, so its unit's gate may pulse
  // at t + 1 and no later than a forwarded beat taken with it leaves east (the pass-through
  // latency of 2). The enables hold the registered reset, so the gates pulse once more at the
  // first edge that samples rst_n high. The back end finishes 377 cycles before a result header
  // may leave, so a delivered result needs no allowance of its own.
  localparam longint REQUEST_SETTLE = 2;
  localparam longint RESET_SETTLE   = 1;
  localparam longint TAIL_MIN       = 100;  // idle edges that the end of a run must show

  // JOB PARTS
  // Cycles after the acceptance of a job's last beat. A unit's part starts where the step before
  // it ends (admission, the end of the front end, done) and ends with the interpolation's 17
  // periods, the last load beat and the fourth path beat. The eigensolver answers the sequencer's
  // requests, so its part ends with the sequencer's.
  localparam longint PART_START [UNITS] = '{0, 0, 8778, 24626};
  localparam longint PART_END   [UNITS] = '{8773, 8952, 26223, 26223};
  localparam longint STOP_BOUND       = 4;  // edges a gate may give after its unit's part ends
  localparam longint MATRIX_SETTLE    = 5;  // interpolation edges after a configuration beat

  aoa_tb bench ();

  // PORT EVENTS
  longint cycle = 0;
  longint last_reset = 0;       // last edge that sampled rst_n low
  longint last_event = 0;       // local beat at either edge, or any job beat leaving east
  logic   local_since_reset = 1'b0;
  logic   reset_edge = 1'b0;    // this edge or the one before sampled rst_n low
  logic   rst_n_before = 1'b0;
  int     results_sent = 0;     // local packets whose last beat has left east
  int     responses_sent = 0;
  int     east_class = 0;       // open e_res packet: 0 other, 1 local result, 2 local response
  longint config_taken = -1;    // last local configuration beat since reset

  always @(posedge bench.clk) begin
    cycle++;
    reset_edge = !bench.rst_n || !rst_n_before;
    rst_n_before = bench.rst_n;

    if (!bench.rst_n) begin
      last_reset = cycle;
      local_since_reset = 1'b0;
      east_class = 0;
      config_taken = -1;
    end else begin
      if (bench.w_job_tvalid && bench.w_job_tready && bench.w_job_tuser[1:0] == bench.inst_id
          && bench.w_job_tuser[3:2] != 2'd3) begin
        local_since_reset = 1'b1;
        last_event = cycle;
        if (bench.w_job_tuser[3:2] != 2'd0)
          config_taken = cycle;
      end

      if (bench.e_job_tvalid && bench.e_job_tready)
        last_event = cycle;

      if (bench.e_res_tvalid && bench.e_res_tready) begin
        if (bench.e_res_tuser[4])
          east_class = bench.e_res_tuser[1:0] != bench.inst_id ? 0
                       : bench.e_res_tuser[3:2] == 2'd0 ? 1
                       : bench.e_res_tuser[3:2] == 2'd1 ? 2 : 0;
        if (east_class != 0)
          last_event = cycle;
        if (bench.e_res_tlast && east_class == 1)
          results_sent++;
        if (bench.e_res_tlast && east_class == 2)
          responses_sent++;
      end
    end
  end

  // JUDGE AT THE FALLING EDGE
  // Edges are judged half a cycle later, once the monitors and the gated clocks of the rising
  // edge have all settled.
  longint seen [UNITS] = '{default: 0};
  longint work [UNITS] = '{default: 0};
  longint start_idle = 0;
  longint tail_start = -1;
  int     results_judged = 0;
  logic   tail_covered = 1'b0;
  logic   failed = 1'b0;

  task automatic fail(string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    $display("BENCH FAIL");
    $error("gated clock check failed");
    $finish;
  endtask

  task automatic judge_work();
    for (int unit = 0; unit < UNITS; unit++)
      if (work[unit] < results_sent * JOB_EDGES[unit])
        fail($sformatf("%s clock gave %0d edges outside reset for %0d results, fewer than %0d a job",
                       UNIT_NAME[unit], work[unit], results_sent, JOB_EDGES[unit]));
  endtask

  // BETWEEN JOBS
  // Outside reset, a unit's clock pulses only within its part of a job admitted since the last
  // reset, up to STOP_BOUND edges after the part ends, and the interpolation clock also for a
  // configuration beat. Parts of one unit never overlap, because admissions are JOB_INTERVAL apart.
  typedef struct {
    longint           admitted;
    logic [UNITS-1:0] ended;     // part over, with its stop bound
  } job_t;

  job_t   jobs [$];              // admitted since the last reset
  int     admissions_seen = 0;
  longint parts_ended [UNITS] = '{default: 0};
  longint overrun [UNITS] = '{default: -1000000};  // latest edge after the end of a part
  longint request_start = -1;
  longint request_until = -1;
  longint request_worst = -1;

  task automatic judge_between_jobs(int unit);
    logic   in_part = 1'b0;
    longint ended_job = -1;
    if (unit == 0 && cycle <= request_until) begin
      if (cycle - request_start > request_worst)
        request_worst = cycle - request_start;
      return;
    end
    for (int index = 0; index < jobs.size(); index++) begin
      longint start = jobs[index].admitted + PART_START[unit];
      longint stop = jobs[index].admitted + PART_END[unit];
      if (cycle > start && cycle <= stop + STOP_BOUND) begin
        in_part = 1'b1;
        if (cycle - stop > overrun[unit])
          overrun[unit] = cycle - stop;
      end else if (cycle > stop) begin
        ended_job = jobs[index].admitted;
      end
    end
    if (in_part)
      return;
    if (ended_job >= 0) begin
      fail($sformatf("%s clock pulsed %0d cycles after its part of the job admitted at cycle %0d ended (bound %0d)",
                     UNIT_NAME[unit], cycle - ended_job - PART_END[unit], ended_job, STOP_BOUND));
    end else begin
      fail($sformatf("%s clock pulsed with no part of a job under way since the reset at cycle %0d",
                     UNIT_NAME[unit], last_reset));
    end
  endtask

  always @(negedge bench.clk) begin
    logic start_window;
    logic tail_window;

    // jobs and configuration beats since reset
    if (cycle == last_reset) begin
      jobs.delete();
      request_until = -1;
    end
    while (bench.admissions.size() > admissions_seen) begin
      jobs.push_back('{bench.admissions[admissions_seen], '0});
      admissions_seen++;
    end
    foreach (jobs[index])
      for (int unit = 0; unit < UNITS; unit++)
        if (!jobs[index].ended[unit] && cycle >= jobs[index].admitted + PART_END[unit] + STOP_BOUND) begin
          jobs[index].ended[unit] = 1'b1;
          parts_ended[unit]++;
        end

    // A matrix write taken while the interpolation runs waits for the end of its part.
    if (config_taken == cycle) begin
      request_start = cycle;
      foreach (jobs[index])
        if (cycle > jobs[index].admitted && cycle <= jobs[index].admitted + PART_END[0])
          request_start = jobs[index].admitted + PART_END[0];
      request_until = request_start + MATRIX_SETTLE;
    end

    // one probe in each gate
    if (cycle == 1) begin
      if (strays != 0)
        fail($sformatf("%0d clock gates belong to no known unit", strays));
      for (int unit = 0; unit < UNITS; unit++)
        if (probes[unit] != 1)
          fail($sformatf("%0d clock gates found for the %s", probes[unit], UNIT_NAME[unit]));
    end

    // The macro is idle after a reset until it takes a local beat, and once every expected result
    // and response has left east, until the next local beat, forwarded job beat or local output.
    start_window = !local_since_reset && cycle > last_reset + RESET_SETTLE;
    tail_window = results_sent == bench.result_packets && responses_sent == bench.response_packets
                  && cycle > last_reset + RESET_SETTLE && cycle > last_event + REQUEST_SETTLE;

    for (int unit = 0; unit < UNITS; unit++) begin
      if (edges[unit] != seen[unit]) begin
        if (!reset_edge)
          work[unit]++;
        if (start_window)
          fail($sformatf("%s clock pulsed after reset with no local request (reset at cycle %0d)",
                         UNIT_NAME[unit], last_reset));
        if (tail_window)
          fail($sformatf("%s clock pulsed with every output delivered (last request or output at cycle %0d)",
                         UNIT_NAME[unit], last_event));
        if (cycle > last_reset + RESET_SETTLE)
          judge_between_jobs(unit);
      end
      seen[unit] = edges[unit];
    end

    if (start_window)
      start_idle++;

    if (results_sent > results_judged) begin
      judge_work();
      results_judged = results_sent;
    end

    if (!tail_window)
      tail_start = -1;
    else if (tail_start < 0)
      tail_start = cycle;
    if (!tail_covered && tail_start >= 0 && cycle - tail_start + 1 >= TAIL_MIN) begin
      tail_covered = 1'b1;
      $display("gated clocks idle: %0d edges after resets, %0d edges from cycle %0d; edges for %0d results: %0d %0d %0d %0d",
               start_idle, TAIL_MIN, tail_start, results_sent, work[0], work[1], work[2], work[3]);
      $display("gated clocks stop: last edges %0d %0d %0d %0d cycles after a part ended (bound %0d), parts ended %0d %0d %0d %0d; configuration edges up to %0d cycles after the request (bound %0d)",
               overrun[0], overrun[1], overrun[2], overrun[3], STOP_BOUND, parts_ended[0], parts_ended[1],
               parts_ended[2], parts_ended[3], request_worst, MATRIX_SETTLE);
    end
  end

  // The main bench ends the run, so the end of the run is judged here, after its BENCH PASS.
  final begin
    logic unended = 1'b0;
    if (!failed && bench.errors == 0) begin
      if (!tail_covered)
        $display("ERROR the run ended without %0d idle edges after its last output", TAIL_MIN);
      if (results_sent == 0)
        $display("ERROR the run delivered no result, so no gate was seen to open");
      for (int unit = 0; unit < UNITS; unit++)
        if (results_sent != 0 && parts_ended[unit] == 0) begin
          $display("ERROR the run delivered results, but no part of a job ended for the %s", UNIT_NAME[unit]);
          unended = 1'b1;
        end
      if (!tail_covered || results_sent == 0 || unended)
        $display("BENCH FAIL");
    end
  end

endmodule
