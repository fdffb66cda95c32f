// Two-entry queue of configuration responses.
module aoa_response_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [15:0] push_addr,
  input  logic [63:0] push_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [15:0] head_addr,
  output logic [63:0] head_data,
  output logic        room
);

  logic [15:0] addr [2];
  logic [63:0] data [2];
  logic        write_ptr;
  logic        read_ptr;
  logic [1:0]  count;

  assign head_valid = count != 2'd0;
  assign room       = count != 2'd2;
  assign head_addr  = addr[read_ptr];
  assign head_data  = data[read_ptr];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
      count     <= 2'd0;
    end else begin
      if (push) begin
        write_ptr <= !write_ptr;
      end
      if (pop) begin
        read_ptr <= !read_ptr;
      end
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      addr[write_ptr] <= push_addr;
      data[write_ptr] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !room))
        else $error("aoa_response_queue: response pushed into a full queue");
    end
  end

endmodule
