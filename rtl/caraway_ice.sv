// Caraway-ICE top level: stream path, reorder buffer, register ring and four lanes.
module caraway_ice
  import ice_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [7:0] s_axis_tid,
  input  logic s_axis_tlast,

  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [7:0] m_axis_tid,
  output logic m_axis_tlast,
  output logic [1:0] m_axis_tuser,

  input  logic ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic ring_out_valid,
  output logic [31:0] ring_out_data,

  input  logic scan_mode,
  input  logic scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // RESETS
  logic core_run;
  logic ring_run;
  logic core_run_ring;
  logic ring_run_core;
  logic core_reset;
  logic ring_reset;
  logic core_reset_ring;
  logic ring_reset_core;
  logic lane_rst_n;

  ice_sync u_core_reset_sync (
    .clk(clk),
    .async_in(rst_n),
    .sync_out(core_run)
  );

  ice_sync u_ring_reset_sync (
    .clk(ring_clk),
    .async_in(ring_rst_n),
    .sync_out(ring_run)
  );

  ice_sync u_core_reset_ring_sync (
    .clk(ring_clk),
    .async_in(rst_n),
    .sync_out(core_run_ring)
  );

  ice_sync u_ring_reset_core_sync (
    .clk(clk),
    .async_in(ring_rst_n),
    .sync_out(ring_run_core)
  );

  // SCAN GUARDS
  // One guard a clock domain. Each opens only once the other has flushed, and its exit
  // reset acts as both resets in its domain. The lanes have guards of their own.
  logic core_shift_enable;
  logic core_exit_reset;
  logic ring_exit_reset;
  logic core_flushed;
  logic ring_flushed;
  sram_guard_t sram_guard;
  /* verilator lint_off UNUSEDSIGNAL */
  logic ring_shift_enable;
  logic [2:0] core_chain_in;
  logic ring_chain_in;
  logic ring_sram_block;
  logic ring_scrub_enable;
  logic ring_scrub_write;
  logic [7:0] ring_scrub_address;
  /* verilator lint_on UNUSEDSIGNAL */

  ice_scan_guard #(
    .WORDS(FLOWS),
    .CHAINS(3),
    .INTERLOCK(1'b1)
  ) u_core_guard (
    .clk(clk),
    .chip_reset(~core_run),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[18:16]),
    .scan_out(scan_out[18:16]),
    .shift_enable(core_shift_enable),
    .chain_in(core_chain_in),
    .sram_block(sram_guard.block),
    .scrub_enable(sram_guard.scrub_enable),
    .scrub_write(sram_guard.scrub_write),
    .scrub_address(sram_guard.scrub_address),
    .exit_reset(core_exit_reset),
    .flushed(core_flushed),
    .other_flushed(ring_flushed)
  );

  // The ring domain has no SRAM. It counts as the core does, so that both finish together.
  ice_scan_guard #(
    .WORDS(FLOWS),
    .CHAINS(1),
    .SRAMS(1'b0),
    .INTERLOCK(1'b1)
  ) u_ring_guard (
    .clk(ring_clk),
    .chip_reset(~ring_run),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[19]),
    .scan_out(scan_out[19]),
    .shift_enable(ring_shift_enable),
    .chain_in(ring_chain_in),
    .sram_block(ring_sram_block),
    .scrub_enable(ring_scrub_enable),
    .scrub_write(ring_scrub_write),
    .scrub_address(ring_scrub_address),
    .exit_reset(ring_exit_reset),
    .flushed(ring_flushed),
    .other_flushed(core_flushed)
  );

  // A pulse on scan_mode may be seen by one domain's guard alone. Each exit reset is therefore
  // taken into the other domain as that domain's view of the reset, so that the ring node sets
  // STATUS.reset_seen after a core exit reset, and the core clears its half of the ring handshake
  // after a ring exit reset. Each is held in a register of its own domain before its synchronizer.
  logic core_exit_held;
  logic ring_exit_held;
  logic core_exit_ring;
  logic ring_exit_core;

  always_ff @(posedge clk)
    core_exit_held <= core_exit_reset;

  always_ff @(posedge ring_clk)
    ring_exit_held <= ring_exit_reset;

  ice_sync u_core_exit_ring_sync (
    .clk(ring_clk),
    .async_in(core_exit_held),
    .sync_out(core_exit_ring)
  );

  ice_sync u_ring_exit_core_sync (
    .clk(clk),
    .async_in(ring_exit_held),
    .sync_out(ring_exit_core)
  );

  assign core_reset = ~core_run | core_exit_reset;
  assign ring_reset = ~ring_run | ring_exit_reset;
  assign core_reset_ring = ~core_run_ring | ring_exit_reset | core_exit_ring;
  assign ring_reset_core = ~ring_run_core | core_exit_reset | ring_exit_core;

  always_ff @(posedge clk)
    lane_rst_n <= ~core_reset;

  // INGRESS
  logic head_valid;
  logic [127:0] head_data;
  logic [7:0] head_id;
  logic head_last;
  logic back_valid;
  logic [7:0] back_id;
  logic port_hold;
  logic issue;

  ice_ingress u_ingress (
    .clk(clk),
    .reset(core_reset),
    .lanes_running(lane_rst_n),
    .hold(port_hold),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tid(s_axis_tid),
    .s_axis_tlast(s_axis_tlast),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_id(head_id),
    .head_last(head_last),
    .head_pop(issue),
    .back_valid(back_valid),
    .back_id(back_id)
  );

  // FLOW TABLE
  logic queue_space;
  logic item_valid;
  logic item_skip;
  logic item_error;
  logic [3:0] item_op;
  logic item_counter_first;
  logic [1:0] item_lane;
  logic [5:0] item_slot;
  logic [2:0] item_key;
  logic item_aes256;
  logic item_last;
  logic item_aad_first;
  logic item_aad_last;
  logic [15:0] item_aad_length;

  logic table_valid;
  logic table_write;
  logic [7:0] table_flow;
  logic [16:0] table_data;
  logic table_grant;
  logic table_done;
  logic table_busy;
  logic [16:0] table_read_data;

  ice_flow_table u_flow_table (
    .clk(clk),
    .reset(core_reset),
    .test_enable(core_shift_enable),
    .sram_guard(sram_guard),
    .head_valid(head_valid),
    .head_id(head_id),
    .head_last(head_last),
    .head_aad_bytes(head_data[31:16]),
    .head_payload_low(head_data[3:0]),
    .back_valid(back_valid),
    .back_id(back_id),
    .port_ready(s_axis_tready),
    .port_hold(port_hold),
    .queue_space(queue_space),
    .issue(issue),
    .item_valid(item_valid),
    .item_skip(item_skip),
    .item_error(item_error),
    .item_op(item_op),
    .item_counter_first(item_counter_first),
    .item_lane(item_lane),
    .item_slot(item_slot),
    .item_key(item_key),
    .item_aes256(item_aes256),
    .item_last(item_last),
    .item_aad_first(item_aad_first),
    .item_aad_last(item_aad_last),
    .item_aad_length(item_aad_length),
    .cfg_valid(table_valid),
    .cfg_write(table_write),
    .cfg_flow(table_flow),
    .cfg_data(table_data),
    .cfg_grant(table_grant),
    .cfg_done(table_done),
    .cfg_busy(table_busy),
    .cfg_read_data(table_read_data)
  );

  // DISPATCH
  logic key_valid;
  logic [1:0] key_lane;
  logic [2:0] key_slot;
  logic [3:0] key_round;
  logic [127:0] key_data;
  logic key_taken;
  logic [8:0] alloc_index;
  logic alloc_room_one;
  logic alloc_room_two;
  logic alloc;
  logic alloc_two;
  logic [10:0] alloc_info_first;
  logic [10:0] alloc_info_second;
  logic [3:0] lane_clk_en;
  logic [3:0] lane_busy;
  logic [3:0] req_valid;
  logic [3:0] req_ready;
  lane_req_t req;

  ice_dispatch u_dispatch (
    .clk(clk),
    .reset(core_reset),
    .lane_reset(~lane_rst_n),
    .issue(issue),
    .issue_data(head_data),
    .issue_id(head_id),
    .queue_space(queue_space),
    .item_valid(item_valid),
    .item_skip(item_skip),
    .item_error(item_error),
    .item_op(item_op),
    .item_counter_first(item_counter_first),
    .item_lane(item_lane),
    .item_slot(item_slot),
    .item_key(item_key),
    .item_aes256(item_aes256),
    .item_last(item_last),
    .item_aad_first(item_aad_first),
    .item_aad_last(item_aad_last),
    .item_aad_length(item_aad_length),
    .key_valid(key_valid),
    .key_lane(key_lane),
    .key_slot(key_slot),
    .key_round(key_round),
    .key_data(key_data),
    .key_taken(key_taken),
    .alloc_index(alloc_index),
    .alloc_room_one(alloc_room_one),
    .alloc_room_two(alloc_room_two),
    .alloc(alloc),
    .alloc_two(alloc_two),
    .alloc_info_first(alloc_info_first),
    .alloc_info_second(alloc_info_second),
    .clk_en(lane_clk_en),
    .busy(lane_busy),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req(req),
    .test_enable(core_shift_enable)
  );

  // LANES
  logic [3:0] rsp_valid;
  logic [3:0] rsp_ready;
  logic [3:0][8:0] rsp_rob;
  logic [3:0][127:0] rsp_data;

  ice_lane u_lane0 (
    .clk(clk),
    .rst_n(lane_rst_n),
    .clk_en(lane_clk_en[0]),
    .busy(lane_busy[0]),
    .req_valid(req_valid[0]),
    .req_ready(req_ready[0]),
    .req_op(req.op),
    .req_flow(req.flow),
    .req_key(req.key),
    .req_aes256(req.aes256),
    .req_rob(req.rob),
    .req_data(req.data),
    .rsp_valid(rsp_valid[0]),
    .rsp_ready(rsp_ready[0]),
    .rsp_rob(rsp_rob[0]),
    .rsp_data(rsp_data[0]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  ice_lane u_lane1 (
    .clk(clk),
    .rst_n(lane_rst_n),
    .clk_en(lane_clk_en[1]),
    .busy(lane_busy[1]),
    .req_valid(req_valid[1]),
    .req_ready(req_ready[1]),
    .req_op(req.op),
    .req_flow(req.flow),
    .req_key(req.key),
    .req_aes256(req.aes256),
    .req_rob(req.rob),
    .req_data(req.data),
    .rsp_valid(rsp_valid[1]),
    .rsp_ready(rsp_ready[1]),
    .rsp_rob(rsp_rob[1]),
    .rsp_data(rsp_data[1]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  ice_lane u_lane2 (
    .clk(clk),
    .rst_n(lane_rst_n),
    .clk_en(lane_clk_en[2]),
    .busy(lane_busy[2]),
    .req_valid(req_valid[2]),
    .req_ready(req_ready[2]),
    .req_op(req.op),
    .req_flow(req.flow),
    .req_key(req.key),
    .req_aes256(req.aes256),
    .req_rob(req.rob),
    .req_data(req.data),
    .rsp_valid(rsp_valid[2]),
    .rsp_ready(rsp_ready[2]),
    .rsp_rob(rsp_rob[2]),
    .rsp_data(rsp_data[2]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  ice_lane u_lane3 (
    .clk(clk),
    .rst_n(lane_rst_n),
    .clk_en(lane_clk_en[3]),
    .busy(lane_busy[3]),
    .req_valid(req_valid[3]),
    .req_ready(req_ready[3]),
    .req_op(req.op),
    .req_flow(req.flow),
    .req_key(req.key),
    .req_aes256(req.aes256),
    .req_rob(req.rob),
    .req_data(req.data),
    .rsp_valid(rsp_valid[3]),
    .rsp_ready(rsp_ready[3]),
    .rsp_rob(rsp_rob[3]),
    .rsp_data(rsp_data[3]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // REORDER BUFFER
  logic head_done;
  logic read;
  logic read_pending;
  logic read_valid;
  logic [127:0] read_data;
  logic [10:0] read_info;

  ice_rob u_rob (
    .clk(clk),
    .reset(core_reset),
    .test_enable(core_shift_enable),
    .sram_guard(sram_guard),
    .alloc(alloc),
    .alloc_two(alloc_two),
    .alloc_info_first(alloc_info_first),
    .alloc_info_second(alloc_info_second),
    .alloc_index(alloc_index),
    .alloc_room_one(alloc_room_one),
    .alloc_room_two(alloc_room_two),
    .rsp_valid(rsp_valid),
    .rsp_rob(rsp_rob),
    .rsp_data(rsp_data),
    .rsp_ready(rsp_ready),
    .head_done(head_done),
    .read(read),
    .read_pending(read_pending),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_info(read_info)
  );

  // EGRESS
  ice_egress u_egress (
    .clk(clk),
    .reset(core_reset),
    .head_done(head_done),
    .read(read),
    .read_pending(read_pending),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_info(read_info),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tid(m_axis_tid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser)
  );

  // REGISTER RING
  logic request_valid;
  logic [1:0] request_kind;
  logic [7:0] request_flow;
  logic [16:0] request_data;
  logic [127:0] commit_key;
  logic request_pop;
  logic handshake_busy;
  logic result_valid;
  logic [1:0] result_kind;
  logic result_busy;
  logic [16:0] result_data;

  ice_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .core_reset(core_reset_ring),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .request_valid(request_valid),
    .request_kind(request_kind),
    .request_flow(request_flow),
    .request_data(request_data),
    .commit_key(commit_key),
    .request_pop(request_pop),
    .handshake_busy(handshake_busy),
    .result_valid(result_valid),
    .result_kind(result_kind),
    .result_busy(result_busy),
    .result_data(result_data)
  );

  logic cfg_active;
  logic [1:0] cfg_kind;
  logic [7:0] cfg_flow;
  logic [16:0] cfg_data;
  logic [127:0] cfg_key;
  logic cfg_done;
  logic cfg_done_busy;
  logic [16:0] cfg_done_data;

  ice_cfg_cdc u_cfg_cdc (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .core_reset_ring(core_reset_ring),
    .request_valid(request_valid),
    .request_kind(request_kind),
    .request_flow(request_flow),
    .request_data(request_data),
    .commit_key(commit_key),
    .request_pop(request_pop),
    .handshake_busy(handshake_busy),
    .result_valid(result_valid),
    .result_kind(result_kind),
    .result_busy(result_busy),
    .result_data(result_data),
    .clk(clk),
    .core_reset(core_reset),
    .ring_reset_core(ring_reset_core),
    .core_active(cfg_active),
    .core_kind(cfg_kind),
    .core_flow(cfg_flow),
    .core_data(cfg_data),
    .core_key(cfg_key),
    .core_done(cfg_done),
    .core_done_busy(cfg_done_busy),
    .core_done_data(cfg_done_data)
  );

  ice_cfg u_cfg (
    .clk(clk),
    .reset(core_reset),
    .active(cfg_active),
    .kind(cfg_kind),
    .flow(cfg_flow),
    .data(cfg_data),
    .key(cfg_key),
    .done(cfg_done),
    .done_busy(cfg_done_busy),
    .done_data(cfg_done_data),
    .table_valid(table_valid),
    .table_write(table_write),
    .table_flow(table_flow),
    .table_data(table_data),
    .table_grant(table_grant),
    .table_done(table_done),
    .table_busy(table_busy),
    .table_read_data(table_read_data),
    .key_valid(key_valid),
    .key_lane(key_lane),
    .key_slot(key_slot),
    .key_round(key_round),
    .key_data(key_data),
    .key_taken(key_taken)
  );

endmodule
