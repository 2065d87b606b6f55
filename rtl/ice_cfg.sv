// Core side of configuration: table writes and reads, and key writes to the lanes.
module ice_cfg (
  input  logic clk,
  input  logic reset,

  // Request from the handshake
  input  logic active,
  input  logic [1:0] kind,              // 0 table write, 1 table read, 2 key commit
  input  logic [7:0] flow,
  input  logic [16:0] data,
  input  logic [127:0] key,
  output logic done,
  output logic done_busy,
  output logic [16:0] done_data,

  // Flow table port
  output logic table_valid,
  output logic table_write,
  output logic [7:0] table_flow,
  output logic [16:0] table_data,
  input  logic table_grant,
  input  logic table_done,
  input  logic table_busy,
  input  logic [16:0] table_read_data,

  // Key write on the request bus
  output logic key_valid,
  output logic [1:0] key_lane,
  output logic [2:0] key_slot,
  output logic [3:0] key_round,
  output logic [127:0] key_data,
  input  logic key_taken
);

  logic issued;
  logic is_key;

  assign is_key = kind == 2'd2;

  always_ff @(posedge clk)
    if (reset)
      issued <= 1'b0;
    else if (done)
      issued <= 1'b0;
    else if (table_grant)
      issued <= 1'b1;

  // TABLE ACCESS
  assign table_valid = active & ~is_key & ~issued;
  assign table_write = kind == 2'd0;
  assign table_flow = flow;
  assign table_data = data;

  // KEY WRITE
  // KEY_COMMIT data: bits 1:0 lane, 4:2 key slot, 8:5 round key number.
  assign key_valid = active & is_key;
  assign key_lane = data[1:0];
  assign key_slot = data[4:2];
  assign key_round = data[8:5];
  assign key_data = key;

  // RESULT
  assign done = (issued & table_done) | key_taken;
  assign done_busy = table_busy & ~is_key;
  assign done_data = table_read_data;

endmodule
