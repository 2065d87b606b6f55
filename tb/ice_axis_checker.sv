// AXI4-Stream handshake rules at one stream port of the design.
module ice_axis_checker #(
  parameter string NAME = "stream",
  parameter int WIDTH = 139,
  parameter bit DESIGN_DRIVES_VALID = 1'b1
) (
  input  logic clk,
  input  logic judge,                   // reset has acted at least once
  input  logic quiet,                   // the port is in reset at this edge
  input  logic valid,
  input  logic ready,
  input  logic [WIDTH-1:0] payload,
  output int failures
);

  logic waiting = 1'b0;
  logic [WIDTH-1:0] waiting_payload = '0;

  initial
    failures = 0;

  function automatic void report(string message);
    failures++;
    $display("BENCH FAIL %0t %s: %s", $realtime, NAME, message);
  endfunction

  always @(posedge clk) begin
    if (judge) begin
      // NO TRANSFER DURING RESET
      if (quiet) begin
        if (DESIGN_DRIVES_VALID)
          assert (valid === 1'b0) else report("valid high while the port is in reset");
        else
          assert (ready === 1'b0) else report("ready high while the port is in reset");
      end else begin
        assert (!$isunknown(valid) && !$isunknown(ready)) else report("unknown handshake");
        assert (!valid || !$isunknown(payload)) else report("unknown payload while valid");

        // VALID HELD, PAYLOAD STABLE
        if (waiting) begin
          assert (valid === 1'b1) else report("valid dropped before ready");
          assert (payload === waiting_payload) else report("payload changed while waiting for ready");
        end
      end
    end
    waiting <= judge && !quiet && valid === 1'b1 && ready !== 1'b1;
    waiting_payload <= payload;
  end

endmodule
