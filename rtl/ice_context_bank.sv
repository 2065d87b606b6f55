// One context SRAM with its write buffer, read bypass and exit forwarding.
module ice_context_bank
  import ice_pkg::*;
  import ice_lane_pkg::*;
#(
  parameter int WIDTH = 256                 // stored bits, from the top of the word
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  sram_guard_t sram_guard,

  // read in the first entry stage
  input  logic read_enable,
  input  logic [5:0] read_address,

  // resolved value for the second entry stage
  input  logic [5:0] lookup_address,
  output logic [WIDTH-1:0] lookup_data,

  // writes from the second entry stage and the loop exit
  input  logic entry_write,
  input  logic [5:0] entry_address,
  input  logic [WIDTH-1:0] entry_data,
  input  logic exit_write,
  input  logic [5:0] exit_address,
  input  logic [WIDTH-1:0] exit_data,

  // a place is reserved for every writing block in the first entry stage
  input  logic reserve,
  output logic room,
  output logic pending
);

  localparam int DEPTH = CONTEXT_BUFFER_DEPTH;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // BANK CLOCK
  // The bank, its SRAM included, changes only for a read, a reservation, a write or a buffered
  // write that still has to drain, and every one of these comes from a register.
  logic [DEPTH-1:0] entry_valid;
  logic bank_enable;
  logic bank_clk;

  assign bank_enable = reset || read_enable || reserve || entry_write || exit_write || |entry_valid;

  ice_clock_gate u_bank_gate (
    .clk(clk),
    .enable(bank_enable),
    .test_enable(test_enable),
    .gated_clk(bank_clk)
  );

  // WRITE BUFFER
  logic [5:0] entry_address_q [DEPTH];
  logic [WIDTH-1:0] entry_data_q [DEPTH];

  logic drain;
  logic [$clog2(DEPTH)-1:0] drain_index;

  always_comb begin
    drain = 1'b0;
    drain_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (entry_valid[i]) begin
        drain = !read_enable;
        drain_index = i[$clog2(DEPTH)-1:0];
      end
    end
  end

  // BUFFER UPDATE
  // A write joins the entry of its word or takes a free one. An entry that drains in the
  // same cycle stays valid with the new data. The entry write wins over the exit write,
  // because in one cycle it always belongs to a later op of the slot.
  logic [DEPTH-1:0] exit_match;
  logic [DEPTH-1:0] entry_match;
  logic [DEPTH-1:0] first_free;
  logic [DEPTH-1:0] second_free;
  logic [DEPTH-1:0] exit_target;
  logic [DEPTH-1:0] entry_target;
  logic same_word;

  always_comb begin
    first_free = '0;
    second_free = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        second_free = first_free;
        first_free = '0;
        first_free[i] = 1'b1;
      end
    end

    for (int i = 0; i < DEPTH; i++) begin
      exit_match[i] = entry_valid[i] && entry_address_q[i] == exit_address;
      entry_match[i] = entry_valid[i] && entry_address_q[i] == entry_address;
    end

    same_word = exit_write && exit_address == entry_address;

    exit_target = '0;
    if (exit_write) begin
      exit_target = |exit_match ? exit_match : first_free;
    end

    entry_target = '0;
    if (entry_write) begin
      if (|entry_match) begin
        entry_target = entry_match;
      end else if (same_word) begin
        entry_target = exit_target;
      end else if (exit_write && !(|exit_match)) begin
        entry_target = second_free;
      end else begin
        entry_target = first_free;
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (exit_target[i] || entry_target[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (drain && 32'(drain_index) == i) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_target[i]) begin
        entry_address_q[i] <= entry_address;
        entry_data_q[i] <= entry_data;
      end else if (exit_target[i]) begin
        entry_address_q[i] <= exit_address;
        entry_data_q[i] <= exit_data;
      end
    end
  end

  // RESERVATIONS
  // A writing block reserves its place in the first entry stage, and that stage is counted
  // as reserved already, so an issue in the same cycle sees it.
  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS-1:0] occupied;
  logic [1:0] arrivals;

  always_comb begin
    occupied = '0;
    for (int i = 0; i < DEPTH; i++) begin
      occupied = occupied + COUNT_BITS'(entry_valid[i]);
    end
  end

  assign arrivals = 2'(exit_write) + 2'(entry_write);

  always_ff @(posedge bank_clk) begin
    if (reset) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + COUNT_BITS'(reserve) - COUNT_BITS'(arrivals);
    end
  end

  assign room = 32'(reserved) + 32'(occupied) + 32'(reserve) < DEPTH;
  assign pending = |entry_valid || reserved != '0;

  // SRAM
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] read_data;                  // ctx1 leaves its low half unused
  /* verilator lint_on UNUSEDSIGNAL */

  ice_sram_64x256 u_sram (
    .clk(bank_clk),
    .sram_guard(sram_guard),
    .enable((read_enable || drain) && !reset),
    .write(drain),
    .address(drain ? entry_address_q[drain_index] : read_address),
    .write_data(256'(entry_data_q[drain_index]) << (256 - WIDTH)),
    .read_data(read_data)
  );

  // LOOKUP
  // The exit write of this cycle is newer than the buffer, and the buffer is newer than the
  // SRAM word read in the cycle before.
  always_comb begin
    lookup_data = read_data[255 -: WIDTH];
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_valid[i] && entry_address_q[i] == lookup_address) begin
        lookup_data = entry_data_q[i];
      end
    end
    if (exit_write && exit_address == lookup_address) begin
      lookup_data = exit_data;
    end
  end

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
      if (!bank_enable) begin
        assert (!reset && !(|exit_target) && !(|entry_target) && !drain && !reserve && arrivals == '0 && !read_enable)
          else $error("context bank loads while the bank clock is closed");
      end
    end
  end
`endif

endmodule
