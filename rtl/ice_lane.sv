// Crypto lane of Caraway-ICE with its op queue, AES loop, key store, context and response buffer.
module ice_lane
  import ice_pkg::*;
  import ice_lane_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clk_en,
  output logic busy,

  input  logic req_valid,
  output logic req_ready,
  input  logic [3:0] req_op,
  input  logic [5:0] req_flow,
  input  logic [2:0] req_key,
  input  logic req_aes256,
  input  logic [8:0] req_rob,
  input  logic [127:0] req_data,

  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [8:0] rsp_rob,
  output logic [127:0] rsp_data,

  input  logic scan_mode,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // SCAN GUARD
  // Scan flops are swapped in after the floorplan, and the chains run from the guard's
  // chain inputs to its scan_out gates.
  logic shift_enable;
  logic exit_reset;
  sram_guard_t sram_guard;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] chain_in;
  logic guard_flushed;
  /* verilator lint_on UNUSEDSIGNAL */

  ice_scan_guard #(
    .WORDS(LANE_SLOTS),
    .CHAINS(4)
  ) u_guard (
    .clk(clk),
    .chip_reset(!rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .shift_enable(shift_enable),
    .chain_in(chain_in),
    .sram_block(sram_guard.block),
    .scrub_enable(sram_guard.scrub_enable),
    .scrub_write(sram_guard.scrub_write),
    .scrub_address(sram_guard.scrub_address[5:0]),
    .exit_reset(exit_reset),
    .flushed(guard_flushed),
    .other_flushed(1'b0)
  );

  assign sram_guard.scrub_address[7:6] = 2'b0;

  // RESET, WAKE AND CLOCK GATE
  // Reset and wake are taken on the ungated clock, so the gate opens for a reset whatever
  // the top holds on clk_en. The guard's exit reset acts as the top's reset.
  logic reset;
  logic wake;
  logic gate_enable;
  logic gated_clk;

  always_ff @(posedge clk) begin
    reset <= !rst_n || exit_reset;
    wake <= clk_en;
  end

  assign gate_enable = wake || reset || busy;

  ice_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(shift_enable),
    .gated_clk(gated_clk)
  );

  // QUEUE AND ISSUE
  lane_req_t request;
  stage_status_t first_status;
  stage_status_t second_status;
  logic first_key_write;
  stage_status_t [LOOP_STAGES-1:0] loop_status;
  logic position_free;
  logic response_room;
  logic context_room0;
  logic context_room1;
  logic issue_valid;
  block_t issue_block;
  logic queued;
  logic queue_pending;

  assign request.op = req_op;
  assign request.flow = req_flow;
  assign request.key = req_key;
  assign request.aes256 = req_aes256;
  assign request.rob = req_rob;
  assign request.data = req_data;

  ice_lane_queue u_queue (
    .clk(gated_clk),
    .reset(reset),
    .test_enable(shift_enable),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .request(request),
    .flight_status({loop_status, second_status, first_status}),
    .first_key_write(first_key_write),
    .position_free(position_free),
    .response_room(response_room),
    .context_room0(context_room0),
    .context_room1(context_room1),
    .issue_valid(issue_valid),
    .issue_block(issue_block),
    .queued(queued),
    .pending(queue_pending)
  );

  // ENTRY STAGES
  logic read0;
  logic read1;
  logic [5:0] read_slot;
  logic [5:0] lookup_slot;
  logic [255:0] ctx0;
  logic [127:0] ctx1;
  logic entry_write0;
  logic entry_write1;
  logic [255:0] entry_data0;
  logic [127:0] entry_data1;
  logic [2:0] entry_key;
  logic [127:0] entry_round_key;
  logic key_write_valid;
  logic key_write_read;
  logic [3:0] key_write_number;
  logic [2:0] key_write_key;
  logic [127:0] key_write_data;
  logic [127:0] block_state;
  logic [127:0] block_side;
  exit_info_t block_info;
  logic reserve0;
  logic reserve1;
  logic reserve_response;
  logic entry_pending;

  ice_lane_entry u_entry (
    .clk(gated_clk),
    .reset(reset),
    .test_enable(shift_enable),
    .queued(queued),
    .issue_valid(issue_valid),
    .issue_block(issue_block),
    .first_status(first_status),
    .second_status(second_status),
    .first_key_write(first_key_write),
    .read0(read0),
    .read1(read1),
    .read_slot(read_slot),
    .lookup_slot(lookup_slot),
    .ctx0(ctx0),
    .ctx1(ctx1),
    .entry_write0(entry_write0),
    .entry_write1(entry_write1),
    .entry_data0(entry_data0),
    .entry_data1(entry_data1),
    .entry_key(entry_key),
    .entry_round_key(entry_round_key),
    .key_write_valid(key_write_valid),
    .key_write_read(key_write_read),
    .key_write_number(key_write_number),
    .key_write_key(key_write_key),
    .key_write_data(key_write_data),
    .block_state(block_state),
    .block_side(block_side),
    .block_info(block_info),
    .reserve0(reserve0),
    .reserve1(reserve1),
    .reserve_response(reserve_response),
    .pending(entry_pending)
  );

  // AES LOOP
  logic key_read_enable;
  logic [5:0] key_read_address;
  logic unit0_second_valid;
  logic unit1_first_valid;
  logic [ROUND_UNITS-1:0][127:0] unit_key;
  logic exit_valid;
  logic [127:0] exit_state;
  logic [127:0] exit_side;
  exit_info_t exit_info;
  logic loop_pending;

  ice_lane_loop u_loop (
    .clk(gated_clk),
    .reset(reset),
    .test_enable(shift_enable),
    .new_status(second_status),
    .new_state(block_state),
    .new_side(block_side),
    .new_info(block_info),
    .key_read_enable(key_read_enable),
    .key_read_address(key_read_address),
    .unit0_second_valid(unit0_second_valid),
    .unit1_first_valid(unit1_first_valid),
    .unit_key(unit_key),
    .stage_status(loop_status),
    .position_free(position_free),
    .exit_valid(exit_valid),
    .exit_state(exit_state),
    .exit_side(exit_side),
    .exit_info(exit_info),
    .pending(loop_pending)
  );

  // KEY STORE
  ice_key_store u_key_store (
    .clk(gated_clk),
    .reset(reset),
    .test_enable(shift_enable),
    .sram_guard(sram_guard),
    .read_enable(key_read_enable),
    .read_address(key_read_address),
    .unit0_second_valid(unit0_second_valid),
    .unit1_first_valid(unit1_first_valid),
    .unit0_key(unit_key[0]),
    .unit1_key(unit_key[1]),
    .entry_key(entry_key),
    .entry_round_key(entry_round_key),
    .write_valid(key_write_valid),
    .write_read(key_write_read),
    .write_number(key_write_number),
    .write_key(key_write_key),
    .write_data(key_write_data)
  );

  // CONTEXT
  logic context_pending;

  ice_context u_context (
    .clk(gated_clk),
    .reset(reset),
    .test_enable(shift_enable),
    .sram_guard(sram_guard),
    .read0(read0),
    .read1(read1),
    .read_slot(read_slot),
    .lookup_slot(lookup_slot),
    .ctx0(ctx0),
    .ctx1(ctx1),
    .entry_write0(entry_write0),
    .entry_write1(entry_write1),
    .entry_data0(entry_data0),
    .entry_data1(entry_data1),
    .exit_write0(exit_valid && exit_info.exit_write0),
    .exit_write1(exit_valid && exit_info.exit_write1),
    .exit_slot(exit_info.slot),
    .exit_data0({exit_state, exit_side}),
    .exit_data1(exit_state),
    .reserve0(reserve0),
    .reserve1(reserve1),
    .room0(context_room0),
    .room1(context_room1),
    .pending(context_pending)
  );

  // RESPONSES
  logic response_pending;

  ice_lane_out u_out (
    .clk(gated_clk),
    .reset(reset),
    .test_enable(shift_enable),
    .reserve(reserve_response),
    .room(response_room),
    .push(exit_valid && exit_info.response),
    .push_rob(exit_info.rob),
    .push_data(exit_state ^ exit_side),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_rob(rsp_rob),
    .rsp_data(rsp_data),
    .pending(response_pending)
  );

  // BUSY
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= (req_valid && req_ready) || queue_pending || entry_pending || loop_pending || context_pending || response_pending;
    end
  end

endmodule
