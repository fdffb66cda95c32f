// Path beats of the local results, keeping the first path count of each job's four beats.
module aoa_result_queue
  import aoa_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        admit,
  input  logic [2:0]  admit_npaths,
  input  logic        path_valid,
  input  logic [63:0] path_data,
  input  logic        pop,
  output logic [63:0] head_data,
  output logic [3:0]  count
);

  localparam int DEPTH = 2 * PATHS_MAX;

  // PATH COUNTS OF ADMITTED JOBS
  logic [2:0] job_npaths [4];
  logic [1:0] job_write_ptr;
  logic [1:0] job_read_ptr;
  logic [2:0] job_count;
  logic [1:0] path_index;        // sequencer beat within its job
  logic       path_keep;
  logic       job_done;

  assign path_keep = path_valid && {1'b0, path_index} < job_npaths[job_read_ptr];
  assign job_done  = path_valid && path_index == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_write_ptr <= 2'd0;
      job_read_ptr  <= 2'd0;
      job_count     <= 3'd0;
      path_index    <= 2'd0;
    end else begin
      if (admit) begin
        job_write_ptr <= job_write_ptr + 2'd1;
      end
      if (job_done) begin
        job_read_ptr <= job_read_ptr + 2'd1;
      end
      if (path_valid) begin
        path_index <= path_index + 2'd1;
      end
      job_count <= job_count + {2'd0, admit} - {2'd0, job_done};
    end
  end

  // The path counts are reset so that an idle queue never compares against an unknown value.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++) begin
        job_npaths[i] <= 3'd0;
      end
    end else if (admit) begin
      job_npaths[job_write_ptr] <= admit_npaths;
    end
  end

  // PATH BEATS
  logic [63:0] beats [DEPTH];
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;

  assign head_data = beats[read_ptr];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 3'd0;
      read_ptr  <= 3'd0;
      count     <= 4'd0;
    end else begin
      if (path_keep) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      count <= count + {3'd0, path_keep} - {3'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (path_keep) begin
      beats[write_ptr] <= path_data;
    end
  end

  // QUEUE RULES
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(path_valid && job_count == 3'd0))
        else $error("aoa_result_queue: path beat with no admitted job");
      assert (!(path_keep && count == 4'(DEPTH) && !pop))
        else $error("aoa_result_queue: path beat into a full queue");
      assert (!(pop && count == 4'd0))
        else $error("aoa_result_queue: pop of an empty queue");
    end
  end

endmodule
