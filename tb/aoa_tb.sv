`timescale 1ns/1ps

module aoa_tb;

  // SPECIFICATION CONSTANTS
  localparam longint RESULT_LATENCY      = 26600;
  localparam longint JOB_INTERVAL        = 17700;
  localparam longint INTERVAL_LIMIT      = 18000;
  localparam longint PASSTHROUGH_LATENCY = 2;

  // RUN LIMITS
  localparam int     PROGRAM_DEPTH   = 4096;
  localparam int     EXPECT_DEPTH    = 2048;
  localparam longint WATCHDOG_CYCLES = 300000;
  localparam longint DRAIN_TIMEOUT   = 120000;
  localparam longint STALL_CYCLES    = 40000;  // longer than two job intervals
  localparam longint SETTLE_CYCLES   = 200;
  localparam int     ERROR_LIMIT     = 20;
  localparam longint NEVER           = 64'h7fff_ffff_ffff_ffff;

  // PROGRAM OPERATIONS
  localparam logic [7:0] OP_END      = 8'h00;
  localparam logic [7:0] OP_SETUP    = 8'h01;
  localparam logic [7:0] OP_JOB      = 8'h02;
  localparam logic [7:0] OP_RES      = 8'h03;
  localparam logic [7:0] OP_DRAIN    = 8'h10;
  localparam logic [7:0] OP_WAIT_DUE = 8'h11;
  localparam logic [7:0] OP_RESET    = 8'h20;
  localparam logic [7:0] OP_EAST     = 8'h21;
  localparam logic [7:0] OP_TRAFFIC  = 8'h22;

  localparam int FLAG_ADMIT  = 0;  // acceptance of this job-stream beat admits a job
  localparam int FLAG_TIGHT  = 1;  // offered in the cycle after the previous transfer
  localparam int FLAG_STREAM = 2;  // control operations: 0 job stream, 1 result stream

  localparam int EAST_READY  = 0;
  localparam int EAST_RANDOM = 1;
  localparam int EAST_STALL  = 2;

  // CLOCK, RESET AND STRAP
  real    period_ns = 1.17647;
  longint high_ps;
  longint low_ps;
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;  // power-up reset for the first eight edges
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
  logic         e_job_tready = 1'b1;
  logic [63:0]  w_res_tdata = '0;
  logic [7:0]   w_res_tuser = '0;
  logic         w_res_tlast = 1'b0;
  logic         w_res_tvalid = 1'b0;
  logic         w_res_tready;
  logic [63:0]  e_res_tdata;
  logic [7:0]   e_res_tuser;
  logic         e_res_tlast;
  logic         e_res_tvalid;
  logic         e_res_tready = 1'b1;
  logic [7:0]   scan_out;

  aoa dut (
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
    .e_job_tready (e_job_tready),
    .w_res_tdata  (w_res_tdata),
    .w_res_tuser  (w_res_tuser),
    .w_res_tlast  (w_res_tlast),
    .w_res_tvalid (w_res_tvalid),
    .w_res_tready (w_res_tready),
    .e_res_tdata  (e_res_tdata),
    .e_res_tuser  (e_res_tuser),
    .e_res_tlast  (e_res_tlast),
    .e_res_tvalid (e_res_tvalid),
    .e_res_tready (e_res_tready)
  );

  // RUN SELECTION
  string       test_name;
  int unsigned seed = 1;
  int unsigned random_state;
  int          errors = 0;
  logic        verbose = 1'b0;
  longint      cycle = 0;  // rising edges so far; a transfer is stamped with the edge that takes it

  logic [159:0] program_memory [0:PROGRAM_DEPTH-1];
  logic [75:0]  result_memory [0:EXPECT_DEPTH-1];
  logic [75:0]  response_memory [0:EXPECT_DEPTH-1];

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("error limit reached");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // EXPECTED OUTPUTS
  int result_beats = 0;
  int response_beats = 0;
  int result_packets = 0;
  int response_packets = 0;
  int result_pointer = 0;
  int response_pointer = 0;
  int results_seen = 0;
  int responses_seen = 0;

  function automatic int count_beats(ref logic [75:0] memory [0:EXPECT_DEPTH-1], output int packets);
    int beats = 0;
    packets = 0;
    while (beats < EXPECT_DEPTH && memory[beats][75:73] == 3'd0) begin
      if (memory[beats][72]) packets++;
      beats++;
    end
    return beats;
  endfunction

  // DRIVER STATE
  typedef struct {
    logic [159:0] line;
    longint       index;
  } entry_t;

  entry_t job_queue [$];
  entry_t res_queue [$];
  entry_t job_current;
  entry_t res_current;
  longint job_pushed = 0;
  longint res_pushed = 0;
  int     job_gap = 0;
  int     res_gap = 0;
  int     job_traffic = 0;
  int     res_traffic = 0;
  longint job_offered_at = 0;
  logic   job_taken = 1'b0;
  logic   res_taken = 1'b0;

  int     job_east_mode = EAST_READY;
  int     res_east_mode = EAST_READY;
  int     job_east_run = 0;
  int     res_east_run = 0;
  longint job_stall_end = 0;
  longint res_stall_end = 0;

  logic   reset_armed = 1'b0;
  logic   reset_stream = 1'b0;
  longint reset_target = 0;
  int     reset_left = 8;
  int     resets_done = 0;

  function automatic int gap_for(int traffic, logic [159:0] line);
    if (line[144 + FLAG_TIGHT] || traffic == 0)
      return 0;
    if (random_next() % 4 == 0)
      return random_range(1, 8);
    return 0;
  endfunction

  function automatic logic east_pattern(int mode, ref int run, longint stall_end, logic current);
    if (mode == EAST_READY)
      return 1'b1;
    if (mode == EAST_STALL)
      return cycle >= stall_end;
    if (run > 0) begin
      run--;
      return current;
    end
    run = random_range(0, 12);
    return random_next() % 3 != 0;
  endfunction

  // STIMULUS AT THE FALLING EDGE
  // Inputs change only at the falling edge, so the monitors at the rising edge see them stable
  // and the reset can be timed against a ready that is already known.
  always @(negedge clk) begin
    if (job_taken)
      w_job_tvalid = 1'b0;
    if (!w_job_tvalid && job_queue.size() > 0) begin
      if (job_gap > 0) begin
        job_gap--;
      end else begin
        job_current = job_queue.pop_front();
        w_job_tdata = job_current.line[127:0];
        w_job_tuser = job_current.line[135:128];
        w_job_tlast = job_current.line[136];
        w_job_tvalid = 1'b1;
        job_offered_at = cycle + 1;
        if (job_queue.size() > 0)
          job_gap = gap_for(job_traffic, job_queue[0].line);
      end
    end

    if (res_taken)
      w_res_tvalid = 1'b0;
    if (!w_res_tvalid && res_queue.size() > 0) begin
      if (res_gap > 0) begin
        res_gap--;
      end else begin
        res_current = res_queue.pop_front();
        w_res_tdata = res_current.line[63:0];
        w_res_tuser = res_current.line[135:128];
        w_res_tlast = res_current.line[136];
        w_res_tvalid = 1'b1;
        if (res_queue.size() > 0)
          res_gap = gap_for(res_traffic, res_queue[0].line);
      end
    end

    // reset so that the edge that first samples it also accepts the target beat
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0)
        rst_n = 1'b1;
    end else if (reset_armed) begin
      if (!reset_stream && w_job_tvalid && w_job_tready && job_current.index == reset_target
          || reset_stream && w_res_tvalid && w_res_tready && res_current.index == reset_target) begin
        rst_n = 1'b0;
        reset_left = random_range(2, 9);
        reset_armed = 1'b0;
        resets_done++;
      end
    end

    e_job_tready = east_pattern(job_east_mode, job_east_run, job_stall_end, e_job_tready);
    e_res_tready = east_pattern(res_east_mode, res_east_run, res_stall_end, e_res_tready);
  end

  // MONITOR STATE
  typedef struct {
    longint       accepted;
    logic [127:0] data;
    logic [7:0]   user;
    logic         last;
    int           span;
    logic         inserted;  // abort that closes a packet cut by an unexpected first beat
  } forward_t;

  typedef struct {
    longint first_west;
    longint first_east;
    longint last_east;
    logic   open;
  } span_t;

  typedef struct {
    longint admitted;
    logic   judged;
    logic   obstructed;
  } admission_t;

  forward_t   job_forward [$];
  forward_t   res_forward [$];
  span_t      spans [$];
  admission_t pending [$];
  longint     admissions [$];

  logic   reset_seen = 1'b0;
  logic   job_drop = 1'b0;
  logic   res_drop = 1'b0;
  logic   job_west_open = 1'b0;  // forwarded packet open at the west edge
  logic   res_west_open = 1'b0;
  logic   job_abort_due = 1'b0;
  logic   res_abort_due = 1'b0;
  logic [2:0] reset_history = 3'b000;  // reset sampled at this edge and the two before
  longint job_last_departure = -1;
  longint res_last_departure = -1;
  longint job_any_departure = -1;  // aborts included
  longint last_admission = -1;
  longint res_ready_low_at = -1;
  logic [63:0] job_ready_history = '0;
  logic [63:0] res_ready_history = '0;

  logic   job_open = 1'b0;
  logic   res_open = 1'b0;
  logic [3:0] job_open_user;
  logic [3:0] res_open_user;
  int     res_open_class = 0;  // 1 forwarded, 2 result, 3 response

  logic         job_held_valid = 1'b0;
  logic [127:0] job_held_data;
  logic [8:0]   job_held_user;
  logic         res_held_valid = 1'b0;
  logic [63:0]  res_held_data;
  logic [8:0]   res_held_user;

  longint passthrough_max = -1;
  longint latency_max = -1;
  longint latency_min = NEVER;
  longint interval_max = -1;

  // AXI4-Stream framing of one east stream
  task automatic check_framing(string stream, ref logic open, ref logic [3:0] open_user,
                               input logic [7:0] user, input logic last);
    if (user[7:5] != 3'b000)
      fail($sformatf("%s tuser[7:5] is %b", stream, user[7:5]));
    if (user[4]) begin
      if (open && user[3:2] != 2'd3)
        fail($sformatf("%s first beat inside an open packet", stream));
      if (user[3:2] == 2'd3 && !last)
        fail($sformatf("%s abort beat without tlast", stream));
      open = !last;
      open_user = user[3:0];
    end else begin
      if (!open)
        fail($sformatf("%s packet starts without the first-beat flag", stream));
      else if (user[3:0] != open_user)
        fail($sformatf("%s tuser changes inside a packet (%h after %h)", stream, user[3:0], open_user));
      if (last)
        open = 1'b0;
    end
  endtask

  function automatic logic ready_window(logic [63:0] history, longint accepted);
    // east ready at every edge from four before acceptance to the second after it
    longint newest = cycle - (accepted + PASSTHROUGH_LATENCY);
    longint oldest = cycle - (accepted - 4);
    if (newest < 0 || oldest > 63)
      return 1'b0;
    for (longint i = newest; i <= oldest; i++)
      if (!history[i])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic measure_passthrough(string stream, forward_t beat, logic [63:0] history,
                                     longint previous_departure);
    longint latency = cycle - beat.accepted;
    if (ready_window(history, beat.accepted) && previous_departure <= beat.accepted + 1) begin
      if (latency != PASSTHROUGH_LATENCY)
        fail($sformatf("%s pass-through latency %0d for the beat accepted at cycle %0d", stream,
                       latency, beat.accepted));
      if (latency > passthrough_max)
        passthrough_max = latency;
    end
  endtask

  task automatic compare_forward(string stream, ref forward_t queue [$], input logic [127:0] data,
                                 input logic [7:0] user, input logic last, output forward_t beat);
    if (queue.size() == 0) begin
      fail($sformatf("%s beat %h/%h/%b that was never accepted at the west", stream, data, user, last));
      beat.span = -1;
      beat.accepted = cycle;
      beat.inserted = 1'b0;
      return;
    end
    beat = queue.pop_front();
    if (beat.inserted) begin
      if (data !== '0 || user[7:2] !== 6'b000111 || last !== 1'b1)
        fail($sformatf("%s beat %h/%h/%b where an abort must close the packet cut at cycle %0d", stream, data,
                       user, last, beat.accepted));
    end else if (beat.data !== data || beat.user !== user || beat.last !== last)
      fail($sformatf("%s forwarded beat %h/%h/%b, expected %h/%h/%b (accepted at cycle %0d)", stream,
                     data, user, last, beat.data, beat.user, beat.last, beat.accepted));
  endtask

  task automatic judge_due_cycles();
    // a header is unobstructed when its reserved cycle and the three before it saw the east side
    // ready and no upstream packet between west acceptance and east departure
    foreach (pending[i]) begin
      if (!pending[i].judged && pending[i].admitted + RESULT_LATENCY == cycle) begin
        logic obstructed = (res_ready_history[3:0] != 4'hf);
        foreach (spans[k])
          if (spans[k].first_west <= cycle && (spans[k].open || spans[k].last_east >= cycle - 3))
            obstructed = 1'b1;
        pending[i].judged = 1'b1;
        pending[i].obstructed = obstructed;
      end
    end
  endtask

  task automatic check_header();
    admission_t admission;
    longint due;
    longint latency;
    if (pending.size() == 0) begin
      fail("result header with no admitted job");
      return;
    end
    admission = pending.pop_front();
    due = admission.admitted + RESULT_LATENCY;
    latency = cycle - admission.admitted;
    if (verbose)
      $display("cycle %0d: result header, latency %0d, %s", cycle, latency,
               admission.obstructed ? "obstructed" : "unobstructed");
    if (latency < RESULT_LATENCY) begin
      fail($sformatf("result header after %0d cycles, before its reserved cycle %0d", latency, due));
    end else if (!admission.obstructed) begin
      if (latency != RESULT_LATENCY)
        fail($sformatf("result header after %0d cycles with the east side free (job accepted at cycle %0d)",
                       latency, admission.admitted));
      if (latency > latency_max)
        latency_max = latency;
      if (latency < latency_min)
        latency_min = latency;
    end
    foreach (spans[k])
      if (spans[k].first_west > due && spans[k].first_east < cycle)
        fail($sformatf("upstream packet accepted at cycle %0d went ahead of the result due at cycle %0d",
                       spans[k].first_west, due));
  endtask

  task automatic compare_local(string kind, ref logic [75:0] memory [0:EXPECT_DEPTH-1], ref int pointer,
                               input int beats, input logic [63:0] data, input logic [7:0] user,
                               input logic last);
    if (pointer >= beats) begin
      fail($sformatf("%s beat %h/%h/%b beyond the expected ones", kind, data, user, last));
      return;
    end
    if (memory[pointer][72:0] !== {last, user, data})
      fail($sformatf("%s beat %0d is %h/%h/%b, expected %h/%h/%b", kind, pointer, data, user, last,
                     memory[pointer][63:0], memory[pointer][71:64], memory[pointer][72]));
    pointer++;
  endtask

  // MONITORS AT THE RISING EDGE
  event edge_done;  // the program steps after the monitors of each edge

  always @(posedge clk) begin
    forward_t beat;
    longint interval;
    cycle++;
    reset_history = {reset_history[1:0], !rst_n};
    job_ready_history = {job_ready_history[62:0], e_job_tready};
    res_ready_history = {res_ready_history[62:0], e_res_tready};
    if (!e_res_tready)
      res_ready_low_at = cycle;
    job_taken = w_job_tvalid && w_job_tready;
    res_taken = w_res_tvalid && w_res_tready;

    // outputs quiet in reset and in the cycle after
    if (reset_history[1] || reset_history[2]) begin
      assert (!w_job_tready && !w_res_tready && !e_job_tvalid && !e_res_tvalid)
        else fail($sformatf("ready or valid high in reset or in the cycle after (%b%b%b%b)", w_job_tready,
                            w_res_tready, e_job_tvalid, e_res_tvalid));
    end

    if (reset_seen)
      assert (!$isunknown({w_job_tready, w_res_tready, e_job_tvalid, e_res_tvalid}))
        else fail("ready or valid unknown after reset");

    // valid held and data stable until the transfer
    if (reset_seen && !reset_history[1]) begin
      if (job_held_valid)
        assert (e_job_tvalid && e_job_tdata === job_held_data && {e_job_tlast, e_job_tuser} === job_held_user)
          else fail("e_job beat changed or withdrawn before its transfer");
      if (res_held_valid)
        assert (e_res_tvalid && e_res_tdata === res_held_data && {e_res_tlast, e_res_tuser} === res_held_user)
          else fail("e_res beat changed or withdrawn before its transfer");
    end
    job_held_valid = e_job_tvalid && !e_job_tready && rst_n;
    job_held_data = e_job_tdata;
    job_held_user = {e_job_tlast, e_job_tuser};
    res_held_valid = e_res_tvalid && !e_res_tready && rst_n;
    res_held_data = e_res_tdata;
    res_held_user = {e_res_tlast, e_res_tuser};

    // a forwarded beat is offered two cycles after acceptance whether e_job_tready is high or not,
    // because a valid never waits for its ready
    if (reset_seen && reset_history == 3'b000 && !job_abort_due && job_forward.size() > 0
        && !job_forward[0].inserted && cycle >= job_forward[0].accepted + PASSTHROUGH_LATENCY
        && job_any_departure <= job_forward[0].accepted + 1 && !e_job_tvalid)
      fail($sformatf("e_job_tvalid low %0d cycles after the acceptance of a forwarded beat at cycle %0d",
                     cycle - job_forward[0].accepted, job_forward[0].accepted));

    // east job stream
    if (reset_seen && e_job_tvalid && e_job_tready) begin
      job_any_departure = cycle;
      check_framing("e_job", job_open, job_open_user, e_job_tuser, e_job_tlast);
      if (job_abort_due) begin
        assert (e_job_tuser[4:2] == 3'b111 && e_job_tuser[7:5] == 3'b000 && e_job_tlast && e_job_tdata == '0)
          else fail($sformatf("first e_job beat after reset is %h/%h/%b, not an abort", e_job_tdata,
                              e_job_tuser, e_job_tlast));
        job_abort_due = 1'b0;
      end else begin
        compare_forward("e_job", job_forward, e_job_tdata, e_job_tuser, e_job_tlast, beat);
        if (!beat.inserted)
          measure_passthrough("e_job", beat, job_ready_history, job_last_departure);
        job_last_departure = cycle;
      end
    end

    // east result stream
    if (reset_seen && e_res_tvalid && e_res_tready) begin
      check_framing("e_res", res_open, res_open_user, e_res_tuser, e_res_tlast);
      if (res_abort_due) begin
        assert (e_res_tuser[4:2] == 3'b111 && e_res_tuser[7:5] == 3'b000 && e_res_tlast && e_res_tdata == '0)
          else fail($sformatf("first e_res beat after reset is %h/%h/%b, not an abort", e_res_tdata,
                              e_res_tuser, e_res_tlast));
        res_abort_due = 1'b0;
      end else begin
        if (e_res_tuser[4]) begin
          if (e_res_tuser[3:2] == 2'd3 || e_res_tuser[1:0] != inst_id)
            res_open_class = 1;
          else if (e_res_tuser[3:2] == 2'd0)
            res_open_class = 2;
          else if (e_res_tuser[3:2] == 2'd1)
            res_open_class = 3;
          else
            res_open_class = 4;
        end
        case (res_open_class)
          1: begin
            compare_forward("e_res", res_forward, {64'd0, e_res_tdata}, e_res_tuser, e_res_tlast, beat);
            if (!beat.inserted)
              measure_passthrough("e_res", beat, res_ready_history, res_last_departure);
            res_last_departure = cycle;
            if (beat.span >= 0) begin
              if (spans[beat.span].first_east == NEVER) begin
                spans[beat.span].first_east = cycle;
                for (int k = 0; k < beat.span; k++)
                  spans[k].open = 1'b0;
              end
              spans[beat.span].last_east = cycle;
              if (e_res_tlast)
                spans[beat.span].open = 1'b0;
            end
          end
          2: begin
            if (e_res_tuser[4])
              check_header();
            compare_local("result", result_memory, result_pointer, result_beats, e_res_tdata, e_res_tuser,
                          e_res_tlast);
            if (e_res_tlast)
              results_seen++;
          end
          3: begin
            compare_local("response", response_memory, response_pointer, response_beats, e_res_tdata,
                          e_res_tuser, e_res_tlast);
            if (e_res_tlast)
              responses_seen++;
          end
          default:
            fail($sformatf("e_res packet of the reserved kind (tuser %h)", e_res_tuser));
        endcase
      end
    end

    judge_due_cycles();

    // west acceptance; a beat taken at an edge that samples reset is lost with the rest in flight
    if (!rst_n) begin
      if (!reset_history[1])
        $display("reset at cycle %0d", cycle);
      reset_seen = 1'b1;
      job_forward.delete();
      res_forward.delete();
      pending.delete();
      foreach (spans[k])
        if (spans[k].open) begin
          spans[k].open = 1'b0;
          spans[k].last_east = cycle;
          if (spans[k].first_east == NEVER)
            spans[k].first_east = cycle;
        end
      job_drop = 1'b1;
      res_drop = 1'b1;
      job_west_open = 1'b0;
      res_west_open = 1'b0;
      job_abort_due = 1'b1;
      res_abort_due = 1'b1;
      job_open = 1'b0;
      res_open = 1'b0;
      last_admission = -1;
      job_last_departure = -1;
      res_last_departure = -1;
    end else begin
      if (job_taken) begin
        if (job_drop && w_job_tuser[4])
          job_drop = 1'b0;
        if (!job_drop) begin
          if (w_job_tuser[4] && w_job_tuser[3:2] != 2'd3 && job_west_open)
            job_forward.push_back('{cycle, '0, '0, 1'b1, -1, 1'b1});
          if (w_job_tuser[4] || w_job_tuser[3:2] == 2'd3)
            job_west_open = 1'b0;
          if (w_job_tuser[3:2] == 2'd3 || w_job_tuser[1:0] != inst_id) begin
            job_forward.push_back('{cycle, w_job_tdata, w_job_tuser, w_job_tlast, -1, 1'b0});
            job_west_open = w_job_tuser[3:2] != 2'd3 && !w_job_tlast;
          end else if (job_current.line[144 + FLAG_ADMIT]) begin
            if (last_admission >= 0) begin
              interval = cycle - last_admission;
              if (interval < JOB_INTERVAL)
                fail($sformatf("job admitted %0d cycles after the previous one", interval));
              // the interval counts only where the last beat waited and results could leave
              if (job_offered_at < last_admission + JOB_INTERVAL && res_ready_low_at < last_admission) begin
                if (interval > INTERVAL_LIMIT)
                  fail($sformatf("job interval %0d cycles with the last beat waiting", interval));
                if (interval > interval_max)
                  interval_max = interval;
              end
            end
            if (verbose)
              $display("cycle %0d: admission %0d, last beat offered at cycle %0d", cycle, admissions.size(),
                       job_offered_at);
            last_admission = cycle;
            admissions.push_back(cycle);
            pending.push_back('{cycle, 1'b0, 1'b0});
          end
        end
      end

      if (res_taken) begin
        if (res_drop && w_res_tuser[4])
          res_drop = 1'b0;
        if (!res_drop) begin
          if (w_res_tuser[4]) begin
            if (w_res_tuser[3:2] != 2'd3 && res_west_open)
              res_forward.push_back('{cycle, '0, '0, 1'b1, spans.size() - 1, 1'b1});
            spans.push_back('{cycle, NEVER, NEVER, 1'b1});
          end
          res_forward.push_back('{cycle, {64'd0, w_res_tdata}, w_res_tuser, w_res_tlast, spans.size() - 1, 1'b0});
          res_west_open = w_res_tuser[3:2] != 2'd3 && !w_res_tlast;
        end
      end
    end

    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not end");
      $display("BENCH FAIL");
      $finish;
    end
    ->edge_done;
  end

  // PROGRAM
  function automatic logic outputs_done(int results, int responses);
    return results_seen >= results && responses_seen >= responses && job_forward.size() == 0
           && res_forward.size() == 0 && !job_abort_due && !res_abort_due && job_queue.size() == 0
           && res_queue.size() == 0 && !w_job_tvalid && !w_res_tvalid;
  endfunction

  task automatic drain(int results, int responses);
    longint start = cycle;
    while (!outputs_done(results, responses)) begin
      @(edge_done);
      if (cycle - start > DRAIN_TIMEOUT) begin
        fail($sformatf("outputs missing after %0d cycles: results %0d of %0d, responses %0d of %0d, forwarded job beats %0d, result beats %0d, aborts due %b%b",
                       DRAIN_TIMEOUT, results_seen, results, responses_seen, responses, job_forward.size(),
                       res_forward.size(), job_abort_due, res_abort_due));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic wait_due(longint index, longint offset, logic stream);
    while (admissions.size() <= index)
      @(edge_done);
    while (cycle < admissions[index] + RESULT_LATENCY + offset - 1
           || (stream ? res_queue.size() > 0 || w_res_tvalid : job_queue.size() > 0 || w_job_tvalid))
      @(edge_done);
  endtask

  task automatic set_east(logic [7:0] streams, int mode, longint stall);
    if (stall == 0)
      stall = STALL_CYCLES;
    if (streams[0]) begin
      job_east_mode = mode;
      job_stall_end = cycle + stall;
    end
    if (streams[1]) begin
      res_east_mode = mode;
      res_stall_end = cycle + stall;
    end
  endtask

  task automatic print_figures();
    if (interval_max >= 0)
      $display("FIGURE job_interval_cycles %0d", interval_max);
    if (latency_max >= 0) begin
      $display("FIGURE result_latency_cycles %0d", latency_max);
      $display("FIGURE result_latency_spread_cycles %0d", latency_max - latency_min);
    end
    if (passthrough_max >= 0)
      $display("FIGURE passthrough_latency_cycles %0d", passthrough_max);
    else
      fail("no forwarded beat was measured with the east side ready");
  endtask

  initial begin
    string folder;
    logic [159:0] line;
    logic [7:0] op;
    logic [7:0] flags;
    int pointer;
    int resets_before;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random_state = seed * 32'h9e3779b9 + 32'h6a09e667;
    if (random_state == 0)
      random_state = 1;

    pointer = 0;
    for (int i = 0; i < PROGRAM_DEPTH; i++)
      program_memory[i] = '0;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      result_memory[i] = {3'd7, 73'd0};
      response_memory[i] = {3'd7, 73'd0};
    end
    folder = {"tests/cases/", test_name, "/"};
    $readmemh({folder, "program.hex"}, program_memory);
    $readmemh({folder, "results.hex"}, result_memory);
    $readmemh({folder, "responses.hex"}, response_memory);
    result_beats = count_beats(result_memory, result_packets);
    response_beats = count_beats(response_memory, response_packets);
    if (program_memory[0][159:152] != OP_SETUP) begin
      $display("ERROR %sprogram.hex does not start with a setup line", folder);
      $display("BENCH FAIL");
      $finish;
    end
    $display("run %s seed %0d: %0d result packets, %0d responses expected", test_name, seed, result_packets,
             response_packets);

    while (1) begin
      line = program_memory[pointer];
      pointer++;
      op = line[159:152];
      flags = line[151:144];
      case (op)
        OP_END:
          break;
        OP_SETUP:
          inst_id = line[1:0];
        OP_JOB: begin
          job_queue.push_back('{line, job_pushed});
          job_pushed++;
        end
        OP_RES: begin
          res_queue.push_back('{line, res_pushed});
          res_pushed++;
        end
        OP_DRAIN:
          drain(int'(line[31:0]), int'(line[63:32]));
        OP_WAIT_DUE:
          wait_due(longint'(line[31:0]), longint'(signed'(line[63:32])), flags[FLAG_STREAM]);
        OP_RESET: begin
          // the target is the beat pushed last on the chosen stream
          resets_before = resets_done;
          reset_stream = flags[FLAG_STREAM];
          reset_target = (flags[FLAG_STREAM] ? res_pushed : job_pushed) - 1;
          reset_armed = 1'b1;
          while (resets_done == resets_before)
            @(edge_done);
        end
        OP_EAST:
          set_east(line[7:0], int'(line[15:8]), longint'(line[47:16]));
        OP_TRAFFIC: begin
          if (line[0])
            job_traffic = int'(line[15:8]);
          if (line[1])
            res_traffic = int'(line[15:8]);
        end
        default: begin
          fail($sformatf("unknown operation %h at program line %0d", op, pointer - 1));
          break;
        end
      endcase
    end

    drain(result_packets, response_packets);
    repeat (SETTLE_CYCLES) @(edge_done);
    if (pending.size() != 0)
      fail($sformatf("%0d admitted jobs without a result", pending.size()));
    if (results_seen != result_packets || responses_seen != response_packets)
      fail($sformatf("%0d results and %0d responses, expected %0d and %0d", results_seen, responses_seen,
                     result_packets, response_packets));
    print_figures();
    $display("%0d cycles, %0d resets, %0d admissions", cycle, resets_done, admissions.size());
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
