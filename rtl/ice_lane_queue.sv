// Request register, op queue and issue rules of a lane.
module ice_lane_queue
  import ice_pkg::*;
  import ice_lane_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  input  logic req_valid,
  output logic req_ready,
  input  lane_req_t request,

  // blocks in flight: [0] and [1] the entry stages, then the loop stages in order
  input  stage_status_t [LOOP_STAGES+1:0] flight_status,
  input  logic first_key_write,             // a key write in the first entry stage
  input  logic position_free,
  input  logic response_room,
  input  logic context_room0,
  input  logic context_room1,

  output logic issue_valid,
  output block_t issue_block,
  output logic queued,                      // an entry is queued, from registers only
  output logic pending
);

  localparam int FLIGHT_STAGES = LOOP_STAGES + 2;
  localparam int LAST_UNIT_STAGE = FLIGHT_STAGES - 2;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  // Ops of one lane slot keep their order, and so do a key write and the ops of its key slot.
  function automatic logic conflicts(logic [3:0] later_op, logic [5:0] later_flow, logic [2:0] later_key,
                                     logic [3:0] earlier_op, logic [5:0] earlier_flow, logic [2:0] earlier_key);
    if (later_op == OP_KEY || earlier_op == OP_KEY) begin
      return (later_op == OP_KEY && earlier_op == OP_KEY) || later_key == earlier_key;
    end
    return later_flow == earlier_flow;
  endfunction

  // REQUEST REGISTER
  logic accept;
  logic held_valid;
  lane_req_t held;

  assign accept = req_valid && req_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      held <= request;
    end
  end

  // QUEUE STATE
  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [QUEUE_DEPTH-1:0] entry_second;
  lane_req_t entry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] older [QUEUE_DEPTH];     // older[i][j]: entry j came before entry i
  logic [QUEUE_DEPTH-1:0] depends [QUEUE_DEPTH];   // depends[i][j]: entry i waits for entry j to leave

  // QUEUE CLOCK
  // Everything but the request register runs on this gate. It opens for a request moving in,
  // a queued entry, a reset and the cycle after it, in which req_ready rises. Only registers
  // feed the enable, because the gate sits near the lane's clock root and sees the clock early.
  logic queue_enable;
  logic queue_clk;

  assign queued = |entry_valid;
  assign queue_enable = reset || held_valid || queued || !req_ready;

  ice_clock_gate u_queue_gate (
    .clk(clk),
    .enable(queue_enable),
    .test_enable(test_enable),
    .gated_clk(queue_clk)
  );

  // MATRIX CLOCK
  // The order and dependency bits are written one by one, and sets that small get no gate in
  // synthesis, so the matrices have an explicit gate that opens when a request moves in.
  logic matrix_clk;

  ice_clock_gate u_matrix_gate (
    .clk(queue_clk),
    .enable(held_valid),
    .test_enable(test_enable),
    .gated_clk(matrix_clk)
  );

  // READY ENTRIES
  block_t entry_block [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] ready;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      block_t block;
      logic access0;
      logic access1;
      logic waiting;
      logic resources;

      block = decode_block(entry[i], entry_second[i]);
      entry_block[i] = block;
      access0 = block.read0 || block.entry_write0 || block.exit_write0;
      access1 = block.read1 || block.entry_write1 || block.exit_write1;

      // A producer in the last unit on its last pass has its value forwarded in time.
      waiting = 1'b0;
      for (int stage = 0; stage < FLIGHT_STAGES; stage++) begin
        stage_status_t status;
        logic near_done;
        status = flight_status[stage];
        near_done = stage >= LAST_UNIT_STAGE && status.last;
        if (status.valid && block.loop && status.slot == block.slot) begin
          if (!near_done && ((status.exit_write0 && access0) || (status.exit_write1 && access1))) begin
            waiting = 1'b1;
          end
          if (status.aes256 != block.aes256) begin
            waiting = 1'b1;
          end
        end
        if (status.valid && block.key_write && status.key == block.key) begin
          waiting = 1'b1;
        end
      end

      // Key writes issue at least two cycles apart. The second block of an even key then
      // writes after the odd key read by its first block has reached the key store's register.
      if (block.key_write && first_key_write) begin
        waiting = 1'b1;
      end

      // A key write takes an empty position so that its SRAM cycle is free.
      resources = 1'b1;
      if ((block.loop || block.key_write) && !position_free) begin
        resources = 1'b0;
      end
      if (block.response && !response_room) begin
        resources = 1'b0;
      end
      if ((block.entry_write0 || block.exit_write0) && !context_room0) begin
        resources = 1'b0;
      end
      if ((block.entry_write1 || block.exit_write1) && !context_room1) begin
        resources = 1'b0;
      end

      ready[i] = entry_valid[i] && !(|(depends[i] & entry_valid)) && !waiting && resources;
    end
  end

  // OLDEST READY ENTRY
  logic [QUEUE_DEPTH-1:0] grant;
  logic [QUEUE_DEPTH-1:0] leaving;

  always_comb begin
    issue_block = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      grant[i] = ready[i] && !(|(ready & older[i]));
      leaving[i] = grant[i] && !(two_blocks(entry[i].op, entry[i].flow[3:0]) && !entry_second[i]);
      issue_block = issue_block | ({$bits(block_t){grant[i]}} & entry_block[i]);
    end
  end

  assign issue_valid = |grant;

  // ALLOCATION
  logic [$clog2(QUEUE_DEPTH)-1:0] free_index;
  logic [QUEUE_DEPTH-1:0] remaining;

  always_comb begin
    free_index = '0;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_index = i[$clog2(QUEUE_DEPTH)-1:0];
      end
    end
  end

  assign remaining = entry_valid & ~leaving;

  always_ff @(posedge queue_clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= remaining;
      if (held_valid) begin
        entry_valid[free_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (grant[i]) begin
        entry_second[i] <= 1'b1;
      end
    end

    if (held_valid) begin
      entry[free_index] <= held;
      entry_second[free_index] <= 1'b0;
    end
  end

  always_ff @(posedge matrix_clk) begin
    if (held_valid) begin
      older[free_index] <= remaining;
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        depends[free_index][j] <= remaining[j] && conflicts(held.op, held.flow, held.key, entry[j].op, entry[j].flow, entry[j].key);
      end
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (i != 32'(free_index)) begin
          older[i][free_index] <= 1'b0;
          depends[i][free_index] <= 1'b0;
        end
      end
    end
  end

  // REQUEST READY
  // The ready is registered, so it must leave room for a request taken in this cycle.
  logic [COUNT_BITS-1:0] count_next;
  logic ready_next;

  always_comb begin
    count_next = COUNT_BITS'(held_valid);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      count_next = count_next + COUNT_BITS'(remaining[i]);
    end
  end

  assign ready_next = 32'(count_next) + 32'(req_ready) <= QUEUE_DEPTH - 1;

  always_ff @(posedge queue_clk) begin
    if (reset) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ready_next;
    end
  end

  assign pending = held_valid || queued;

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

  // No register behind the queue gate may load while the gate is closed.
  always_ff @(posedge clk) begin
    if (checks_armed) begin
      if (!queue_enable) begin
        assert (!reset && !held_valid && !(|grant) && req_ready == ready_next)
          else $error("queue register loads while the queue clock is closed");
      end
    end
  end
`endif

endmodule
