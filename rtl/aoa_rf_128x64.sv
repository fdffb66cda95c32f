// Two-port register file macro of 128 words of 64 bits with a bit write mask.
module aoa_rf_128x64 (
  input  logic        clk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

  // The macro gives no defined read data when one address is read and written at the same edge.
  always_ff @(posedge clk) begin
    if (wen && ren) begin
      assert (waddr != raddr)
        else $error("aoa_rf_128x64: read and write of address %0d in one cycle", raddr);
    end
  end

endmodule
