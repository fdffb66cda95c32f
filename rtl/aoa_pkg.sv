// Constants shared by the units of the angle-of-arrival macro.
package aoa_pkg;

  // SCHEDULE
  localparam int JOB_INTERVAL   = 17700;  // cycles between admissions
  localparam int RESULT_LATENCY = 26600;  // last beat accepted to result header at the east pins

  // STREAM WIDTHS
  localparam int JOB_DATA_W = 128;
  localparam int RES_DATA_W = 64;
  localparam int USER_W     = 8;

  // JOB PACKET
  localparam int JOB_DATA_BEATS = 128;
  localparam int PATHS_MAX      = 4;
  localparam int JOB_ID_W       = 16;
  localparam int TIMESTAMP_W    = 64;
  localparam int NPATHS_W       = 3;

  // TUSER FIELDS
  localparam int USER_INST_LSB  = 0;
  localparam int USER_KIND_LSB  = 2;
  localparam int USER_FIRST_BIT = 4;

  localparam logic [1:0] JOB_KIND_JOB    = 2'd0;
  localparam logic [1:0] JOB_KIND_CFG_WR = 2'd1;
  localparam logic [1:0] JOB_KIND_CFG_RD = 2'd2;
  localparam logic [1:0] KIND_ABORT      = 2'd3;

  localparam logic [1:0] RES_KIND_RESULT   = 2'd0;
  localparam logic [1:0] RES_KIND_RESPONSE = 2'd1;

  // CONFIGURATION SPACE
  localparam logic [15:0] CFG_ID            = 16'h0200;
  localparam logic [15:0] CFG_JOBS_ACCEPTED = 16'h0201;
  localparam logic [15:0] CFG_JOBS_DROPPED  = 16'h0202;
  localparam logic [15:0] CFG_RESULTS_SENT  = 16'h0203;
  localparam logic [15:0] CFG_SCRATCH       = 16'h0204;
  localparam logic [7:0]  ID_VERSION        = 8'd1;

  // RESULT QUEUE
  localparam int RES_QUEUE_BEATS = 2 * (2 + PATHS_MAX);  // two results of at most six beats
  localparam int RESP_QUEUE_SIZE = 2;

endpackage
