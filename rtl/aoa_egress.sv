// Result stream egress: pass-through, local results and responses merged at packet boundaries.
module aoa_egress
  import aoa_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n_pin,
  input  logic [1:0]  inst_id,

  // WEST PINS
  input  logic [63:0] w_res_tdata,
  input  logic [7:0]  w_res_tuser,
  input  logic        w_res_tlast,
  input  logic        w_res_tvalid,
  output logic        w_res_tready,

  // EAST PINS
  output logic [63:0] e_res_tdata,
  output logic [7:0]  e_res_tuser,
  output logic        e_res_tlast,
  output logic        e_res_tvalid,
  input  logic        e_res_tready,

  // INGRESS
  input  logic        admit,
  input  logic [2:0]  admit_npaths,
  output logic [3:0]  res_credit,
  output logic        resp_room,
  input  logic        resp_push,
  input  logic [15:0] resp_addr,
  input  logic [63:0] resp_data,
  input  logic [15:0] hdr_job_id,
  input  logic [63:0] hdr_ts,
  input  logic [2:0]  hdr_npaths,
  output logic        hdr_pop,
  output logic [31:0] results_sent,

  // SEQUENCER
  input  logic        path_valid,
  input  logic [63:0] path_data
);

  localparam int CREDIT_BEATS = 2 * (2 + PATHS_MAX);

  // A reserved time counts from the admission pulse, the cycle after the edge that took the last
  // beat. The header is offered to the east stage two cycles before the edge where it must leave,
  // and the west ready is blocked from three cycles before the offer, so the input buffer is
  // empty in time.
  localparam int LAUNCH_LEAD = 3;
  localparam int BLOCK_LEAD  = 3;

  // PIN DECODE
  logic take;
  logic beat_first;
  logic beat_abort;
  logic pkt_open;
  logic open_next;
  logic forward;
  logic insert_abort;

  assign take       = w_res_tvalid && w_res_tready;
  assign beat_first = w_res_tuser[USER_FIRST_BIT];
  assign beat_abort = w_res_tuser[USER_KIND_LSB +: 2] == KIND_ABORT;

  always_comb begin
    forward      = 1'b1;
    insert_abort = 1'b0;
    open_next    = pkt_open;
    if (beat_abort) begin
      open_next = 1'b0;
    end else if (beat_first) begin
      insert_abort = pkt_open;
      open_next    = !w_res_tlast;
    end else if (pkt_open) begin
      open_next = !w_res_tlast;
    end else begin
      forward = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !rst_n_pin) begin
      pkt_open <= 1'b0;
    end else if (take) begin
      pkt_open <= open_next;
    end
  end

  // INPUT BUFFER
  logic [74:0] entry;
  logic        entry_valid;
  logic        head_pop;
  logic        buffer_room_next;

  aoa_skid_buffer #(
    .WIDTH (75)
  ) u_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (take),
    .in_data   ({insert_abort, forward, w_res_tlast, w_res_tuser, w_res_tdata}),
    .out_valid (entry_valid),
    .out_data  (entry),
    .out_pop   (head_pop),
    .room_next (buffer_room_next)
  );

  logic        head_valid;
  logic        head_insert_abort;
  logic        head_forward;
  logic        head_last;
  logic [7:0]  head_user;
  logic [63:0] head_data;
  logic        head_is_abort;

  assign head_valid        = entry_valid && !rst;
  assign head_insert_abort = entry[74];
  assign head_forward      = entry[73];
  assign head_last         = entry[72];
  assign head_user         = entry[71:64];
  assign head_data         = entry[63:0];
  assign head_is_abort     = head_user[USER_KIND_LSB +: 2] == KIND_ABORT;

  // RESERVED HEADER CYCLES
  logic [15:0] now;
  logic [15:0] now_ahead;
  logic [15:0] reserve_time [4];
  logic [3:0]  reserve_near;
  logic [3:0]  reserve_due;
  logic [1:0]  reserve_write_ptr;
  logic [1:0]  reserve_read_ptr;
  logic [2:0]  reserve_count;
  logic        reserve_pop;
  logic        head_near;
  logic        head_due;

  assign head_due  = reserve_count != 3'd0 && reserve_due[reserve_read_ptr];
  assign head_near = reserve_count != 3'd0 && reserve_near[reserve_read_ptr];

  always_ff @(posedge clk) begin
    if (rst) begin
      now               <= 16'd0;
      now_ahead         <= 16'(BLOCK_LEAD);
      reserve_write_ptr <= 2'd0;
      reserve_read_ptr  <= 2'd0;
      reserve_count     <= 3'd0;
      reserve_near      <= 4'd0;
      reserve_due       <= 4'd0;
    end else begin
      now       <= now + 16'd1;
      now_ahead <= now_ahead + 16'd1;
      for (int i = 0; i < 4; i++) begin
        if (now_ahead == reserve_time[i]) begin
          reserve_near[i] <= 1'b1;
        end
        if (now == reserve_time[i]) begin
          reserve_due[i] <= 1'b1;
        end
      end
      if (admit) begin
        reserve_near[reserve_write_ptr] <= 1'b0;
        reserve_due[reserve_write_ptr]  <= 1'b0;
        reserve_write_ptr               <= reserve_write_ptr + 2'd1;
      end
      if (reserve_pop) begin
        reserve_read_ptr <= reserve_read_ptr + 2'd1;
      end
      reserve_count <= reserve_count + {2'd0, admit} - {2'd0, reserve_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      reserve_time[reserve_write_ptr] <= now + 16'(RESULT_LATENCY - LAUNCH_LEAD);
    end
  end

  // RESULT AND RESPONSE QUEUES
  logic [63:0] path_head;
  logic [3:0]  path_count;
  logic        path_pop;
  logic        resp_valid;
  logic [15:0] resp_head_addr;
  logic [63:0] resp_head_data;
  logic        resp_pop;

  aoa_result_queue u_results (
    .clk          (clk),
    .rst          (rst),
    .admit        (admit),
    .admit_npaths (admit_npaths),
    .path_valid   (path_valid),
    .path_data    (path_data),
    .pop          (path_pop),
    .head_data    (path_head),
    .count        (path_count)
  );

  aoa_response_queue u_responses (
    .clk        (clk),
    .rst        (rst),
    .push       (resp_push),
    .push_addr  (resp_addr),
    .push_data  (resp_data),
    .pop        (resp_pop),
    .head_valid (resp_valid),
    .head_addr  (resp_head_addr),
    .head_data  (resp_head_data),
    .room       (resp_room)
  );

  // MERGE
  // A local packet starts only while the west ready is low, so no upstream beat can be taken
  // in its first cycle and wait behind its second beat. A result that is due but still misses
  // path beats lets responses pass, so that a late back end never stops configuration reads.
  logic        abort_pending;   // one abort beat after reset
  logic        abort_sent;      // abort already placed in front of the head beat
  logic        merge_open;      // a forwarded packet has started and not ended
  logic        local_active;
  logic        local_result;
  logic [2:0]  local_beat;
  logic [2:0]  local_npaths;
  logic        east_ready;
  logic        east_room_next;
  logic        east_load;
  logic [74:0] east_beat;       // result beat tag, result end tag, tlast, tuser, tdata
  logic        paths_ready;     // every path beat of the oldest result is queued
  logic        start_result;
  logic        start_response;
  logic        head_abort_first;
  logic        idle_boundary;
  logic [7:0]  user_result;
  logic [7:0]  user_response;

  assign user_result      = {3'b000, 1'b0, RES_KIND_RESULT, inst_id};
  assign user_response    = {3'b000, 1'b0, RES_KIND_RESPONSE, inst_id};
  assign head_abort_first = head_insert_abort && !abort_sent;
  assign idle_boundary    = !abort_pending && !local_active && !head_valid && !merge_open
                            && !w_res_tready;
  assign paths_ready      = path_count >= {1'b0, hdr_npaths};
  assign start_result     = idle_boundary && head_due && paths_ready && east_ready;
  assign start_response   = idle_boundary && (!head_near || (head_due && !paths_ready)) && resp_valid
                            && east_ready;

  always_comb begin
    east_load   = 1'b0;
    east_beat   = {2'b00, head_last, head_user, head_data};
    head_pop    = 1'b0;
    reserve_pop = 1'b0;
    hdr_pop     = 1'b0;
    path_pop    = 1'b0;
    resp_pop    = 1'b0;

    if (abort_pending) begin
      east_load = east_ready;
      east_beat = {2'b00, 1'b1, 3'b000, 1'b1, KIND_ABORT, inst_id, 64'd0};
    end else if (local_active) begin
      east_load = east_ready;
      if (!local_result) begin
        east_beat = {2'b00, 1'b1, user_response, resp_head_data};
        resp_pop  = east_ready;
      end else if (local_beat == 3'd1) begin
        east_beat = {2'b10, 1'b0, user_result, hdr_ts};
        hdr_pop   = east_ready;
      end else begin
        east_beat = {1'b1, local_beat == local_npaths + 3'd1, local_beat == local_npaths + 3'd1,
                     user_result, path_head};
        path_pop  = east_ready;
      end
    end else if (head_valid) begin
      if (!head_forward) begin
        head_pop = 1'b1;
      end else if (head_abort_first) begin
        east_load = east_ready;
        east_beat = {2'b00, 1'b1, 3'b000, 1'b1, KIND_ABORT, inst_id, 64'd0};
      end else begin
        east_load = east_ready;
        head_pop  = east_ready;
      end
    end else if (start_result) begin
      east_load   = 1'b1;
      east_beat   = {2'b10, 1'b0, user_result | 8'h10, 45'd0, hdr_npaths, hdr_job_id};
      reserve_pop = 1'b1;
    end else if (start_response) begin
      east_load = 1'b1;
      east_beat = {2'b00, 1'b0, user_response | 8'h10, 48'd0, resp_head_addr};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_pending <= 1'b1;
      abort_sent    <= 1'b0;
      merge_open    <= 1'b0;
      local_active  <= 1'b0;
      local_result  <= 1'b0;
      local_beat    <= 3'd0;
      local_npaths  <= 3'd0;
    end else begin
      if (east_ready) begin
        abort_pending <= 1'b0;
      end

      if (!abort_pending && !local_active && head_valid && head_forward && head_abort_first
          && east_ready) begin
        abort_sent <= 1'b1;
        merge_open <= 1'b0;
      end else if (head_pop) begin
        abort_sent <= 1'b0;
        if (head_forward) begin
          merge_open <= !head_is_abort && !head_last;
        end
      end

      if (start_result || start_response) begin
        local_active <= 1'b1;
        local_result <= start_result;
        local_beat   <= 3'd1;
        local_npaths <= hdr_npaths;
      end else if (local_active && east_ready && !abort_pending) begin
        local_beat <= local_beat + 3'd1;
        if (!local_result || local_beat == local_npaths + 3'd1) begin
          local_active <= 1'b0;
        end
      end
    end
  end

  // EAST OUTPUT
  logic [1:0] east_tag;
  logic       east_take;

  aoa_output_stage #(
    .WIDTH (75)
  ) u_east (
    .clk       (clk),
    .rst       (rst),
    .rst_n_pin (rst_n_pin),
    .in_valid  (east_load),
    .in_data   (east_beat),
    .in_ready  (east_ready),
    .out_valid (e_res_tvalid),
    .out_data  ({east_tag, e_res_tlast, e_res_tuser, e_res_tdata}),
    .out_ready (e_res_tready),
    .room_next (east_room_next)
  );

  assign east_take = e_res_tvalid && e_res_tready;

  // CREDITS AND COUNT
  // Result credit is counted in packet beats, charged at admission and given back as each result
  // beat leaves the east pins.
  logic [3:0] credit;

  assign res_credit = credit;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit       <= 4'(CREDIT_BEATS);
      results_sent <= 32'd0;
    end else begin
      credit <= credit - (admit ? 4'd2 + {1'b0, admit_npaths} : 4'd0)
                + {3'd0, east_take && east_tag[1]};
      if (east_take && east_tag[0]) begin
        results_sent <= results_sent + 32'd1;
      end
    end
  end

  // READY
  // While a local packet waits or is sent, the ready falls at the first packet boundary seen at
  // the pins, which may be the edge that takes an upstream tlast. As on the job stream, the ready
  // also waits for a free second entry in the east stage, a path from e_res_tready across the die.
  logic local_block;

  assign local_block = abort_pending || local_active || head_near || resp_valid;

  always_ff @(posedge clk) begin
    if (rst || !rst_n_pin) begin
      w_res_tready <= 1'b0;
    end else begin
      w_res_tready <= buffer_room_next && east_room_next && !(take && insert_abort)
                      && !(local_block && !(take ? open_next : pkt_open));
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(admit && credit < 4'd2 + {1'b0, admit_npaths}))
        else $error("aoa_egress: admission without result credit");
      assert (credit <= 4'(CREDIT_BEATS))
        else $error("aoa_egress: result credit above the queue size");
      assert (!(admit && reserve_count == 3'd4))
        else $error("aoa_egress: five reserved header cycles");
    end
  end

endmodule
