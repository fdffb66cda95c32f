// Testbench of the sequencer's float pipeline against the model's operations, one operation a cycle.

module fpu_tb;

  import aoa_seq_program_pkg::*;

  localparam int MAX_OPS = 20000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // DEVICE UNDER TEST
  logic               in_valid = 1'b0;
  opcode_t            in_op;
  logic [7:0]         in_dst;
  logic [34:0]        in_a, in_b, in_c, in_d;
  logic               in_n1, in_n2;
  logic [6:0]         import_source;
  logic signed [57:0] import_data;
  logic               wb_valid;
  logic [7:0]         wb_dst;
  logic [34:0]        wb_value;

  assign import_data = '0;

  aoa_seq_fpu dut (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (in_valid),
    .in_op         (in_op),
    .in_dst        (in_dst),
    .in_a          (in_a),
    .in_b          (in_b),
    .in_c          (in_c),
    .in_d          (in_d),
    .in_n1         (in_n1),
    .in_n2         (in_n2),
    .import_source (import_source),
    .import_data   (import_data),
    .wb_valid      (wb_valid),
    .wb_dst        (wb_dst),
    .wb_value      (wb_value)
  );

  // VECTORS
  logic [186:0] ops [MAX_OPS];
  string        folder = "build/seq/vectors";
  int           total  = 0;

  // CHECK
  // Results come back in issue order, LATENCY - 1 cycles after the operands.
  int errors  = 0;
  int checked = 0;
  int issued  = 0;

  always @(posedge clk) begin
    if (wb_valid) begin
      if (checked >= issued) begin
        errors++;
        $display("fpu_tb: result with no operation");
      end else if (wb_value !== ops[checked][34:0] || wb_dst !== 8'(checked)) begin
        errors++;
        if (errors <= 10) begin
          $display("fpu_tb: operation %0d (opcode %0d) gives %h, expected %h", checked, ops[checked][186:183],
                   wb_value, ops[checked][34:0]);
        end
      end
      checked++;
    end
  end

  // STIMULUS
  // A sign product reaches the pipeline as a product whose sign follows operand c, as the
  // sequencer issues it.
  initial begin
    void'($value$plusargs("vectors=%s", folder));
    $readmemh({folder, "/fpu.hex"}, ops);
    for (int i = 0; i < MAX_OPS; i++) begin
      if (^ops[i] !== 1'bx) begin
        total = i + 1;
      end
    end
    if (total == 0) begin
      $fatal(1, "fpu_tb: no usable vectors in %s", folder);
    end
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int i = 0; i < total; i++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_op    = ops[i][186:183] == 4'd2 ? OP_DOT : opcode_t'(ops[i][185:183]);
      in_dst   = 8'(i);
      in_a     = ops[i][182:148];
      in_b     = ops[i][147:113];
      in_c     = ops[i][186:183] == 4'd2 ? '0 : ops[i][112:78];
      in_d     = ops[i][186:183] == 4'd2 ? '0 : ops[i][77:43];
      in_n1    = ops[i][186:183] == 4'd2 ? ops[i][102] : ops[i][39];
      in_n2    = ops[i][35];
      issued++;
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (LATENCY + 2) @(negedge clk);
    if (checked != total) begin
      errors++;
      $display("fpu_tb: %0d results for %0d operations", checked, total);
    end
    $display("fpu_tb: %0d operations", total);
    if (errors != 0) begin
      $fatal(1, "fpu_tb: FAIL, %0d errors", errors);
    end
    $display("fpu_tb: PASS");
    $finish;
  end

endmodule
