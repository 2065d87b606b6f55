// Round keys of the eight key slots, key 0 in flops and keys 1 to 14 in pairs in the round-key SRAM,
// with a parked odd key in each slot's spare word.
module ice_key_store
  import ice_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  sram_guard_t sram_guard,

  // loop reads, one word a pass
  input  logic read_enable,
  input  logic [5:0] read_address,          // {key slot, pass}
  input  logic unit0_second_valid,          // a block in the second stage of unit 0
  input  logic unit1_first_valid,           // a block in the first stage of unit 1
  output logic [127:0] unit0_key,
  output logic [127:0] unit1_key,

  // round key 0 at the loop entry
  input  logic [2:0] entry_key,
  output logic [127:0] entry_round_key,

  // key writes
  input  logic write_valid,
  input  logic write_read,                  // first block of an even key
  input  logic [3:0] write_number,
  input  logic [2:0] write_key,
  input  logic [127:0] write_data
);

  // WRITE CLOCK
  // Round key 0 and the odd-key register change only on a key write, in the cycle after an
  // even key reads its slot's spare word, or on a reset.
  logic odd_load;
  logic write_enable;
  logic write_clk;

  assign write_enable = reset || write_valid || odd_load;

  ice_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  // ROUND KEY 0
  logic [127:0] round_key0 [KEY_SLOTS];

  always_ff @(posedge write_clk) begin
    for (int slot = 0; slot < KEY_SLOTS; slot++) begin
      if (reset) begin
        round_key0[slot] <= '0;
      end else if (write_valid && write_number == 4'd0 && write_key == 3'(slot)) begin
        round_key0[slot] <= write_data;
      end
    end
  end

  assign entry_round_key = round_key0[entry_key];

  // PAIRING OF ODD AND EVEN KEYS
  // The SRAM has no write mask, so an odd key is parked in the lower half of its slot's
  // spare word, pass 7, which the loop never reads. The first block of an even key reads it
  // back into the odd-key register, and the second writes the pair into the pass's word, so
  // each pair holds its own slot's keys whatever the order of the slots.
  logic [127:0] odd_key;
  logic word_access;
  logic word_write;
  logic [2:0] word_pass;

  assign word_access = write_valid && write_number != 4'd0;
  assign word_write = word_access && !write_read;
  assign word_pass = (write_number[0] || write_read) ? 3'd7 : write_number[3:1] - 3'd1;

  // ROUND-KEY SRAM
  logic [255:0] read_data;

  ice_sram_64x256 u_sram (
    .clk(clk),
    .sram_guard(sram_guard),
    .enable((read_enable || word_access) && !reset),
    .write(word_write),
    .address(word_access ? {write_key, word_pass} : read_address),
    .write_data({odd_key, write_data}),
    .read_data(read_data)
  );

  // ODD-KEY REGISTER
  always_ff @(posedge write_clk) begin
    if (reset) begin
      odd_load <= 1'b0;
    end else begin
      odd_load <= word_access && write_read;
    end
  end

  always_ff @(posedge write_clk) begin
    if (odd_load) begin
      odd_key <= read_data[127:0];
    end
  end

  // KEY WORD AND UNIT 1 DELAY
  // Unit 1 reaches AddRoundKey two cycles after unit 0, and the word register is
  // reloaded for the next block in between, so its half is carried two more cycles.
  logic read_pending;
  logic [255:0] key_word;
  logic [127:0] unit1_delay [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable && !word_access;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      key_word <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (unit0_second_valid) begin
      unit1_delay[0] <= key_word[127:0];
    end
    if (unit1_first_valid) begin
      unit1_delay[1] <= unit1_delay[0];
    end
  end

  assign unit0_key = key_word[255:128];
  assign unit1_key = unit1_delay[1];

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
      if (!write_enable) begin
        assert (!reset && !write_valid && !odd_load)
          else $error("key register loads while the write clock is closed");
      end
    end
  end
`endif

endmodule
