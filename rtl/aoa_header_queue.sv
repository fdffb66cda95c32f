// Queue of the headers of admitted jobs whose result header has not left.
module aoa_header_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        write,          // header beat of a local job
  input  logic [15:0] write_job_id,
  input  logic [63:0] write_ts,
  input  logic [2:0]  write_npaths,
  input  logic        commit,         // admission of the job at the tail
  input  logic        pop,
  output logic        full,
  output logic [15:0] head_job_id,
  output logic [63:0] head_ts,
  output logic [2:0]  head_npaths
);

  logic [15:0] job_id [4];
  logic [63:0] ts     [4];
  logic [2:0]  npaths [4];
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [2:0]  count;

  assign full        = count[2];
  assign head_job_id = job_id[read_ptr];
  assign head_ts     = ts[read_ptr];
  assign head_npaths = npaths[read_ptr];

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 2'd0;
      read_ptr  <= 2'd0;
      count     <= 3'd0;
    end else begin
      if (commit) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + {2'd0, commit} - {2'd0, pop};
    end
  end

  // ENTRIES
  // As in the header tracking of the RFNoC asynchronous stream block, a header waits in a queue
  // beside the data until its output packet is formed. The job being received writes the tail
  // entry, which counts only once the job is admitted, so a dropped job is simply overwritten.
  always_ff @(posedge clk) begin
    if (write) begin
      job_id[write_ptr] <= write_job_id;
      ts[write_ptr]     <= write_ts;
      npaths[write_ptr] <= write_npaths;
    end
  end

  // QUEUE RULES
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(commit && full))
        else $error("aoa_header_queue: admission with four headers waiting");
      assert (!(write && full))
        else $error("aoa_header_queue: header written into a full queue");
      assert (!(pop && count == 3'd0))
        else $error("aoa_header_queue: pop of an empty queue");
    end
  end

endmodule
