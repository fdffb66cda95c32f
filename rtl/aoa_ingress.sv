// Job stream ingress: input buffer, packet decode, pass-through, configuration and admission.
module aoa_ingress
  import aoa_pkg::*;
#(
  parameter int ROT_LANES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n_pin,
  input  logic [1:0]   inst_id,

  // WEST PINS
  input  logic [127:0] w_job_tdata,
  input  logic [7:0]   w_job_tuser,
  input  logic         w_job_tlast,
  input  logic         w_job_tvalid,
  output logic         w_job_tready,

  // EAST PINS
  output logic [127:0] e_job_tdata,
  output logic [7:0]   e_job_tuser,
  output logic         e_job_tlast,
  output logic         e_job_tvalid,
  input  logic         e_job_tready,

  // INTERPOLATION
  output logic         job_start,
  output logic         job_slot,
  input  logic         raw_rd,
  input  logic [7:0]   raw_rd_addr,
  output logic [127:0] raw_rd_data,
  output logic         mat_wr,
  output logic         mat_rd,
  output logic [8:0]   mat_addr,
  output logic [63:0]  mat_wdata,
  input  logic         interp_busy,
  input  logic         mat_rd_done,
  input  logic [63:0]  mat_rd_data,

  // EGRESS
  output logic         admit,
  output logic [2:0]   admit_npaths,
  input  logic [3:0]   res_credit,
  input  logic         resp_room,
  output logic         resp_push,
  output logic [15:0]  resp_addr,
  output logic [63:0]  resp_data,
  output logic [15:0]  hdr_job_id,
  output logic [63:0]  hdr_ts,
  output logic [2:0]   hdr_npaths,
  input  logic         hdr_pop,
  input  logic [31:0]  results_sent
);

  typedef enum logic [2:0] {
    ACT_DROP,
    ACT_FORWARD,
    ACT_HEADER,
    ACT_DATA,
    ACT_CFG_WRITE,
    ACT_CFG_READ
  } action_t;

  localparam int ENTRY_W = 1 + 3 + 8 + 1 + 8 + 128;

  // PIN DECODE
  // Every beat is classified as it is taken at the pins, and the class travels with it through
  // the input buffer. The ready flop then sees at the same edge whether the beat must hold the
  // stream, so the ready falls at the edge that takes the holding beat.
  logic       take;
  logic       beat_first;
  logic [1:0] beat_kind;
  logic       beat_abort;
  logic       beat_local;

  assign take       = w_job_tvalid && w_job_tready;
  assign beat_first = w_job_tuser[USER_FIRST_BIT];
  assign beat_kind  = w_job_tuser[USER_KIND_LSB +: 2];
  assign beat_abort = beat_kind == KIND_ABORT;
  assign beat_local = w_job_tuser[USER_INST_LSB +: 2] == inst_id;

  logic       pkt_open;        // a packet has started at the pins and not ended
  logic       pkt_local;
  logic [1:0] pkt_kind;
  logic [7:0] pkt_count;       // beats of the open packet taken so far
  logic       pkt_bad;         // the open local job is already known to be malformed
  logic [2:0] pkt_npaths;
  logic       write_slot;      // raw buffer half of the job being received

  logic       header_npaths_ok;
  logic       local_job;
  logic       cut_job;
  logic       insert_abort;
  action_t    action;
  logic       job_ends_bad;
  logic       job_ends_good;
  logic       open_next;
  logic [7:0] count_next;
  logic       bad_next;
  logic [6:0] data_index;

  assign header_npaths_ok = w_job_tdata[82:80] != 3'd0 && w_job_tdata[82:80] <= 3'(PATHS_MAX);
  assign local_job        = pkt_open && pkt_local && pkt_kind == JOB_KIND_JOB;
  assign data_index       = 7'(pkt_count - 8'd1);

  always_comb begin
    action        = ACT_DROP;
    insert_abort  = 1'b0;
    cut_job       = 1'b0;
    job_ends_bad  = 1'b0;
    job_ends_good = 1'b0;
    open_next     = pkt_open;
    count_next    = pkt_count;
    bad_next      = pkt_bad;

    if (beat_abort) begin
      action    = ACT_FORWARD;
      cut_job   = local_job;
      open_next = 1'b0;
    end else if (beat_first) begin
      cut_job      = local_job;
      insert_abort = pkt_open && !pkt_local;
      open_next    = !w_job_tlast;
      count_next   = 8'd1;
      bad_next     = !header_npaths_ok;
      if (!beat_local) begin
        action = ACT_FORWARD;
      end else if (beat_kind == JOB_KIND_JOB) begin
        action       = w_job_tlast ? ACT_DROP : ACT_HEADER;
        job_ends_bad = w_job_tlast;
      end else if (beat_kind == JOB_KIND_CFG_WR) begin
        action = w_job_tlast ? ACT_CFG_WRITE : ACT_DROP;
      end else begin
        action = w_job_tlast ? ACT_CFG_READ : ACT_DROP;
      end
    end else if (pkt_open) begin
      open_next = !w_job_tlast;
      if (!pkt_local) begin
        action = ACT_FORWARD;
      end else if (pkt_kind == JOB_KIND_JOB) begin
        count_next = (pkt_count == 8'hff) ? pkt_count : pkt_count + 8'd1;
        if (pkt_count < 8'(JOB_DATA_BEATS)) begin
          action       = (w_job_tlast || pkt_bad) ? ACT_DROP : ACT_DATA;
          job_ends_bad = w_job_tlast;
        end else if (pkt_count == 8'(JOB_DATA_BEATS)) begin
          action        = (w_job_tlast && !pkt_bad) ? ACT_DATA : ACT_DROP;
          job_ends_good = w_job_tlast && !pkt_bad;
          job_ends_bad  = w_job_tlast && pkt_bad;
          bad_next      = pkt_bad || !w_job_tlast;
        end else begin
          job_ends_bad = w_job_tlast;
        end
      end
    end
  end

  // PACKET TRACKING AT THE PINS
  always_ff @(posedge clk) begin
    if (rst || !rst_n_pin) begin
      pkt_open   <= 1'b0;
      pkt_local  <= 1'b0;
      pkt_kind   <= JOB_KIND_JOB;
      pkt_count  <= 8'd0;
      pkt_bad    <= 1'b0;
      pkt_npaths <= 3'd0;
      write_slot <= 1'b0;
    end else if (take) begin
      pkt_open  <= open_next;
      pkt_count <= count_next;
      pkt_bad   <= bad_next;
      if (beat_first && !beat_abort) begin
        pkt_local  <= beat_local;
        pkt_kind   <= beat_kind;
        pkt_npaths <= w_job_tdata[82:80];
      end
      if (job_ends_good) begin
        write_slot <= !write_slot;
      end
    end
  end

  // INPUT BUFFER
  logic [ENTRY_W-1:0] entry_in;
  logic [ENTRY_W-1:0] entry;
  logic               entry_valid;
  logic               head_pop;
  logic               buffer_room_next;

  assign entry_in = {insert_abort, action, write_slot, data_index, w_job_tlast, w_job_tuser,
                     w_job_tdata};

  aoa_skid_buffer #(
    .WIDTH (ENTRY_W)
  ) u_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (take),
    .in_data   (entry_in),
    .out_valid (entry_valid),
    .out_data  (entry),
    .out_pop   (head_pop),
    .room_next (buffer_room_next)
  );

  logic         head_valid;
  logic         head_insert_abort;
  action_t      head_action;
  logic [7:0]   head_raw_addr;
  logic         head_last;
  logic [7:0]   head_user;
  logic [127:0] head_data;
  logic [15:0]  head_cfg_addr;
  logic         head_cfg_matrix;

  assign head_valid        = entry_valid && !rst;
  assign head_insert_abort = entry[ENTRY_W-1];
  assign head_action       = action_t'(entry[ENTRY_W-2 -: 3]);
  assign head_raw_addr     = entry[ENTRY_W-5 -: 8];
  assign head_last         = entry[136];
  assign head_user         = entry[135:128];
  assign head_data         = entry[127:0];
  assign head_cfg_addr     = head_data[15:0];
  assign head_cfg_matrix   = head_cfg_addr[15:9] == 7'd0;

  // EAST OUTPUT
  logic         abort_pending;   // one abort beat after reset
  logic         abort_sent;      // abort already placed in front of the head beat
  logic         east_ready;
  logic         east_room_next;
  logic         east_load;
  logic [136:0] east_beat;
  logic [136:0] abort_beat;
  logic         head_forward;
  logic         head_abort_first;

  assign abort_beat       = {1'b1, 3'b000, 1'b1, KIND_ABORT, inst_id, 128'd0};
  assign head_abort_first = head_insert_abort && !abort_sent;
  assign head_forward     = head_valid && head_action == ACT_FORWARD && !head_abort_first;

  always_comb begin
    east_load = 1'b0;
    east_beat = {head_last, head_user, head_data};
    if (abort_pending || (head_valid && head_abort_first)) begin
      east_load = east_ready;
      east_beat = abort_beat;
    end else if (head_forward) begin
      east_load = east_ready;
    end
  end

  aoa_output_stage #(
    .WIDTH (137)
  ) u_east (
    .clk       (clk),
    .rst       (rst),
    .rst_n_pin (rst_n_pin),
    .in_valid  (east_load),
    .in_data   (east_beat),
    .in_ready  (east_ready),
    .out_valid (e_job_tvalid),
    .out_data  ({e_job_tlast, e_job_tuser, e_job_tdata}),
    .out_ready (e_job_tready),
    .room_next (east_room_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_pending <= 1'b1;
      abort_sent    <= 1'b0;
    end else begin
      if (east_ready) begin
        abort_pending <= 1'b0;
      end
      if (!abort_pending && head_valid && head_abort_first && east_ready) begin
        abort_sent <= 1'b1;
      end else if (head_pop) begin
        abort_sent <= 1'b0;
      end
    end
  end

  // RAW SNAPSHOT BUFFER
  // Interpolation reads take the port whenever they come, so data beats wait in a one-beat
  // write buffer for a free cycle.
  logic         write_valid;
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic         data_take;

  assign data_take = head_valid && head_action == ACT_DATA && !head_abort_first
                     && (!write_valid || !raw_rd);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= (write_valid && raw_rd) || data_take;
    end
  end

  always_ff @(posedge clk) begin
    if (data_take) begin
      write_addr <= head_raw_addr;
      write_data <= head_data;
    end
  end

  aoa_sram_256x128 u_raw (
    .clk   (clk),
    .ce    (raw_rd || write_valid),
    .we    (!raw_rd),
    .addr  (raw_rd ? raw_rd_addr : write_addr),
    .wdata (write_data),
    .rdata (raw_rd_data)
  );

  // HEADER QUEUE
  logic header_take;
  logic header_full;

  assign header_take = head_valid && head_action == ACT_HEADER && !head_abort_first && !header_full;

  aoa_header_queue u_headers (
    .clk          (clk),
    .rst          (rst),
    .write        (header_take),
    .write_job_id (head_data[15:0]),
    .write_ts     (head_data[79:16]),
    .write_npaths (head_data[82:80]),
    .commit       (admit),
    .pop          (hdr_pop),
    .full         (header_full),
    .head_job_id  (hdr_job_id),
    .head_ts      (hdr_ts),
    .head_npaths  (hdr_npaths)
  );

  // ADMISSION
  // The gap counter starts at the edge that takes a last beat. The ready for the next last beat
  // is set two cycles ahead of its edge, so the gap test is two short of the interval.
  logic [14:0] admit_gap;
  logic        admit_take;
  logic        interval_done;
  logic        credit_ok;
  logic        admit_ready;

  assign admit_take    = take && job_ends_good;
  assign interval_done = admit_gap >= 15'(JOB_INTERVAL - 2);
  assign credit_ok     = res_credit >= 4'd2 + {1'b0, pkt_npaths};
  assign admit_ready   = interval_done && credit_ok && !entry_valid && !write_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      admit_gap <= 15'(JOB_INTERVAL);
    end else if (admit_take && rst_n_pin) begin
      admit_gap <= 15'd0;
    end else if (!interval_done) begin
      admit_gap <= admit_gap + 15'd1;
    end
  end

  logic [2:0] start_guard;       // cycles right after a start, before the busy flag is seen

  always_ff @(posedge clk) begin
    if (rst) begin
      admit       <= 1'b0;
      start_guard <= 3'd0;
    end else begin
      admit       <= admit_take && rst_n_pin;
      start_guard <= {start_guard[1:0], admit};
    end
  end

  always_ff @(posedge clk) begin
    if (admit_take) begin
      admit_npaths <= pkt_npaths;
      job_slot     <= write_slot;
    end
  end

  assign job_start = admit;

  // CONFIGURATION
  logic        cfg_write_take;
  logic        matrix_write;
  logic        matrix_free;
  logic        cfg_read_head;
  logic        read_issued;
  logic        read_take;
  logic [63:0] reg_read_data;
  logic [1:0]  jobs_dropped;

  assign matrix_free    = !interp_busy && start_guard == 3'd0 && !admit;
  assign matrix_write   = head_valid && head_action == ACT_CFG_WRITE && head_cfg_matrix
                          && !head_abort_first;
  assign cfg_write_take = head_valid && head_action == ACT_CFG_WRITE && !head_abort_first
                          && (!head_cfg_matrix || matrix_free);
  assign cfg_read_head  = head_valid && head_action == ACT_CFG_READ && !head_abort_first;
  assign read_take      = cfg_read_head && (!head_cfg_matrix || mat_rd_done);

  assign mat_wr    = matrix_write && matrix_free;
  assign mat_rd    = cfg_read_head && head_cfg_matrix && !read_issued;
  assign mat_addr  = head_cfg_addr[8:0];
  assign mat_wdata = head_data[127:64];

  // Drops are counted one edge after the pins to keep the counter off the input path. A read
  // reaches the head no earlier than that edge, so it still sees every drop taken before it.
  always_ff @(posedge clk) begin
    if (rst) begin
      jobs_dropped <= 2'd0;
    end else begin
      jobs_dropped <= (take && rst_n_pin) ? {1'b0, cut_job} + {1'b0, job_ends_bad} : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
    end else if (read_take) begin
      read_issued <= 1'b0;
    end else if (mat_rd) begin
      read_issued <= 1'b1;
    end
  end

  aoa_config_regs #(
    .ROT_LANES (ROT_LANES)
  ) u_regs (
    .clk          (clk),
    .rst          (rst),
    .inst_id      (inst_id),
    .write        (cfg_write_take && !head_cfg_matrix),
    .write_addr   (head_cfg_addr),
    .write_data   (head_data[127:64]),
    .job_accepted (admit),
    .jobs_dropped (jobs_dropped),
    .results_sent (results_sent),
    .read_addr    (head_cfg_addr),
    .read_data    (reg_read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      resp_push <= 1'b0;
    end else begin
      resp_push <= read_take;
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      resp_addr <= head_cfg_addr;
      resp_data <= head_cfg_matrix ? mat_rd_data : reg_read_data;
    end
  end

  // HEAD POP
  assign head_pop = head_valid && !head_abort_first
                    && ((head_action == ACT_DROP)
                        || (head_action == ACT_FORWARD && east_ready && !abort_pending)
                        || header_take || data_take || cfg_write_take || read_take);

  // READY
  // A last beat that cannot be admitted yet, a matrix write and a read each hold the stream, and
  // the hold is set at the edge that takes the beat before them or the beat itself. The ready
  // also waits for a free second entry in the east stage, which follows e_job_tready at the same
  // edge, so the west stops as soon as a backlog starts and every beat it takes while the east is
  // ready leaves two cycles later. That makes e_job_tready to w_job_tready a path across the die.
  // A beat that needs an abort in front of it takes two cycles, so the ready drops for one.
  logic hold_last;
  logic hold_write;
  logic hold_read;
  logic hold_last_next;
  logic hold_write_next;
  logic hold_read_next;
  logic read_answered;           // the held read has left the head

  assign hold_last_next  = (hold_last && !admit_ready)
                           || (take && local_job && !beat_first && !beat_abort && !pkt_bad
                               && !w_job_tlast && pkt_count == 8'(JOB_DATA_BEATS - 1));
  assign hold_write_next = (hold_write && !cfg_write_take)
                           || (take && action == ACT_CFG_WRITE && w_job_tdata[15:9] == 7'd0);
  assign hold_read_next  = (hold_read && !(read_answered && !resp_push && resp_room))
                           || (take && action == ACT_CFG_READ);

  always_ff @(posedge clk) begin
    if (rst || !rst_n_pin) begin
      w_job_tready <= 1'b0;
      hold_last    <= 1'b0;
      hold_write   <= 1'b0;
      hold_read    <= 1'b0;
      read_answered <= 1'b0;
    end else begin
      w_job_tready <= buffer_room_next && east_room_next && !hold_last_next && !hold_write_next
                      && !hold_read_next && !(take && insert_abort);
      hold_last    <= hold_last_next;
      hold_write   <= hold_write_next;
      hold_read    <= hold_read_next;
      read_answered <= hold_read_next && (read_answered || read_take);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst && rst_n_pin) begin
      if (admit_take) begin
        assert (interval_done && credit_ok)
          else $error("aoa_ingress: last beat taken without admission");
      end
      if (mat_wr) begin
        assert (!interp_busy)
          else $error("aoa_ingress: matrix write during interpolation");
      end
    end
  end

endmodule
