// Response buffer of a lane toward the reorder buffer, with a place reserved for every issued response.
module ice_lane_out
  import ice_pkg::*;
  import ice_lane_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  input  logic reserve,
  output logic room,

  input  logic push,
  input  logic [ROB_INDEX_BITS-1:0] push_rob,
  input  logic [127:0] push_data,

  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [ROB_INDEX_BITS-1:0] rsp_rob,
  output logic [127:0] rsp_data,

  output logic pending
);

  localparam int FIFO_DEPTH = RESPONSE_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);
  localparam int COUNT_BITS = $clog2(RESPONSE_DEPTH + 1);
  localparam int WIDTH = ROB_INDEX_BITS + 128;

  // BUFFER CLOCK
  // The buffer changes only for a reservation, a push, a held response or a queued one.
  logic fifo_empty;
  logic buffer_enable;
  logic buffer_clk;

  assign buffer_enable = reset || reserve || push || rsp_valid || !fifo_empty;

  ice_clock_gate u_buffer_gate (
    .clk(clk),
    .enable(buffer_enable),
    .test_enable(test_enable),
    .gated_clk(buffer_clk)
  );

  // RESERVATIONS
  // A place is held from issue until the response leaves, because the loop cannot stop
  // for a full buffer. The reservation is taken in the first entry stage, and that stage
  // counts as reserved already.
  logic [COUNT_BITS-1:0] committed;
  logic pop;

  assign pop = rsp_valid && rsp_ready;

  always_ff @(posedge buffer_clk) begin
    if (reset) begin
      committed <= '0;
    end else begin
      committed <= committed + COUNT_BITS'(reserve) - COUNT_BITS'(pop);
    end
  end

  assign room = 32'(committed) + 32'(reserve) < RESPONSE_DEPTH;
  assign pending = committed != '0;

  // FIFO BEHIND THE OUTPUT REGISTER
  logic [WIDTH-1:0] fifo_data [FIFO_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] fifo_count;
  logic output_load;
  logic fifo_write;
  logic fifo_read;

  assign fifo_empty = fifo_count == '0;
  assign output_load = (!rsp_valid || pop) && (push || !fifo_empty);
  assign fifo_read = output_load && !fifo_empty;
  assign fifo_write = push && !(output_load && fifo_empty);

  function automatic logic [POINTER_BITS-1:0] advance(logic [POINTER_BITS-1:0] pointer);
    return 32'(pointer) == FIFO_DEPTH - 1 ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge buffer_clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_write) begin
        write_pointer <= advance(write_pointer);
      end
      if (fifo_read) begin
        read_pointer <= advance(read_pointer);
      end
      fifo_count <= fifo_count + COUNT_BITS'(fifo_write) - COUNT_BITS'(fifo_read);
    end
  end

  always_ff @(posedge buffer_clk) begin
    if (fifo_write) begin
      fifo_data[write_pointer] <= {push_rob, push_data};
    end
  end

  // OUTPUT REGISTER
  logic [WIDTH-1:0] fifo_head;

  always_comb begin
    fifo_head = fifo_data[0];
    for (int i = 1; i < FIFO_DEPTH; i++) begin
      if (32'(read_pointer) == i) begin
        fifo_head = fifo_data[i];
      end
    end
  end

  always_ff @(posedge buffer_clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
    end else if (!rsp_valid || pop) begin
      rsp_valid <= push || !fifo_empty;
    end
  end

  always_ff @(posedge buffer_clk) begin
    if (output_load) begin
      if (fifo_empty) begin
        {rsp_rob, rsp_data} <= {push_rob, push_data};
      end else begin
        {rsp_rob, rsp_data} <= fifo_head;
      end
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  // The checks start after the first reset, since a random start state breaks them before it.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed) begin
      if (!buffer_enable) begin
        assert (!reset && !reserve && !pop && !fifo_write && !fifo_read && !output_load)
          else $error("response buffer loads while the buffer clock is closed");
      end
    end
  end
`endif

endmodule
