// Angle-of-arrival estimator macro.
module aoa #(
  parameter int ROT_LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   inst_id,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic [127:0] w_job_tdata,
  input  logic [7:0]   w_job_tuser,
  input  logic         w_job_tlast,
  input  logic         w_job_tvalid,
  output logic         w_job_tready,

  output logic [127:0] e_job_tdata,
  output logic [7:0]   e_job_tuser,
  output logic         e_job_tlast,
  output logic         e_job_tvalid,
  input  logic         e_job_tready,

  input  logic [63:0]  w_res_tdata,
  input  logic [7:0]   w_res_tuser,
  input  logic         w_res_tlast,
  input  logic         w_res_tvalid,
  output logic         w_res_tready,

  output logic [63:0]  e_res_tdata,
  output logic [7:0]   e_res_tuser,
  output logic         e_res_tlast,
  output logic         e_res_tvalid,
  input  logic         e_res_tready
);

  // Scan chains are stitched in the layout, so the RTL only ties off their ports.
  assign scan_out = 8'd0;

  // RESET
  logic rst;

  aoa_reset_reg u_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .rst       (rst)
  );

  // INTERCONNECT
  logic               job_start;
  logic               job_slot;
  logic               raw_rd;
  logic [7:0]         raw_rd_addr;
  logic [127:0]       raw_rd_data;
  logic               mat_wr;
  logic               mat_rd;
  logic [8:0]         mat_addr;
  logic [63:0]        mat_wdata;
  logic               mat_rd_done;
  logic [63:0]        mat_rd_data;
  logic               interp_busy;

  logic               vsnap_rd;
  logic [5:0]         vsnap_rd_addr;
  logic [63:0]        vsnap_rd_data;
  logic               covar_busy;

  logic               load_valid;
  logic [4:0]         load_row;
  logic [4:0]         load_col;
  logic signed [23:0] load_data;
  logic [4:0]         load_exp;
  logic               load_last;

  logic               jacobi_done;
  logic [18*24-1:0]   diag;
  logic [4:0]         job_exp;
  logic               jacobi_busy;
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
  logic               seq_busy;

  logic               admit;
  logic [2:0]         admit_npaths;
  logic [3:0]         res_credit;
  logic               resp_room;
  logic               resp_push;
  logic [15:0]        resp_addr;
  logic [63:0]        resp_data;
  logic [15:0]        hdr_job_id;
  logic [63:0]        hdr_ts;
  logic [2:0]         hdr_npaths;
  logic               hdr_pop;
  logic [31:0]        results_sent;

  // CLOCK GATES
  // Each enable also covers the requests that other units make of the gated unit, because those
  // need an edge while the unit itself may be idle. The eigensolver runs for the whole sequencer
  // program, because its angle unit and read pipeline answer the sequencer several cycles after
  // each request.
  logic interp_clk;
  logic covar_clk;
  logic jacobi_clk;
  logic seq_clk;

  aoa_clock_gate u_interp_gate (
    .clk     (clk),
    .en      (interp_busy || job_start || mat_wr || mat_rd || vsnap_rd || rst),
    .test_en (scan_en),
    .gclk    (interp_clk)
  );

  aoa_clock_gate u_covar_gate (
    .clk     (clk),
    .en      (covar_busy || job_start || rst),
    .test_en (scan_en),
    .gclk    (covar_clk)
  );

  aoa_clock_gate u_jacobi_gate (
    .clk     (clk),
    .en      (jacobi_busy || load_valid || seq_busy || rst),
    .test_en (scan_en),
    .gclk    (jacobi_clk)
  );

  aoa_clock_gate u_seq_gate (
    .clk     (clk),
    .en      (seq_busy || jacobi_done || rst),
    .test_en (scan_en),
    .gclk    (seq_clk)
  );

  // PATH COUNTS
  // The sequencer takes the path count of the job whose rounds have just ended. Admissions are
  // JOB_INTERVAL apart, so at most two jobs lie between admission and the end of their rounds.
  logic [2:0] npaths_queue [2];
  logic [1:0] npaths_count;
  logic [1:0] npaths_free;

  assign npaths_free = npaths_count - {1'b0, jacobi_done};

  always_ff @(posedge clk) begin
    if (rst) begin
      npaths_count <= '0;
    end else begin
      npaths_count <= npaths_free + {1'b0, admit};
    end
  end

  always_ff @(posedge clk) begin
    if (jacobi_done) begin
      npaths_queue[0] <= npaths_queue[1];
    end
    if (admit) begin
      npaths_queue[npaths_free[0]] <= admit_npaths;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(admit && npaths_free == 2'd2))
        else $error("aoa: a third job between admission and the end of its rounds");
      assert (!(jacobi_done && npaths_count == '0))
        else $error("aoa: rounds ended with no admitted job");
      assert (!(load_valid && seq_busy))
        else $error("aoa: eigensolver load beat while the sequencer is busy");
    end
  end

  // UNITS
  aoa_ingress #(
    .ROT_LANES (ROT_LANES)
  ) u_ingress (
    .clk          (clk),
    .rst          (rst),
    .rst_n_pin    (rst_n),
    .inst_id      (inst_id),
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

  aoa_interp u_interp (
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

  aoa_covar u_covar (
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

  aoa_jacobi #(
    .ROT_LANES (ROT_LANES)
  ) u_jacobi (
    .clk           (jacobi_clk),
    .rst           (rst),
    .load_valid    (load_valid),
    .load_row      (load_row),
    .load_col      (load_col),
    .load_data     (load_data),
    .load_exp      (load_exp),
    .load_last     (load_last),
    .done          (jacobi_done),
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
    .busy          (jacobi_busy)
  );

  aoa_seq u_seq (
    .clk           (seq_clk),
    .rst           (rst),
    .done          (jacobi_done),
    .diag          (diag),
    .job_exp       (job_exp),
    .npaths        (npaths_queue[0]),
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
    .busy          (seq_busy)
  );

  aoa_egress u_egress (
    .clk          (clk),
    .rst          (rst),
    .rst_n_pin    (rst_n),
    .inst_id      (inst_id),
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

endmodule
