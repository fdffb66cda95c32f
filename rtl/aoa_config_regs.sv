// Status and scratch registers of the configuration space.
module aoa_config_regs
  import aoa_pkg::*;
#(
  parameter int ROT_LANES = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  inst_id,
  input  logic        write,
  input  logic [15:0] write_addr,
  input  logic [63:0] write_data,
  input  logic        job_accepted,
  input  logic [1:0]  jobs_dropped,   // jobs dropped at this edge, 0 to 2
  input  logic [31:0] results_sent,
  input  logic [15:0] read_addr,
  output logic [63:0] read_data
);

  logic [63:0] scratch;
  logic [31:0] accepted_count;
  logic [31:0] dropped_count;

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_count <= 32'd0;
      dropped_count  <= 32'd0;
    end else begin
      accepted_count <= accepted_count + {31'd0, job_accepted};
      dropped_count  <= dropped_count + {30'd0, jobs_dropped};
    end
  end

  // SCRATCH
  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= 64'd0;
    end else if (write && write_addr == CFG_SCRATCH) begin
      scratch <= write_data;
    end
  end

  // READ
  always_comb begin
    case (read_addr)
      CFG_ID:            read_data = {50'd0, inst_id, 4'(ROT_LANES), ID_VERSION};
      CFG_JOBS_ACCEPTED: read_data = {32'd0, accepted_count};
      CFG_JOBS_DROPPED:  read_data = {32'd0, dropped_count};
      CFG_RESULTS_SENT:  read_data = {32'd0, results_sent};
      CFG_SCRATCH:       read_data = scratch;
      default:           read_data = 64'd0;
    endcase
  end

endmodule
