// Interpolation of raw snapshots onto the 4x8 virtual array.
module aoa_interp (
  input  logic         clk,
  input  logic         rst,

  input  logic         job_start,
  input  logic         job_slot,

  output logic         raw_rd,
  output logic [7:0]   raw_rd_addr,
  input  logic [127:0] raw_rd_data,

  input  logic         mat_wr,
  input  logic         mat_rd,
  input  logic [8:0]   mat_addr,
  input  logic [63:0]  mat_wdata,
  output logic         mat_rd_done,
  output logic [63:0]  mat_rd_data,

  input  logic         vsnap_rd,
  input  logic [5:0]   vsnap_rd_addr,
  output logic [63:0]  vsnap_rd_data,

  output logic         busy
);

  localparam int PERIOD    = 516;
  localparam int COLUMNS   = 512;
  localparam int SNAPSHOTS = 16;

  // JOB COUNTER
  // The counter runs one period past the last snapshot because the covariance reads the
  // virtual snapshot buffer, which is clocked here, until late in that period.
  logic       active;
  logic       slot;
  logic [4:0] period;
  logic [9:0] pos;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      slot   <= 1'b0;
      period <= '0;
      pos    <= '0;
    end else if (job_start) begin
      active <= 1'b1;
      slot   <= job_slot;
      period <= '0;
      pos    <= '0;
    end else if (active) begin
      if (pos == 10'(PERIOD - 1)) begin
        pos    <= '0;
        period <= period + 5'd1;
        if (period == 5'(SNAPSHOTS)) begin
          active <= 1'b0;
        end
      end else begin
        pos <= pos + 10'd1;
      end
    end
  end

  // COLUMN PIPELINE
  // Stage 1 issues the reads, stage 2 takes the read data, stage 3 selects the operands,
  // stages 4 and 5 multiply, stage 6 accumulates, stage 7 rounds and stage 8 writes.
  logic col_valid;

  assign col_valid = active && (period < 5'(SNAPSHOTS)) && (pos < 10'(COLUMNS));

  logic       mat_read;
  logic [7:0] mat_read_addr;
  logic [7:1] st_valid;
  logic [4:0] st_col [1:7];
  logic [3:0] st_row [1:7];
  logic       st_buf [1:7];
  logic       raw_take;
  logic       word_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      raw_rd    <= 1'b0;
      mat_read  <= 1'b0;
      raw_take  <= 1'b0;
      word_take <= 1'b0;
      st_valid  <= '0;
    end else begin
      raw_rd    <= col_valid && (pos[1:0] == 2'd0);
      mat_read  <= col_valid && !pos[0];
      raw_take  <= raw_rd;
      word_take <= mat_read;
      st_valid  <= {st_valid[6:1], col_valid};
    end
  end

  always_ff @(posedge clk) begin
    raw_rd_addr   <= {slot, period[3:0], pos[4:2]};
    mat_read_addr <= {pos[8:5], pos[4:1]};
    st_col[1]     <= pos[4:0];
    st_row[1]     <= pos[8:5];
    st_buf[1]     <= period[0];
    for (int stage = 2; stage <= 7; stage++) begin
      st_col[stage] <= st_col[stage - 1];
      st_row[stage] <= st_row[stage - 1];
      st_buf[stage] <= st_buf[stage - 1];
    end
  end

  // RAW SAMPLES
  logic [127:0] beat_q;
  logic [31:0]  sample;

  always_ff @(posedge clk) begin
    if (raw_take) begin
      beat_q <= raw_rd_data;
    end
  end

  assign sample = beat_q[32 * st_col[3][1:0] +: 32];

  // MATRIX MACROS
  // Interpolation reads come every other cycle, so a configuration read waits at most one cycle.
  logic        cfg_pending;
  logic [8:0]  cfg_addr;
  logic        cfg_issue;
  logic        cfg_take;
  logic        cfg_lane;
  logic [1:0]  mat_ce;
  logic [1:0]  mat_we;
  logic [7:0]  mat_macro_addr;
  logic [63:0] mat_rdata [2];

  assign cfg_issue = cfg_pending && !mat_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_pending <= 1'b0;
      cfg_take    <= 1'b0;
      mat_rd_done <= 1'b0;
    end else begin
      if (mat_rd) begin
        cfg_pending <= 1'b1;
      end else if (cfg_issue) begin
        cfg_pending <= 1'b0;
      end
      cfg_take    <= cfg_issue;
      mat_rd_done <= cfg_take;
    end
  end

  always_ff @(posedge clk) begin
    if (mat_rd) begin
      cfg_addr <= mat_addr;
    end
    if (cfg_issue) begin
      cfg_lane <= cfg_addr[8];
    end
    if (cfg_take) begin
      mat_rd_data <= mat_rdata[cfg_lane];
    end
  end

  always_comb begin
    mat_macro_addr = cfg_addr[7:0];
    if (mat_read) begin
      mat_macro_addr = mat_read_addr;
    end else if (mat_wr) begin
      mat_macro_addr = mat_addr[7:0];
    end
  end

  // VIRTUAL SNAPSHOT BUFFER
  // Lane 0 and lane 1 finish elements k and k + 16 together, so one word holds both:
  // word {buf, k} carries element k in [31:0] and element k + 16 in [63:32].
  logic [31:0] vout [2];
  logic        vsnap_wr;
  logic [5:0]  vsnap_wr_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      vsnap_wr <= 1'b0;
    end else begin
      vsnap_wr <= st_valid[7] && (st_col[7] == 5'd31);
    end
  end

  always_ff @(posedge clk) begin
    vsnap_wr_addr <= {1'b0, st_buf[7], st_row[7]};
  end

  aoa_rf_64x64 u_vsnap (
    .clk   (clk),
    .wen   (vsnap_wr),
    .waddr (vsnap_wr_addr),
    .wdata ({vout[1], vout[0]}),
    .wmask ({64{1'b1}}),
    .ren   (vsnap_rd),
    .raddr (vsnap_rd_addr),
    .rdata (vsnap_rd_data)
  );

  // LANES
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign mat_we[lane] = mat_wr && (mat_addr[8] == 1'(lane)) && !mat_read;
    assign mat_ce[lane] = mat_read || (cfg_issue && (cfg_addr[8] == 1'(lane))) || mat_we[lane];

    aoa_sram_256x64 u_matrix (
      .clk   (clk),
      .ce    (mat_ce[lane]),
      .we    (mat_we[lane]),
      .addr  (mat_macro_addr),
      .wdata (mat_wdata),
      .rdata (mat_rdata[lane])
    );

    aoa_interp_lane u_lane (
      .clk        (clk),
      .word_take  (word_take),
      .mat_rdata  (mat_rdata[lane]),
      .entry_take (st_valid[3]),
      .entry_high (st_col[3][0]),
      .sample     (sample),
      .mac_en     (st_valid[6]),
      .mac_first  (st_col[6] == 5'd0),
      .out_en     (st_valid[7] && (st_col[7] == 5'd31)),
      .vout       (vout[lane])
    );
  end

  assign busy = active || cfg_pending || cfg_take || mat_rd_done;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(job_start && active))
        else $error("aoa_interp: job start while a job is in interpolation");
      assert (!(mat_wr && busy))
        else $error("aoa_interp: matrix write while busy");
      assert (!(mat_rd && (cfg_pending || cfg_take)))
        else $error("aoa_interp: second matrix read outstanding");
    end
  end

endmodule
