// Entry stages of a lane, which read the context and form the block input, side value and context updates.
module ice_lane_entry
  import ice_pkg::*;
  import ice_lane_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  input  logic queued,                      // the queue holds an entry
  input  logic issue_valid,
  input  block_t issue_block,
  output stage_status_t first_status,
  output stage_status_t second_status,
  output logic first_key_write,

  // context
  output logic read0,
  output logic read1,
  output logic [5:0] read_slot,
  output logic [5:0] lookup_slot,
  input  logic [255:0] ctx0,
  input  logic [127:0] ctx1,
  output logic entry_write0,
  output logic entry_write1,
  output logic [255:0] entry_data0,
  output logic [127:0] entry_data1,

  // key store
  output logic [2:0] entry_key,
  input  logic [127:0] entry_round_key,
  output logic key_write_valid,
  output logic key_write_read,
  output logic [3:0] key_write_number,
  output logic [2:0] key_write_key,
  output logic [127:0] key_write_data,

  // new loop block
  output logic [127:0] block_state,
  output logic [127:0] block_side,
  output exit_info_t block_info,

  // places in the context buffers and the response buffer
  output logic reserve0,
  output logic reserve1,
  output logic reserve_response,

  output logic pending
);

  // XTS multiplication by alpha. The tweak is a little-endian integer, so byte 0 of the
  // block (bits 127:120 here) is its least significant byte.
  function automatic logic [127:0] multiply_alpha(logic [127:0] tweak);
    logic [127:0] little;
    logic [127:0] doubled;
    logic [127:0] result;
    for (int b = 0; b < 16; b++) begin
      little[8 * b +: 8] = tweak[127 - 8 * b -: 8];
    end
    doubled = {little[126:0], 1'b0} ^ (little[127] ? 128'h87 : 128'h0);
    for (int b = 0; b < 16; b++) begin
      result[127 - 8 * b -: 8] = doubled[8 * b +: 8];
    end
    return result;
  endfunction

  // CCM counter field of three bytes
  function automatic logic [127:0] next_counter(logic [127:0] counter);
    return {counter[127:24], counter[23:0] + 24'd1};
  endfunction

  // STAGE CLOCK
  // The stages load only after an issue, which needs a queued entry, so the gate opens for a
  // queued entry or a block in either stage.
  logic first_valid;
  logic second_valid;
  logic stage_enable;
  logic stage_clk;

  assign stage_enable = reset || queued || first_valid || second_valid;

  ice_clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(test_enable),
    .gated_clk(stage_clk)
  );

  // FIRST STAGE
  block_t first_block;

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= issue_valid && (issue_block.loop || issue_block.key_write);
    end
  end

  always_ff @(posedge stage_clk) begin
    if (issue_valid) begin
      first_block <= issue_block;
    end
  end

  assign first_status.valid = first_valid && first_block.loop;
  assign first_status.last = 1'b0;
  assign first_status.aes256 = first_block.aes256;
  assign first_status.key = first_block.key;
  assign first_status.slot = first_block.slot;
  assign first_status.exit_write0 = first_block.exit_write0;
  assign first_status.exit_write1 = first_block.exit_write1;

  assign first_key_write = first_valid && first_block.key_write;

  assign reserve0 = first_valid && (first_block.entry_write0 || first_block.exit_write0);
  assign reserve1 = first_valid && (first_block.entry_write1 || first_block.exit_write1);
  assign reserve_response = first_valid && first_block.response;

  assign read0 = first_valid && first_block.read0;
  assign read1 = first_valid && first_block.read1;
  assign read_slot = first_block.slot;

  // SECOND STAGE
  /* verilator lint_off UNUSEDSIGNAL */
  block_t second_block;                     // read flags are spent in the first stage
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (first_valid) begin
      second_block <= first_block;
    end
  end

  assign second_status.valid = second_valid && second_block.loop;
  assign second_status.last = 1'b0;
  assign second_status.aes256 = second_block.aes256;
  assign second_status.key = second_block.key;
  assign second_status.slot = second_block.slot;
  assign second_status.exit_write0 = second_block.exit_write0;
  assign second_status.exit_write1 = second_block.exit_write1;

  assign lookup_slot = second_block.slot;
  assign entry_key = second_block.key;

  // BLOCK INPUT
  logic [127:0] mac;
  logic [127:0] counter;
  logic [127:0] block_input;

  assign mac = ctx0[255:128];
  assign counter = ctx0[127:0];

  always_comb begin
    case (second_block.input_select)
      INPUT_DATA_TWEAK: block_input = second_block.data ^ ctx1;
      INPUT_DATA_MAC: block_input = second_block.data ^ mac;
      INPUT_COUNTER: block_input = counter;
      default: block_input = second_block.data;
    endcase
  end

  assign block_state = block_input ^ entry_round_key;

  // SIDE VALUE AND EXIT RECORD
  always_comb begin
    case (second_block.side_select)
      SIDE_DATA: block_side = second_block.data;
      SIDE_TWEAK: block_side = ctx1;
      SIDE_COUNTER: block_side = counter;
      SIDE_NEXT_COUNTER: block_side = next_counter(counter);
      default: block_side = '0;
    endcase
  end

  assign block_info.response = second_block.response;
  assign block_info.rob = second_block.rob;
  assign block_info.slot = second_block.slot;
  assign block_info.exit_write0 = second_block.exit_write0;
  assign block_info.exit_write1 = second_block.exit_write1;

  // CONTEXT UPDATES
  // The MAC half written by A0 is never read: B0 sets it before any op that uses it.
  assign entry_write0 = second_valid && second_block.entry_write0;
  assign entry_write1 = second_valid && second_block.entry_write1;
  assign entry_data0 = {128'h0, next_counter(second_block.data)};
  assign entry_data1 = multiply_alpha(ctx1);

  // KEY WRITE
  assign key_write_valid = second_valid && second_block.key_write;
  assign key_write_read = second_block.key_read;
  assign key_write_number = second_block.slot[3:0];
  assign key_write_key = second_block.key;
  assign key_write_data = second_block.data;

  assign pending = first_valid || second_valid;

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
      if (!stage_enable) begin
        assert (!reset && !issue_valid && !first_valid && !second_valid)
          else $error("entry stage loads while the stage clock is closed");
      end
    end
  end
`endif

endmodule
