// Register ring node of the engine, on ring_clk.
module ice_ring_node
  import ice_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_reset,
  input  logic core_reset,              // core reset seen on ring_clk

  input  logic ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic ring_out_valid,
  output logic [31:0] ring_out_data,

  // Requests toward the core
  output logic request_valid,
  output logic [1:0] request_kind,
  output logic [7:0] request_flow,
  output logic [16:0] request_data,
  output logic [127:0] commit_key,
  input  logic request_pop,
  input  logic handshake_busy,

  // Results from the core
  input  logic result_valid,
  input  logic [1:0] result_kind,
  input  logic result_busy,
  input  logic [16:0] result_data
);

  localparam logic [1:0] KIND_FLOW = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_KEY = 2'd2;

  localparam logic [2:0] TAKEN_FLOW = 3'd0;
  localparam logic [2:0] TAKEN_KEY_DATA = 3'd1;
  localparam logic [2:0] TAKEN_COMMIT = 3'd2;
  localparam logic [2:0] TAKEN_TABLE_READ = 3'd3;
  localparam logic [2:0] TAKEN_STATUS = 3'd4;
  localparam logic [2:0] TAKEN_READ_DATA = 3'd5;

  // COMMAND DECODE
  // The accept bit is decided on the incoming command word itself, because every word
  // leaves the node one cycle after it arrives.
  logic expect_data;
  logic is_command;
  logic is_data;
  logic node_match;
  logic command_write;
  logic [15:0] address;
  logic is_flow;
  logic is_key_data;
  logic is_commit;
  logic is_table_read;
  logic is_status;
  logic is_read_data;
  logic [2:0] reserved;
  logic commit_busy;
  logic queue_room;
  logic accept;

  assign is_command = ring_in_valid & ~expect_data;
  assign is_data = ring_in_valid & expect_data;
  assign node_match = ring_in_data[31:28] == RING_NODE_ID;
  assign command_write = ring_in_data[26];
  assign address = ring_in_data[15:0];
  assign is_flow = address[15:8] == RING_ADDR_FLOW[15:8];
  assign is_key_data = address[15:2] == RING_ADDR_KEY_DATA[15:2];
  assign is_commit = address == RING_ADDR_KEY_COMMIT;
  assign is_table_read = address == RING_ADDR_TABLE_READ;
  assign is_status = address == RING_ADDR_STATUS;
  assign is_read_data = address == RING_ADDR_READ_DATA;

  assign queue_room = (reserved != 3'd4) & ~core_reset;

  always_comb begin
    accept = 1'b0;
    if (is_command & node_match) begin
      if (command_write)
        accept = is_key_data
               | is_status
               | (is_flow & queue_room)
               | (is_table_read & queue_room)
               | (is_commit & queue_room & ~commit_busy);
      else
        accept = is_status | is_read_data;
    end
  end

  // COMMAND REGISTER
  logic taken;
  logic taken_write;
  logic [2:0] taken_register;
  logic [7:0] taken_index;

  always_ff @(posedge ring_clk)
    if (ring_reset) begin
      expect_data <= 1'b0;
      taken <= 1'b0;
    end else begin
      expect_data <= is_command;
      if (is_command)
        taken <= accept;
    end

  always_ff @(posedge ring_clk)
    if (is_command & accept) begin
      taken_write <= command_write;
      taken_index <= address[7:0];
      if (is_flow)
        taken_register <= TAKEN_FLOW;
      else if (is_key_data)
        taken_register <= TAKEN_KEY_DATA;
      else if (is_commit)
        taken_register <= TAKEN_COMMIT;
      else if (is_table_read)
        taken_register <= TAKEN_TABLE_READ;
      else if (is_status)
        taken_register <= TAKEN_STATUS;
      else
        taken_register <= TAKEN_READ_DATA;
    end

  // PASS-THROUGH
  logic lost;
  logic reset_seen;
  logic flow_busy;
  logic read_valid;
  logic [16:0] read_data;
  logic pending;
  logic replace;
  logic [31:0] register_value;

  // A result is applied to STATUS and READ_DATA one edge after the handshake clears, so
  // pending covers that cycle too.
  assign pending = (reserved != 3'd0) | handshake_busy | result_valid;

  assign replace = is_data & taken & ~taken_write;
  assign register_value = (taken_register == TAKEN_STATUS)
                        ? {26'b0, reset_seen, read_valid, core_reset, pending, flow_busy, lost}
                        : {15'b0, read_data};

  always_ff @(posedge ring_clk)
    if (ring_reset)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= ring_in_valid;

  always_ff @(posedge ring_clk)
    if (ring_in_valid) begin
      if (replace)
        ring_out_data <= register_value;
      else
        ring_out_data <= {ring_in_data[31:28], ring_in_data[27] | accept, ring_in_data[26:0]};
    end

  // WRITE ACTIONS
  // A write acts in the cycle after its data word, taking the word from the output register.
  logic action;
  logic [31:0] word;
  logic queue_push;
  logic [1:0] push_kind;
  logic [7:0] push_flow;

  assign word = ring_out_data;

  always_ff @(posedge ring_clk)
    if (ring_reset)
      action <= 1'b0;
    else
      action <= is_data & taken & taken_write;

  assign queue_push = action & ~core_reset
                    & (taken_register == TAKEN_FLOW | taken_register == TAKEN_COMMIT | taken_register == TAKEN_TABLE_READ);

  always_comb begin
    push_kind = KIND_FLOW;
    push_flow = taken_index;
    if (taken_register == TAKEN_COMMIT)
      push_kind = KIND_KEY;
    else if (taken_register == TAKEN_TABLE_READ) begin
      push_kind = KIND_READ;
      push_flow = word[7:0];
    end
  end

  // KEY DATA
  logic [31:0] key_words [4];

  for (genvar j = 0; j < 4; j++) begin : g_key_word
    always_ff @(posedge ring_clk)
      if (action && taken_register == TAKEN_KEY_DATA && taken_index[1:0] == 2'(j))
        key_words[j] <= word;
  end

  always_ff @(posedge ring_clk)
    if (queue_push && taken_register == TAKEN_COMMIT)
      commit_key <= {key_words[0], key_words[1], key_words[2], key_words[3]};

  // REQUEST QUEUE
  // Reserved counts accepted requests from the command word on, so that room is never promised twice.
  logic [1:0] entry_kind [4];
  logic [7:0] entry_flow [4];
  logic [16:0] entry_data [4];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] reads_waiting;            // TABLE_READs in the FIFO or the handshake
  logic reserve;
  logic read_taken;
  logic read_result;

  assign read_taken = action & (taken_register == TAKEN_TABLE_READ);
  assign read_result = result_valid & (result_kind == KIND_READ);

  assign reserve = is_command & accept & command_write & (is_flow | is_commit | is_table_read);

  for (genvar i = 0; i < 4; i++) begin : g_entry
    always_ff @(posedge ring_clk)
      if (queue_push && write_pointer[1:0] == 2'(i)) begin
        entry_kind[i] <= push_kind;
        entry_flow[i] <= push_flow;
        entry_data[i] <= word[16:0];
      end
  end

  always_ff @(posedge ring_clk)
    if (ring_reset | core_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      reserved <= '0;
      reads_waiting <= '0;
    end else begin
      if (queue_push)
        write_pointer <= write_pointer + 3'd1;
      if (request_pop)
        read_pointer <= read_pointer + 3'd1;
      reserved <= reserved + 3'(reserve) - 3'(request_pop);
      reads_waiting <= reads_waiting + 3'(read_taken) - 3'(read_result);
    end

  assign request_valid = write_pointer != read_pointer;
  assign request_kind = entry_kind[read_pointer[1:0]];
  assign request_flow = entry_flow[read_pointer[1:0]];
  assign request_data = entry_data[read_pointer[1:0]];

  // STATUS
  logic status_write;
  logic read_last;
  logic drop;

  assign status_write = action & (taken_register == TAKEN_STATUS);

  // Only the answer to the newest TABLE_READ may set read_valid, since an earlier one can
  // come back after a later one has been taken. A TABLE_READ that a core reset drops before
  // the FIFO still clears read_valid.
  assign read_last = read_result & (reads_waiting == 3'd1) & ~read_taken;

  assign drop = core_reset & ((reserved != 3'd0) | handshake_busy | (action & taken_register != TAKEN_KEY_DATA & taken_register != TAKEN_STATUS));

  // A ring reset clears the FIFO, so it leaves lost and reset_seen set.
  always_ff @(posedge ring_clk)
    if (ring_reset) begin
      lost <= 1'b1;
      reset_seen <= 1'b1;
      flow_busy <= 1'b0;
      read_valid <= 1'b0;
      commit_busy <= 1'b0;
    end else begin
      lost <= (lost & ~(status_write & word[0])) | drop;
      reset_seen <= (reset_seen & ~(status_write & word[5])) | core_reset;
      flow_busy <= (flow_busy & ~(status_write & word[1]))
                 | (result_valid & result_kind == KIND_FLOW & result_busy);
      if (read_taken)
        read_valid <= 1'b0;
      else if (read_last)
        read_valid <= 1'b1;
      if (core_reset | (result_valid & result_kind == KIND_KEY))
        commit_busy <= 1'b0;
      else if (is_command & accept & command_write & is_commit)
        commit_busy <= 1'b1;
    end

  always_ff @(posedge ring_clk)
    if (ring_reset)
      read_data <= '0;
    else if (read_last)
      read_data <= result_data;

endmodule
