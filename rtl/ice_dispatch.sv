// Dispatch queue, shared lane request bus, reorder allocation and lane clock enables.
module ice_dispatch
  import ice_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic lane_reset,

  // Beat data, written when the flow table issues the beat
  input  logic issue,
  input  logic [127:0] issue_data,
  input  logic [7:0] issue_id,
  output logic queue_space,

  // Classified beat from the flow table
  input  logic item_valid,
  input  logic item_skip,
  input  logic item_error,
  input  logic [3:0] item_op,
  input  logic item_counter_first,
  input  logic [1:0] item_lane,
  input  logic [5:0] item_slot,
  input  logic [2:0] item_key,
  input  logic item_aes256,
  input  logic item_last,
  input  logic item_aad_first,
  input  logic item_aad_last,
  input  logic [15:0] item_aad_length,

  // Key write from the configuration unit
  input  logic key_valid,
  input  logic [1:0] key_lane,
  input  logic [2:0] key_slot,
  input  logic [3:0] key_round,
  input  logic [127:0] key_data,
  output logic key_taken,

  // Reorder allocation
  input  logic [8:0] alloc_index,
  input  logic alloc_room_one,
  input  logic alloc_room_two,
  output logic alloc,
  output logic alloc_two,
  output logic [10:0] alloc_info_first,   // error, tag beat, last, flow
  output logic [10:0] alloc_info_second,

  // Lanes
  output logic [3:0] clk_en,
  input  logic [3:0] busy,
  output logic [3:0] req_valid,
  input  logic [3:0] req_ready,
  output lane_req_t req,

  input  logic test_enable
);

  // QUEUE
  // Four entries cover the beats in the two flow-table stages while the head waits a cycle,
  // so the flow table can issue one beat a cycle against a count that ignores this cycle's pop.
  logic [127:0] queue_data [4];
  logic [7:0] queue_id [4];
  logic [3:0] queue_ready;
  logic queue_skip [4];
  logic queue_error [4];
  logic [3:0] queue_op [4];
  logic queue_counter_first [4];
  logic [1:0] queue_lane [4];
  logic [5:0] queue_slot [4];
  logic [2:0] queue_key [4];
  logic queue_aes256 [4];
  logic queue_last [4];
  logic queue_aad_first [4];
  logic queue_aad_last [4];
  logic [15:0] queue_aad_length [4];

  logic [2:0] write_pointer;
  logic [2:0] item_pointer;
  logic [2:0] read_pointer;
  logic [2:0] queue_count;
  logic pop;

  assign queue_count = write_pointer - read_pointer;
  assign queue_space = queue_count != 3'd4;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    always_ff @(posedge clk)
      if (issue && write_pointer[1:0] == 2'(i)) begin
        queue_data[i] <= issue_data;
        queue_id[i] <= issue_id;
      end

    always_ff @(posedge clk)
      if (item_valid && item_pointer[1:0] == 2'(i)) begin
        queue_skip[i] <= item_skip;
        queue_error[i] <= item_error;
        queue_op[i] <= item_op;
        queue_counter_first[i] <= item_counter_first;
        queue_lane[i] <= item_lane;
        queue_slot[i] <= item_slot;
        queue_key[i] <= item_key;
        queue_aes256[i] <= item_aes256;
        queue_last[i] <= item_last;
        queue_aad_first[i] <= item_aad_first;
        queue_aad_last[i] <= item_aad_last;
        queue_aad_length[i] <= item_aad_length;
      end

    always_ff @(posedge clk)
      if (reset)
        queue_ready[i] <= 1'b0;
      else if (item_valid && item_pointer[1:0] == 2'(i))
        queue_ready[i] <= 1'b1;
      else if (pop && read_pointer[1:0] == 2'(i))
        queue_ready[i] <= 1'b0;
  end

  always_ff @(posedge clk)
    if (reset) begin
      write_pointer <= '0;
      item_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (issue)
        write_pointer <= write_pointer + 3'd1;
      if (item_valid)
        item_pointer <= item_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
    end

  // HEAD
  logic [1:0] head;
  logic head_ready;
  logic head_skip;
  logic head_error;
  logic [3:0] head_op;
  logic head_counter_first;
  logic head_needs_bus;
  logic [7:0] head_id;
  logic head_last;

  assign head = read_pointer[1:0];
  assign head_ready = queue_ready[head];
  assign head_skip = queue_skip[head];
  assign head_error = queue_error[head];
  assign head_op = queue_op[head];
  assign head_counter_first = queue_counter_first[head];
  assign head_needs_bus = ~head_skip & ~head_error;
  assign head_id = queue_id[head];
  assign head_last = queue_last[head];

  // REORDER ENTRIES OF THE HEAD
  logic head_alloc_one;
  logic head_alloc_two;

  always_comb begin
    head_alloc_one = 1'b0;
    head_alloc_two = 1'b0;
    case (head_op)
      OP_XTS_DATA,
      OP_CCM_DATA,
      OP_CCM_B0_FINAL,
      OP_CCM_AAD_FINAL:
        head_alloc_one = 1'b1;
      OP_CCM_DATA_FINAL:
        head_alloc_two = 1'b1;
      default: ;
    endcase
  end

  // BUS ARBITRATION
  // A key write waits one cycle after it appears, so that its lane's clock enable leads it.
  logic bus_transfer;
  logic bus_free;
  logic key_waited;
  logic key_clear;
  logic phase;
  logic take_key;
  logic load_counter;
  logic load_op;
  logic take_error;
  logic op_room;

  assign bus_transfer = |(req_valid & req_ready);
  assign bus_free = ~|req_valid | bus_transfer;

  assign take_key = key_valid & key_waited & key_clear & bus_free;
  assign op_room = head_alloc_two ? alloc_room_two : (~head_alloc_one | alloc_room_one);
  assign load_counter = ~take_key & bus_free & head_ready & head_needs_bus & head_counter_first & ~phase;
  assign load_op = ~take_key & bus_free & head_ready & head_needs_bus
                 & (~head_counter_first | phase) & op_room;
  assign take_error = head_ready & head_error & alloc_room_one;
  assign pop = load_op | take_error | (head_ready & head_skip);
  assign key_taken = take_key;

  always_ff @(posedge clk)
    if (reset) begin
      key_waited <= 1'b0;
      phase <= 1'b0;
    end else begin
      key_waited <= key_valid & ~take_key;
      if (load_counter)
        phase <= 1'b1;
      else if (load_op)
        phase <= 1'b0;
    end

  // KEY WRITE ORDER
  // A key write goes ahead of the queue, but never ahead of an op of its lane and key slot
  // that the queue held when the key write arrived, since that op may be a record's last
  // under the old key. Entries held at arrival are flagged, and the key write waits while a
  // flagged entry is not yet classified or uses its lane and key slot. Beats before the flow
  // table need no flag: software disables every flow of the slot first, and that table write
  // is refused while a beat of the flow waits there. The key write also stays out from
  // between the A0 and B0 of a CCM header of its slot.
  logic key_arrives;
  logic [3:0] held_entries;
  logic [3:0] flagged;
  logic [3:0] blocking;
  logic head_matches;

  assign key_arrives = key_valid & ~key_waited;

  always_comb
    for (int i = 0; i < 4; i++) begin
      logic [1:0] distance;
      distance = 2'(i) - read_pointer[1:0];
      held_entries[i] = {1'b0, distance} < queue_count & ~(pop & read_pointer[1:0] == 2'(i));
      blocking[i] = flagged[i] & (~queue_ready[i]
                  | (~queue_skip[i] & ~queue_error[i] & queue_lane[i] == key_lane & queue_key[i] == key_slot));
    end

  assign head_matches = queue_lane[head] == key_lane & queue_key[head] == key_slot;
  assign key_clear = ~|blocking & ~(phase & head_matches);

  always_ff @(posedge clk)
    if (reset)
      flagged <= '0;
    else if (key_arrives)
      flagged <= held_entries;
    else
      for (int i = 0; i < 4; i++)
        if (pop && read_pointer[1:0] == 2'(i))
          flagged[i] <= 1'b0;

  // ALLOCATION
  assign alloc = take_error | (load_op & (head_alloc_one | head_alloc_two));
  assign alloc_two = load_op & head_alloc_two;

  always_comb begin
    alloc_info_first = {3'b000, head_id};
    alloc_info_second = {3'b011, head_id};
    if (head_error)
      alloc_info_first[10:8] = 3'b101;
    else if (head_op == OP_XTS_DATA)
      alloc_info_first[8] = head_last;
    else if (head_op == OP_CCM_B0_FINAL || head_op == OP_CCM_AAD_FINAL)
      alloc_info_first[10:8] = 3'b011;
  end

  // FORMATTING
  logic [127:0] head_block;
  logic head_aad;

  assign head_aad = head_op == OP_CCM_AAD || head_op == OP_CCM_AAD_FINAL;

  ice_ccm_format u_format (
    .block_in(queue_data[head]),
    .counter_block(head_counter_first & ~phase),
    .first_block(head_counter_first & phase),
    .aad_block(head_aad),
    .aad_first(queue_aad_first[head]),
    .aad_last(queue_aad_last[head]),
    .aad_length(queue_aad_length[head]),
    .block_out(head_block)
  );

  // REQUEST REGISTER
  logic bus_load;
  logic [1:0] load_lane;

  assign bus_load = take_key | load_counter | load_op;
  assign load_lane = take_key ? key_lane : queue_lane[head];

  always_ff @(posedge clk)
    if (reset)
      req_valid <= '0;
    else if (bus_load)
      req_valid <= 4'b1 << load_lane;
    else if (bus_transfer)
      req_valid <= '0;

  // The request register has a gate of its own. Its load waits on the lanes' ready, which
  // synthesis cannot time across the lane boundary, so it would infer no gate there. The gate
  // opens whenever a key write or a head op may take the bus, which covers every load.
  logic request_wanted;
  logic request_clk;

  assign request_wanted = (key_valid & key_waited) | (head_ready & head_needs_bus);

  ice_clock_gate u_request_gate (
    .clk(clk),
    .enable(request_wanted),
    .test_enable(test_enable),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk)
    if (bus_load) begin
      if (take_key) begin
        req.op <= OP_KEY;
        req.flow <= {2'b00, key_round};
        req.key <= key_slot;
        req.aes256 <= 1'b0;
        req.data <= key_data;
      end else begin
        req.op <= load_counter ? OP_CCM_A0 : head_op;
        req.flow <= queue_slot[head];
        req.key <= queue_key[head];
        req.aes256 <= queue_aes256[head];
        req.data <= head_block;
      end
      req.rob <= alloc_index;
    end

  // LANE CLOCK ENABLES
  // The enable stays up for two cycles after a transfer, which covers the registered busy.
  logic [3:0] sent;
  logic [3:0] sent_before;
  logic [3:0] wanted;

  always_comb
    for (int n = 0; n < 4; n++) begin
      wanted[n] = req_valid[n]
                | (item_valid & ~item_skip & ~item_error & item_lane == 2'(n))
                | (key_valid & key_lane == 2'(n));
      for (int i = 0; i < 4; i++)
        wanted[n] = wanted[n] | (queue_ready[i] & ~queue_skip[i] & ~queue_error[i] & queue_lane[i] == 2'(n));
    end

  always_ff @(posedge clk)
    if (reset) begin
      sent <= '0;
      sent_before <= '0;
      clk_en <= '1;
    end else begin
      sent <= req_valid & req_ready;
      sent_before <= sent;
      clk_en <= {4{lane_reset}} | busy | wanted | sent | sent_before;
    end

endmodule
