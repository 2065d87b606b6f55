// Toggle handshake that carries ring requests into the core and results back.
module ice_cfg_cdc (
  // Ring side
  input  logic ring_clk,
  input  logic ring_reset,
  input  logic core_reset_ring,         // core reset seen on ring_clk
  input  logic request_valid,
  input  logic [1:0] request_kind,
  input  logic [7:0] request_flow,
  input  logic [16:0] request_data,
  input  logic [127:0] commit_key,
  output logic request_pop,
  output logic handshake_busy,
  output logic result_valid,
  output logic [1:0] result_kind,
  output logic result_busy,
  output logic [16:0] result_data,

  // Core side
  input  logic clk,
  input  logic core_reset,
  input  logic ring_reset_core,         // ring reset seen on clk
  output logic core_active,
  output logic [1:0] core_kind,
  output logic [7:0] core_flow,
  output logic [16:0] core_data,
  output logic [127:0] core_key,
  input  logic core_done,
  input  logic core_done_busy,
  input  logic [16:0] core_done_data
);

  // RING SIDE
  logic request_toggle;
  logic outstanding;
  logic acknowledge_sync;
  logic [1:0] held_kind;
  logic [7:0] held_flow;
  logic [16:0] held_data;
  logic acknowledge_toggle;
  logic result_busy_held;
  logic [16:0] result_data_held;

  ice_sync u_acknowledge_sync (
    .clk(ring_clk),
    .async_in(acknowledge_toggle),
    .sync_out(acknowledge_sync)
  );

  assign request_pop = ~ring_reset & ~core_reset_ring & ~outstanding & request_valid;
  assign handshake_busy = outstanding;

  always_ff @(posedge ring_clk)
    if (ring_reset | core_reset_ring) begin
      request_toggle <= 1'b0;
      outstanding <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      result_valid <= 1'b0;
      if (request_pop) begin
        request_toggle <= ~request_toggle;
        outstanding <= 1'b1;
      end else if (outstanding & (acknowledge_sync == request_toggle)) begin
        outstanding <= 1'b0;
        result_valid <= 1'b1;
      end
    end

  always_ff @(posedge ring_clk)
    if (request_pop) begin
      held_kind <= request_kind;
      held_flow <= request_flow;
      held_data <= request_data;
    end

  // The core holds its result before it toggles the acknowledge, so the data is stable here.
  always_ff @(posedge ring_clk)
    if (outstanding & (acknowledge_sync == request_toggle)) begin
      result_busy <= result_busy_held;
      result_data <= result_data_held;
    end

  assign result_kind = held_kind;

  // CORE SIDE
  // After a ring reset the core finishes a request it has started but does not answer it.
  logic request_sync;
  logic request_seen;
  logic abandon;
  logic start;

  ice_sync u_request_sync (
    .clk(clk),
    .async_in(request_toggle),
    .sync_out(request_sync)
  );

  assign start = ~core_active & ~ring_reset_core & (request_sync != request_seen);

  always_ff @(posedge clk)
    if (core_reset) begin
      request_seen <= 1'b0;
      acknowledge_toggle <= 1'b0;
      core_active <= 1'b0;
      abandon <= 1'b0;
    end else if (ring_reset_core) begin
      request_seen <= 1'b0;
      acknowledge_toggle <= 1'b0;
      abandon <= core_active & ~core_done;
      if (core_done)
        core_active <= 1'b0;
    end else begin
      if (start) begin
        core_active <= 1'b1;
        request_seen <= request_sync;
      end
      if (core_done) begin
        core_active <= 1'b0;
        abandon <= 1'b0;
        if (~abandon)
          acknowledge_toggle <= request_seen;
      end
    end

  always_ff @(posedge clk)
    if (start) begin
      core_kind <= held_kind;
      core_flow <= held_flow;
      core_data <= held_data;
    end

  // The key is taken a cycle after the request, once its kind is known in this domain.
  // It is in use two cycles after the request at the earliest.
  logic key_load;

  always_ff @(posedge clk)
    if (core_reset)
      key_load <= 1'b0;
    else
      key_load <= start;

  always_ff @(posedge clk)
    if (key_load && core_kind == 2'd2)
      core_key <= commit_key;

  always_ff @(posedge clk)
    if (core_done & ~abandon & ~ring_reset_core) begin
      result_busy_held <= core_done_busy;
      result_data_held <= core_done_data;
    end

endmodule
