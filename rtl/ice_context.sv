// Per-slot context of a lane, with MAC and counter in ctx0 and the XTS tweak or CCM S0 in ctx1.
module ice_context
  import ice_pkg::*;
  import ice_lane_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  sram_guard_t sram_guard,

  // first entry stage
  input  logic read0,
  input  logic read1,
  input  logic [5:0] read_slot,

  // second entry stage
  input  logic [5:0] lookup_slot,
  output logic [255:0] ctx0,                // {MAC, counter block}
  output logic [127:0] ctx1,                // tweak or S0
  input  logic entry_write0,
  input  logic entry_write1,
  input  logic [255:0] entry_data0,
  input  logic [127:0] entry_data1,

  // loop exit
  input  logic exit_write0,
  input  logic exit_write1,
  input  logic [5:0] exit_slot,
  input  logic [255:0] exit_data0,
  input  logic [127:0] exit_data1,

  // issue
  input  logic reserve0,
  input  logic reserve1,
  output logic room0,
  output logic room1,
  output logic pending
);

  logic pending0;
  logic pending1;

  ice_context_bank #(
    .WIDTH(256)
  ) u_ctx0 (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .sram_guard(sram_guard),
    .read_enable(read0),
    .read_address(read_slot),
    .lookup_address(lookup_slot),
    .lookup_data(ctx0),
    .entry_write(entry_write0),
    .entry_address(lookup_slot),
    .entry_data(entry_data0),
    .exit_write(exit_write0),
    .exit_address(exit_slot),
    .exit_data(exit_data0),
    .reserve(reserve0),
    .room(room0),
    .pending(pending0)
  );

  // The low half of ctx1 is not used and is written as zero.
  ice_context_bank #(
    .WIDTH(128)
  ) u_ctx1 (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .sram_guard(sram_guard),
    .read_enable(read1),
    .read_address(read_slot),
    .lookup_address(lookup_slot),
    .lookup_data(ctx1),
    .entry_write(entry_write1),
    .entry_address(lookup_slot),
    .entry_data(entry_data1),
    .exit_write(exit_write1),
    .exit_address(exit_slot),
    .exit_data(exit_data1),
    .reserve(reserve1),
    .room(room1),
    .pending(pending1)
  );

  assign pending = pending0 || pending1;

endmodule
