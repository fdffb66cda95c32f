// Port-level bench of the ingress and egress with stand-ins for the compute units.
module io_tb;
  import aoa_pkg::*;

  localparam logic [1:0] INST = 2'd1;
  localparam int PASS_LATENCY = 2;

  // CLOCK AND CYCLE COUNT
  logic clk = 1'b0;
  always #0.5 clk = !clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // PINS
  logic         rst_n;
  logic [127:0] w_job_tdata;
  logic [7:0]   w_job_tuser;
  logic         w_job_tlast;
  logic         w_job_tvalid;
  logic         w_job_tready;
  logic [127:0] e_job_tdata;
  logic [7:0]   e_job_tuser;
  logic         e_job_tlast;
  logic         e_job_tvalid;
  logic         e_job_tready;
  logic [63:0]  w_res_tdata;
  logic [7:0]   w_res_tuser;
  logic         w_res_tlast;
  logic         w_res_tvalid;
  logic         w_res_tready;
  logic [63:0]  e_res_tdata;
  logic [7:0]   e_res_tuser;
  logic         e_res_tlast;
  logic         e_res_tvalid;
  logic         e_res_tready;

  // INTERNAL WIRES
  logic         rst;
  logic         job_start;
  logic         job_slot;
  logic         raw_rd;
  logic [7:0]   raw_rd_addr;
  logic [127:0] raw_rd_data;
  logic         mat_wr;
  logic         mat_rd;
  logic [8:0]   mat_addr;
  logic [63:0]  mat_wdata;
  logic         interp_busy;
  logic         mat_rd_done;
  logic [63:0]  mat_rd_data;
  logic         admit;
  logic [2:0]   admit_npaths;
  logic [3:0]   res_credit;
  logic         resp_room;
  logic         resp_push;
  logic [15:0]  resp_addr;
  logic [63:0]  resp_data;
  logic [15:0]  hdr_job_id;
  logic [63:0]  hdr_ts;
  logic [2:0]   hdr_npaths;
  logic         hdr_pop;
  logic [31:0]  results_sent;
  logic         path_valid;
  logic [63:0]  path_data;

  // DEVICES UNDER TEST
  aoa_reset_reg u_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .rst       (rst)
  );

  aoa_ingress #(
    .ROT_LANES (2)
  ) u_ingress (
    .clk          (clk),
    .rst          (rst),
    .rst_n_pin    (rst_n),
    .inst_id      (INST),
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
    .job_start    (job_start),
    .job_slot     (job_slot),
    .raw_rd       (raw_rd),
    .raw_rd_addr  (raw_rd_addr),
    .raw_rd_data  (raw_rd_data),
    .mat_wr       (mat_wr),
    .mat_rd       (mat_rd),
    .mat_addr     (mat_addr),
    .mat_wdata    (mat_wdata),
    .interp_busy  (interp_busy),
    .mat_rd_done  (mat_rd_done),
    .mat_rd_data  (mat_rd_data),
    .admit        (admit),
    .admit_npaths (admit_npaths),
    .res_credit   (res_credit),
    .resp_room    (resp_room),
    .resp_push    (resp_push),
    .resp_addr    (resp_addr),
    .resp_data    (resp_data),
    .hdr_job_id   (hdr_job_id),
    .hdr_ts       (hdr_ts),
    .hdr_npaths   (hdr_npaths),
    .hdr_pop      (hdr_pop),
    .results_sent (results_sent)
  );

  aoa_egress u_egress (
    .clk          (clk),
    .rst          (rst),
    .rst_n_pin    (rst_n),
    .inst_id      (INST),
    .w_res_tdata  (w_res_tdata),
    .w_res_tuser  (w_res_tuser),
    .w_res_tlast  (w_res_tlast),
    .w_res_tvalid (w_res_tvalid),
    .w_res_tready (w_res_tready),
    .e_res_tdata  (e_res_tdata),
    .e_res_tuser  (e_res_tuser),
    .e_res_tlast  (e_res_tlast),
    .e_res_tvalid (e_res_tvalid),
    .e_res_tready (e_res_tready),
    .admit        (admit),
    .admit_npaths (admit_npaths),
    .res_credit   (res_credit),
    .resp_room    (resp_room),
    .resp_push    (resp_push),
    .resp_addr    (resp_addr),
    .resp_data    (resp_data),
    .hdr_job_id   (hdr_job_id),
    .hdr_ts       (hdr_ts),
    .hdr_npaths   (hdr_npaths),
    .hdr_pop      (hdr_pop),
    .results_sent (results_sent),
    .path_valid   (path_valid),
    .path_data    (path_data)
  );

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // STAND-IN INTERPOLATION
  // Busy for interp_cycles after each start, reading one raw beat every four cycles and checking
  // it against the job that was admitted. Matrix reads answer after a few cycles.
  int           interp_cycles = 8785;
  int           interp_left;
  int           interp_job;              // admission number of the job in interpolation
  logic         interp_slot;
  int           interp_phase;
  logic         raw_check;
  logic [7:0]   raw_check_addr;
  int           raw_reads = 0;
  logic [63:0]  matrix [512];
  int           mat_rd_wait;
  logic [8:0]   mat_rd_addr_q;

  logic [127:0] admitted_data [int];       // beats of admitted jobs, by admission number and beat
  int           admissions = 0;            // admissions made by the reference model
  int           admit_count = 0;           // admission pulses seen, kept through reset

  always @(posedge clk) begin
    if (rst) begin
      interp_busy  <= 1'b0;
      interp_left  <= 0;
      raw_rd       <= 1'b0;
      raw_check    <= 1'b0;
      mat_rd_done  <= 1'b0;
      mat_rd_wait  <= 0;
    end else begin
      raw_check      <= raw_rd;
      raw_check_addr <= raw_rd_addr;
      if (raw_check) begin
        raw_reads++;
        if (raw_rd_data !== admitted_data[interp_job * 128 + int'(raw_check_addr[6:0])]) begin
          fail($sformatf("raw buffer beat %0d of admitted job %0d reads %h", raw_check_addr[6:0],
                         interp_job, raw_rd_data));
        end
      end
      raw_rd <= 1'b0;
      if (job_start) begin
        if (interp_busy) fail("job start during interpolation");
        interp_busy  <= 1'b1;
        interp_left  <= interp_cycles;
        interp_slot  <= job_slot;
        interp_job   <= admit_count;
        interp_phase <= 0;
      end else if (interp_busy) begin
        interp_left  <= interp_left - 1;
        interp_phase <= interp_phase + 1;
        if (interp_phase % 4 == 0) begin
          raw_rd      <= 1'b1;
          raw_rd_addr <= {interp_slot, 7'((interp_phase / 4) % 128)};
        end
        if (interp_left == 1) interp_busy <= 1'b0;
      end
      if (mat_wr) begin
        if (interp_busy) fail("matrix write while interpolation is busy");
        matrix[mat_addr] <= mat_wdata;
      end
      mat_rd_done <= 1'b0;
      if (mat_rd) begin
        mat_rd_wait   <= 3 + $urandom_range(0, 4);
        mat_rd_addr_q <= mat_addr;
      end else if (mat_rd_wait > 1) begin
        mat_rd_wait <= mat_rd_wait - 1;
      end else if (mat_rd_wait == 1) begin
        mat_rd_wait <= 0;
        mat_rd_done <= 1'b1;
        mat_rd_data <= matrix[mat_rd_addr_q];
      end
    end
  end

  // STAND-IN SEQUENCER
  // Four path beats per admitted job, seq_delay cycles after admission.
  int seq_delay = 26000;
  int seq_due [$];
  int seq_job [$];
  int seq_beat = 0;

  function automatic logic [63:0] path_word(int job, int path);
    return {8'hA5, 8'(job), 8'(path), 8'h00, 32'(job * 7919 + path * 104729)};
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      path_valid     <= 1'b0;
      seq_due.delete();
      seq_job.delete();
      seq_beat       <= 0;
    end else begin
      path_valid <= 1'b0;
      if (admit) begin
        seq_due.push_back(cycle + seq_delay);
        seq_job.push_back(admit_count);
        admit_count <= admit_count + 1;
      end
      if (seq_due.size() > 0 && cycle >= seq_due[0]) begin
        path_valid <= 1'b1;
        path_data  <= path_word(seq_job[0], seq_beat);
        if (seq_beat == 3) begin
          seq_beat <= 0;
          void'(seq_due.pop_front());
          void'(seq_job.pop_front());
        end else begin
          seq_beat <= seq_beat + 1;
        end
      end
    end
  end

  // BEATS AND PACKETS
  typedef struct {
    logic [127:0] data;
    logic [7:0]   user;
    logic         last;
    int           gap;     // idle cycles before the beat is offered
  } job_beat_t;

  typedef struct {
    logic [63:0] data;
    logic [7:0]  user;
    logic        last;
    int          gap;
  } res_beat_t;

  job_beat_t job_queue [$];
  res_beat_t res_queue [$];
  int        gap_max = 0;

  function automatic logic [7:0] user_bits(logic [1:0] instance_field, logic [1:0] kind,
                                           logic first);
    return {3'b000, first, kind, instance_field};
  endfunction

  function automatic int random_gap();
    if (gap_max == 0) return 0;
    return ($urandom_range(0, 3) == 0) ? $urandom_range(1, gap_max) : 0;
  endfunction

  function automatic void send_job_beat(logic [127:0] data, logic [7:0] user, logic last,
                                        int gap = -1);
    job_beat_t beat;
    beat.data = data;
    beat.user = user;
    beat.last = last;
    beat.gap  = (gap < 0) ? random_gap() : gap;
    job_queue.push_back(beat);
  endfunction

  function automatic void send_res_beat(logic [63:0] data, logic [7:0] user, logic last,
                                        int gap = -1);
    res_beat_t beat;
    beat.data = data;
    beat.user = user;
    beat.last = last;
    beat.gap  = (gap < 0) ? random_gap() : gap;
    res_queue.push_back(beat);
  endfunction

  int next_job_id = 16'h100;
  logic [127:0] job_data [int];           // beats of every job sent, by job ID and beat

  // Local or foreign job; data_beats other than 128 and bad path counts make malformed packets.
  function automatic int send_job(logic [1:0] dest, int npaths, int data_beats = 128,
                                  int first_gap = -1);
    int          id = next_job_id++;
    logic [63:0] ts = {$urandom, $urandom};
    send_job_beat({45'd0, 3'(npaths), ts, 16'(id)}, user_bits(dest, JOB_KIND_JOB, 1'b1),
                  data_beats == 0, first_gap);
    for (int b = 0; b < data_beats; b++) begin
      logic [127:0] data = {16'(id), 16'(b), $urandom, $urandom, $urandom};
      if (b < 128) job_data[id * 128 + b] = data;
      send_job_beat(data, user_bits(dest, JOB_KIND_JOB, 1'b0), b == data_beats - 1);
    end
    return id;
  endfunction

  function automatic void send_foreign(int beats, int first_gap = -1);
    logic [1:0] dest = 2'($urandom_range(0, 2));
    logic [1:0] kind = 2'($urandom_range(0, 2));
    if (dest == INST) dest = 2'd3;
    for (int b = 0; b < beats; b++) begin
      send_job_beat({$urandom, $urandom, $urandom, $urandom},
                    user_bits(dest, kind, b == 0), b == beats - 1,
                    b == 0 ? first_gap : -1);
    end
  endfunction

  function automatic void send_cfg_write(logic [15:0] addr, logic [63:0] data, int gap = -1);
    send_job_beat({data, 48'd0, addr}, user_bits(INST, JOB_KIND_CFG_WR, 1'b1), 1'b1, gap);
  endfunction

  function automatic void send_cfg_read(logic [15:0] addr, int gap = -1);
    send_job_beat({112'd0, addr}, user_bits(INST, JOB_KIND_CFG_RD, 1'b1), 1'b1, gap);
  endfunction

  function automatic void send_job_abort(int gap = -1);
    send_job_beat(128'd0, user_bits(2'($urandom_range(0, 3)), KIND_ABORT, 1'b1), 1'b1, gap);
  endfunction

  function automatic void send_upstream(logic [1:0] source, int beats, int first_gap = -1);
    logic [1:0] kind = 2'($urandom_range(0, 1));
    for (int b = 0; b < beats; b++) begin
      send_res_beat({$urandom, $urandom}, user_bits(source, kind, b == 0),
                    b == beats - 1, b == 0 ? first_gap : -1);
    end
  endfunction

  // WEST DRIVERS
  int job_wait = 0;
  int res_wait = 0;

  always @(posedge clk) begin
    if (!w_job_tvalid || w_job_tready) begin
      w_job_tvalid <= 1'b0;
      if (job_wait > 0) begin
        job_wait <= job_wait - 1;
      end else if (job_queue.size() > 0) begin
        if (job_queue[0].gap > 0) begin
          job_wait <= job_queue[0].gap - 1;
          job_queue[0].gap = 0;
        end else begin
          job_beat_t beat;
          beat = job_queue.pop_front();
          w_job_tvalid <= 1'b1;
          w_job_tdata  <= beat.data;
          w_job_tuser  <= beat.user;
          w_job_tlast  <= beat.last;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!w_res_tvalid || w_res_tready) begin
      w_res_tvalid <= 1'b0;
      if (res_wait > 0) begin
        res_wait <= res_wait - 1;
      end else if (res_queue.size() > 0) begin
        if (res_queue[0].gap > 0) begin
          res_wait <= res_queue[0].gap - 1;
          res_queue[0].gap = 0;
        end else begin
          res_beat_t beat;
          beat = res_queue.pop_front();
          w_res_tvalid <= 1'b1;
          w_res_tdata  <= beat.data;
          w_res_tuser  <= beat.user;
          w_res_tlast  <= beat.last;
        end
      end
    end
  end

  // EAST READY PATTERNS
  int  east_job_percent = 100;
  int  east_res_percent = 100;
  logic east_res_stop = 1'b0;
  localparam int HISTORY = 1 << 20;
  bit  job_ready_history [HISTORY];   // e_*_tready at each edge, by cycle
  bit  res_ready_history [HISTORY];

  always @(posedge clk) begin
    e_job_tready <= $urandom_range(0, 99) < east_job_percent;
    e_res_tready <= !east_res_stop && $urandom_range(0, 99) < east_res_percent;
    job_ready_history[cycle % HISTORY] = e_job_tready;
    res_ready_history[cycle % HISTORY] = e_res_tready;
  end

  function automatic bit east_ready_around(bit job_stream, int accepted);
    if (cycle - accepted >= HISTORY) fail("beat older than the ready history");
    for (int c = accepted; c <= accepted + PASS_LATENCY; c++) begin
      if (job_stream ? !job_ready_history[c % HISTORY] : !res_ready_history[c % HISTORY]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // REFERENCE MODEL
  // Follows the framing rules at the west pins in the order of acceptance and lists what the east
  // pins must carry.
  typedef struct {
    logic [127:0] data;
    logic [7:0]   user;
    logic         last;
    int           accepted;   // cycle of the west edge, or -1 for a beat made by the macro
  } job_expect_t;

  typedef struct {
    logic [63:0] data;
    logic [7:0]  user;
    logic        last;
    int          accepted;
  } res_expect_t;

  typedef struct {
    int          id;
    logic [63:0] ts;
    int          npaths;
    int          admission;
    int          last_accepted;
  } result_expect_t;

  typedef struct {
    logic [15:0] addr;
    logic [63:0] data;
    bit          results_sent_read;
  } response_expect_t;

  job_expect_t      job_expect [$];
  res_expect_t      res_expect [$];
  result_expect_t   result_expect [$];
  response_expect_t response_expect [$];

  bit          m_open;
  bit          m_local;
  logic [1:0]  m_kind;
  int          m_count;
  bit          m_bad;
  int          m_id;
  logic [63:0] m_ts;
  int          m_npaths;
  bit          r_open;
  int          jobs_accepted = 0;
  int          jobs_dropped = 0;
  logic [63:0] scratch = 64'd0;
  logic [63:0] matrix_model [512];
  int          last_admission = -1;
  int          admission_gaps [$];
  int          job_beats_dropped = 0;

  function automatic void expect_job(logic [127:0] data, logic [7:0] user, logic last,
                                     int accepted);
    job_expect_t e;
    e.data = data;
    e.user = user;
    e.last = last;
    e.accepted = accepted;
    job_expect.push_back(e);
  endfunction

  function automatic void expect_res(logic [63:0] data, logic [7:0] user, logic last,
                                     int accepted);
    res_expect_t e;
    e.data = data;
    e.user = user;
    e.last = last;
    e.accepted = accepted;
    res_expect.push_back(e);
  endfunction

  function automatic logic [63:0] register_model(logic [15:0] addr);
    case (addr)
      CFG_ID:            return {50'd0, INST, 4'd2, 8'd1};
      CFG_JOBS_ACCEPTED: return 64'(jobs_accepted);
      CFG_JOBS_DROPPED:  return 64'(jobs_dropped);
      CFG_SCRATCH:       return scratch;
      default:           return (addr < 16'h200) ? matrix_model[addr[8:0]] : 64'd0;
    endcase
  endfunction

  function automatic void model_reset();
    m_open = 0;
    r_open = 0;
    jobs_accepted = 0;
    jobs_dropped = 0;
    scratch = 0;
    last_admission = -1;
    job_expect.delete();
    res_expect.delete();
    result_expect.delete();
    response_expect.delete();
    expect_job(128'd0, user_bits(INST, KIND_ABORT, 1'b1), 1'b1, -1);
    expect_res(64'd0, user_bits(INST, KIND_ABORT, 1'b1), 1'b1, -1);
  endfunction

  function automatic void model_job_beat(logic [127:0] data, logic [7:0] user, logic last);
    bit         first = user[USER_FIRST_BIT];
    logic [1:0] kind = user[USER_KIND_LSB +: 2];
    logic [1:0] dest = user[USER_INST_LSB +: 2];
    bit         local_job = m_open && m_local && m_kind == JOB_KIND_JOB;
    bit         inserted = m_open && !m_local;

    if (kind == KIND_ABORT) begin
      expect_job(data, user, last, cycle);
      if (local_job) jobs_dropped++;
      m_open = 0;
    end else if (first) begin
      if (local_job) jobs_dropped++;
      if (inserted) expect_job(128'd0, user_bits(INST, KIND_ABORT, 1'b1), 1'b1, -1);
      m_open  = !last;
      m_local = dest == INST;
      m_kind  = kind;
      m_count = 1;
      if (!m_local) begin
        expect_job(data, user, last, inserted ? -2 : cycle);
      end else if (kind == JOB_KIND_JOB) begin
        m_id     = int'(data[15:0]);
        m_ts     = data[79:16];
        m_npaths = int'(data[82:80]);
        m_bad    = m_npaths < 1 || m_npaths > 4;
        if (last) jobs_dropped++;
      end else if (kind == JOB_KIND_CFG_WR && last) begin
        if (data[15:0] < 16'h200) matrix_model[data[8:0]] = data[127:64];
        if (data[15:0] == CFG_SCRATCH) scratch = data[127:64];
      end else if (kind == JOB_KIND_CFG_RD && last) begin
        response_expect_t e;
        e.addr = data[15:0];
        e.data = register_model(data[15:0]);
        e.results_sent_read = data[15:0] == CFG_RESULTS_SENT;
        response_expect.push_back(e);
      end
    end else if (m_open) begin
      if (!m_local) begin
        expect_job(data, user, last, cycle);
      end else if (m_kind == JOB_KIND_JOB) begin
        if (m_count < 128) begin
          if (last) jobs_dropped++;
        end else if (m_count == 128) begin
          if (last && !m_bad) begin
            result_expect_t r;
            r.id = m_id;
            r.ts = m_ts;
            r.npaths = m_npaths;
            r.admission = admissions;
            r.last_accepted = cycle;
            result_expect.push_back(r);
            for (int b = 0; b < 128; b++) begin
              admitted_data[admissions * 128 + b] = job_data[m_id * 128 + b];
            end
            admissions++;
            jobs_accepted++;
            if (last_admission >= 0) admission_gaps.push_back(cycle - last_admission);
            last_admission = cycle;
          end else if (last) begin
            jobs_dropped++;
          end else begin
            m_bad = 1;
          end
        end else if (last) begin
          jobs_dropped++;
        end
        m_count++;
      end
      m_open = !last;
    end else begin
      job_beats_dropped++;
    end
  endfunction

  function automatic void model_res_beat(logic [63:0] data, logic [7:0] user, logic last);
    bit first = user[USER_FIRST_BIT];
    if (user[USER_KIND_LSB +: 2] == KIND_ABORT) begin
      expect_res(data, user, last, cycle);
      r_open = 0;
    end else if (first) begin
      if (r_open) expect_res(64'd0, user_bits(INST, KIND_ABORT, 1'b1), 1'b1, -1);
      expect_res(data, user, last, r_open ? -2 : cycle);
      r_open = !last;
    end else if (r_open) begin
      expect_res(data, user, last, cycle);
      r_open = !last;
    end
  endfunction

  // WEST MONITORS
  bit rst_n_seen = 1'b1;     // rst_n at the previous edge

  always @(posedge clk) begin
    rst_n_seen <= rst_n;
    if (!rst_n) begin
      if (rst_n_seen) model_reset();
    end else begin
      if (w_job_tvalid && w_job_tready) model_job_beat(w_job_tdata, w_job_tuser, w_job_tlast);
      if (w_res_tvalid && w_res_tready) model_res_beat(w_res_tdata, w_res_tuser, w_res_tlast);
    end
  end

  // EAST MONITORS
  int  job_latency_max = 0;
  int  res_latency_max = 0;
  int  job_forwarded = 0;
  int  res_forwarded = 0;
  int  results_seen = 0;
  int  responses_seen = 0;
  int  header_latencies [$];
  bit  exact_latency = 1'b1;        // no upstream packet in progress and the east always ready
  int  latency_slack = -1;          // otherwise the header may be this much late, if not negative
  bit  e_open;
  bit  e_local;
  bit  e_result;
  int  e_beat;
  result_expect_t   e_result_now;
  response_expect_t e_response_now;
  logic [7:0] e_user_first;

  always @(posedge clk) begin
    if (rst_n && rst_n_seen && e_job_tvalid && e_job_tready) begin
      if (job_expect.size() == 0) begin
        fail($sformatf("unexpected job beat east %h user %h", e_job_tdata, e_job_tuser));
      end else begin
        job_expect_t e;
        e = job_expect.pop_front();
        if (e_job_tdata !== e.data || e_job_tuser !== e.user || e_job_tlast !== e.last) begin
          fail($sformatf("job beat east %h/%h/%b, expected %h/%h/%b", e_job_tdata, e_job_tuser,
                         e_job_tlast, e.data, e.user, e.last));
        end
        if (e.accepted >= 0) begin
          int latency;
          latency = cycle - e.accepted;
          job_forwarded++;
          if (east_ready_around(1'b1, e.accepted)) begin
            if (latency > job_latency_max) job_latency_max = latency;
            if (latency != PASS_LATENCY) begin
              fail($sformatf("job beat accepted at %0d left after %0d cycles", e.accepted,
                             latency));
            end
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && rst_n_seen && e_res_tvalid && e_res_tready) begin
      bit first;
      bit is_abort;
      first    = e_res_tuser[USER_FIRST_BIT];
      is_abort = e_res_tuser[USER_KIND_LSB +: 2] == KIND_ABORT;

      if (is_abort) begin
        e_open = 0;
        check_forwarded_beat();
      end else begin
        // packets leave whole
        if (first) begin
          if (e_open) fail("east result packet cut by a first beat");
          e_user_first = e_res_tuser;
          e_local      = e_res_tuser[USER_INST_LSB +: 2] == INST;
          e_result     = e_res_tuser[USER_KIND_LSB +: 2] == RES_KIND_RESULT;
          e_beat       = 0;
        end else if (!e_open) begin
          fail("east result beat outside a packet");
        end else if (e_res_tuser[3:0] !== e_user_first[3:0]) begin
          fail("east result packet mixes sources or kinds");
        end
        e_open = !e_res_tlast;
        if (e_local) check_local_beat(first);
        else check_forwarded_beat();
      end
    end
  end

  function automatic void check_forwarded_beat();
    if (res_expect.size() == 0) begin
      fail($sformatf("unexpected result beat east %h user %h", e_res_tdata, e_res_tuser));
      return;
    end
    begin
      res_expect_t e = res_expect.pop_front();
      if (e_res_tdata !== e.data || e_res_tuser !== e.user || e_res_tlast !== e.last) begin
        fail($sformatf("result beat east %h/%h/%b, expected %h/%h/%b", e_res_tdata, e_res_tuser,
                       e_res_tlast, e.data, e.user, e.last));
      end
      if (e.accepted >= 0) begin
        int latency = cycle - e.accepted;
        res_forwarded++;
        if (east_ready_around(1'b0, e.accepted)) begin
          if (latency > res_latency_max) res_latency_max = latency;
          if (latency != PASS_LATENCY) begin
            fail($sformatf("result beat accepted at %0d left after %0d cycles", e.accepted,
                           latency));
          end
        end
      end
    end
  endfunction

  function automatic void check_local_beat(bit first);
    if (first) begin
      if (e_result) begin
        if (result_expect.size() == 0) begin
          fail("unexpected local result");
          e_result_now.npaths = 0;
        end else begin
          e_result_now = result_expect.pop_front();
        end
      end else begin
        if (response_expect.size() == 0) begin
          fail("unexpected configuration response");
        end else begin
          e_response_now = response_expect.pop_front();
        end
      end
    end
    if (e_result) begin
      logic [63:0] want;
      bit          want_last = e_beat == e_result_now.npaths + 1;
      if (e_beat == 0) begin
        want = {45'd0, 3'(e_result_now.npaths), 16'(e_result_now.id)};
        header_latencies.push_back(cycle - e_result_now.last_accepted);
        if (exact_latency && cycle - e_result_now.last_accepted != RESULT_LATENCY) begin
          fail($sformatf("result header of job %h after %0d cycles", e_result_now.id,
                         cycle - e_result_now.last_accepted));
        end
        if (cycle - e_result_now.last_accepted < RESULT_LATENCY) begin
          fail("result header before its reserved cycle");
        end
        if (latency_slack >= 0 && cycle - e_result_now.last_accepted > RESULT_LATENCY + latency_slack)
        begin
          fail($sformatf("result header of job %h after %0d cycles", e_result_now.id,
                         cycle - e_result_now.last_accepted));
        end
      end else if (e_beat == 1) begin
        want = e_result_now.ts;
      end else begin
        want = path_word(e_result_now.admission, e_beat - 2);
      end
      if (e_res_tdata !== want || e_res_tlast !== want_last) begin
        fail($sformatf("result beat %0d of job %h is %h/%b, expected %h/%b", e_beat,
                       e_result_now.id, e_res_tdata, e_res_tlast, want, want_last));
      end
      if (e_res_tlast) results_seen++;
    end else begin
      if (e_beat == 0 && e_res_tdata !== {48'd0, e_response_now.addr}) begin
        fail($sformatf("response address %h, expected %h", e_res_tdata, e_response_now.addr));
      end
      if (e_beat == 1) begin
        if (e_response_now.results_sent_read) begin
          if (e_res_tdata > 64'(results_seen)) fail("RESULTS_SENT above the results seen");
        end else if (e_res_tdata !== e_response_now.data) begin
          fail($sformatf("response to %h is %h, expected %h", e_response_now.addr, e_res_tdata,
                         e_response_now.data));
        end
        responses_seen++;
      end
      if (e_res_tlast !== (e_beat == 1)) fail("response length");
    end
    e_beat++;
  endfunction

  // RESET WINDOW
  // From the edge that first samples rst_n low until one cycle after the edge that first samples
  // it high, every ready and valid output must be low.
  int quiet_edges = 0;

  always @(posedge clk) begin
    if (quiet_edges > 0) begin
      if (w_job_tready || w_res_tready || e_job_tvalid || e_res_tvalid) begin
        fail("ready or valid output high during reset");
      end
    end
    if (!rst_n) begin
      quiet_edges <= 2;
    end else if (quiet_edges > 0) begin
      quiet_edges <= quiet_edges - 1;
    end
  end

  int trace_from = 0;

  always @(posedge clk) begin
    if (trace_from > 0 && cycle >= trace_from && cycle < trace_from + 30) begin
      $display("T%0d wv%b wr%b wl%b wu%h | ev%b er%b el%b eu%h ed%h | near%b due%b act%b hv%b mo%b resp%b",
               cycle, w_res_tvalid, w_res_tready, w_res_tlast, w_res_tuser, e_res_tvalid,
               e_res_tready, e_res_tlast, e_res_tuser, e_res_tdata[15:0], u_egress.head_near,
               u_egress.head_due, u_egress.local_active, u_egress.head_valid, u_egress.merge_open,
               u_egress.resp_valid);
    end
  end

  // RUN CONTROL
  task automatic reset_for(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_idle(int limit);
    int start = cycle;
    while ((job_queue.size() > 0 || res_queue.size() > 0 || w_job_tvalid || w_res_tvalid
            || job_expect.size() > 0 || res_expect.size() > 0 || result_expect.size() > 0
            || response_expect.size() > 0) && cycle - start < limit) begin
      @(posedge clk);
    end
    repeat (8) @(posedge clk);
    if (job_expect.size() > 0) fail($sformatf("%0d job beats never left", job_expect.size()));
    if (res_expect.size() > 0) fail($sformatf("%0d result beats never left", res_expect.size()));
    if (result_expect.size() > 0) fail($sformatf("%0d results never left", result_expect.size()));
    if (response_expect.size() > 0) begin
      fail($sformatf("%0d responses never left", response_expect.size()));
    end
  endtask

  task automatic load_matrix(int words);
    for (int w = 0; w < words; w++) send_cfg_write(16'(w), {$urandom, $urandom});
  endtask

  `include "io_tests.svh"

  string test_name;
  int    seed;

  initial begin
    rst_n        = 1'b0;
    w_job_tvalid = 1'b0;
    w_res_tvalid = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "passthrough";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("interp_cycles=%d", interp_cycles));
    void'($value$plusargs("trace=%d", trace_from));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    run_test(test_name);
    $display("job beats forwarded %0d (max latency %0d), result beats forwarded %0d (max latency %0d)",
             job_forwarded, job_latency_max, res_forwarded, res_latency_max);
    $display("results %0d, responses %0d, raw reads checked %0d, job beats dropped at the west %0d",
             results_seen, responses_seen, raw_reads, job_beats_dropped);
    if (errors == 0) $display("IO PASS %s", test_name);
    else $display("IO FAIL %s (%0d errors)", test_name, errors);
    $finish;
  end

  initial begin
    #20_000_000;
    $display("IO FAIL watchdog");
    $finish;
  end

endmodule
