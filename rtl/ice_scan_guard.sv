// Scan guard of one clock domain: flushes its chains and scrubs its SRAMs before scan opens.
module ice_scan_guard #(
  parameter int WORDS = 64,                 // words of each SRAM of the domain
  parameter int CHAINS = 4,
  parameter bit SRAMS = 1'b1,               // the domain has SRAMs to block and scrub
  parameter bit INTERLOCK = 1'b0            // open only once the other domain has flushed
) (
  input  logic clk,
  input  logic chip_reset,                  // the chip's reset, synchronized to clk
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out,

  // chains and clock gates of the domain
  output logic shift_enable,
  output logic [CHAINS-1:0] chain_in,

  // SRAMs of the domain
  output logic sram_block,
  output logic scrub_enable,
  output logic scrub_write,
  output logic [$clog2(WORDS)-1:0] scrub_address,

  output logic exit_reset,

  // other domain of the top
  output logic flushed,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic other_flushed
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int ADDRESS_BITS = $clog2(WORDS);
  localparam logic [11:0] ENTRY_END = 12'd2048;
  localparam logic [11:0] SCRUB_START = ENTRY_END - 12'(WORDS) - 12'd1;
  localparam logic [5:0] EXIT_CYCLES = 6'd32;

  // SCAN MODE SYNCHRONIZER AND OPEN FLAG
  // Every flop named noscan_* is left off the chains by the stitcher. A shift through
  // them would close the guard again and start a new flush.
  logic noscan_mode_first_stage;
  logic noscan_mode_second_stage;
  logic noscan_mode_third_stage;
  logic noscan_open;
  logic mode;
  logic ready;                              // the domain may open

  always_ff @(posedge clk) begin
    noscan_mode_first_stage <= scan_mode;
    noscan_mode_second_stage <= noscan_mode_first_stage;
    noscan_mode_third_stage <= noscan_mode_second_stage;
  end

  assign mode = noscan_mode_third_stage;

  // The flag follows the second stage, so that it falls with the third.
  always_ff @(posedge clk) begin
    noscan_open <= noscan_mode_second_stage && (noscan_open || ready);
  end

  // ENTRY COUNT
  // It counts from the first cycle of mode and stops at 2,048. The chains shift in every
  // cycle of the count, and the last WORDS + 1 cycles scrub the SRAMs. Both counts are kept
  // from clock gates, whose test enable would pass every edge during the flush.
  logic [11:0] entry_count;
  logic entry_last;

  (* keep *) always_ff @(posedge clk) begin
    if (!mode) begin
      entry_count <= '0;
    end else if (entry_count != ENTRY_END) begin
      entry_count <= entry_count + 12'd1;
    end
  end

  assign entry_last = mode && entry_count == ENTRY_END - 12'd1;

  // INTERLOCK
  if (INTERLOCK) begin : g_interlock
    logic noscan_flushed;
    logic noscan_other_first_stage;
    logic noscan_other_second_stage;

    always_ff @(posedge clk) begin
      noscan_flushed <= noscan_mode_second_stage && (noscan_flushed || entry_last);
      noscan_other_first_stage <= other_flushed;
      noscan_other_second_stage <= noscan_other_first_stage;
    end

    assign flushed = noscan_flushed;
    assign ready = noscan_flushed && noscan_other_second_stage;
  end else begin : g_alone
    assign flushed = 1'b0;
    assign ready = entry_last;
  end

  // EXIT COUNT
  // The domain is reset for 32 cycles from the edge at which the third stage falls. The
  // chip's reset clears the count, so that it has a value from power-up on.
  logic [5:0] exit_count;
  logic exit_active;

  (* keep *) always_ff @(posedge clk) begin
    if (chip_reset) begin
      exit_count <= '0;
    end else if (mode && !noscan_mode_second_stage) begin
      exit_count <= EXIT_CYCLES;
    end else if (exit_active) begin
      exit_count <= exit_count - 6'd1;
    end
  end

  assign exit_active = exit_count != '0;
  assign exit_reset = exit_active;

  // SHIFT ENABLES AND CHAIN ENDS
  // The outputs are kit cells kept through synthesis. The stitcher finds them by name, and
  // the constraints hold their pins by case analysis.
  logic flush;
  logic count_shift_enable;

  assign flush = mode && !noscan_open;

  (* keep *) AO21x1_ASAP7_75t_R u_shift_enable (
    .A1(noscan_open),
    .A2(scan_en),
    .B(flush),
    .Y(shift_enable)
  );

  // The counts leave the flush to count it. Once open they shift with scan_en, but not at
  // the edge at which the guard closes, where the exit count loads.
  (* keep *) AND3x1_ASAP7_75t_R u_count_shift_enable (
    .A(noscan_open),
    .B(noscan_mode_second_stage),
    .C(scan_en),
    .Y(count_shift_enable)
  );

  // The stitcher joins each chain's last flop to B of its scan_out gate.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    (* keep *) AND2x2_ASAP7_75t_R u_chain_in (
      .A(noscan_open),
      .B(scan_in[chain]),
      .Y(chain_in[chain])
    );

    (* keep *) AND2x2_ASAP7_75t_R u_scan_out (
      .A(noscan_open),
      .B(1'b0),
      .Y(scan_out[chain])
    );
  end

  // SRAM BLOCK AND SCRUB
  if (SRAMS) begin : g_srams
    logic scrub_next;
    logic scrub_writing_next;
    logic noscan_scrub_active;
    logic noscan_scrub_writing;

    // The scrub's enables come from flops, so that they reach every SRAM of the domain within a cycle
    // of the functional clock, and they stay off the chains, since a shift through them would write.
    // Each is decided a cycle ahead from what the next cycle's flush and count will be: the third stage
    // takes the second, the open flag rises with ready, and the count steps once a cycle while the
    // third stage is high. So the enables are 1.1's in every cycle, also when scan_mode falls in the
    // scrub, and they settle to 0 at the third edge after power-up with scan_mode low, as 1.1's do.
    assign scrub_next = flush && noscan_mode_second_stage && !ready
                        && entry_count >= SCRUB_START - 12'd1 && entry_count < ENTRY_END - 12'd1;
    assign scrub_writing_next = scrub_next && entry_count != ENTRY_END - 12'd2;

    always_ff @(posedge clk) begin
      noscan_scrub_active <= scrub_next;
      noscan_scrub_writing <= scrub_writing_next;
    end

    (* keep *) OR2x2_ASAP7_75t_R u_sram_block (
      .A(mode),
      .B(exit_active),
      .Y(sram_block)
    );

    (* keep *) BUFx2_ASAP7_75t_R u_scrub_enable (
      .A(noscan_scrub_active),
      .Y(scrub_enable)
    );

    (* keep *) BUFx2_ASAP7_75t_R u_scrub_write (
      .A(noscan_scrub_writing),
      .Y(scrub_write)
    );

    // WORDS + 1 is 1 modulo WORDS, so the scrub writes words 0 to WORDS - 1 and reads word 0.
    assign scrub_address = ADDRESS_BITS'(entry_count + 12'd1);
  end else begin : g_no_srams
    assign sram_block = 1'b0;
    assign scrub_enable = 1'b0;
    assign scrub_write = 1'b0;
    assign scrub_address = '0;
  end

  // CHECKS
`ifndef SYNTHESIS
  // The checks start after the first reset, since a random start state breaks them before it.
  logic checks_armed;

  initial checks_armed = 1'b0;

  (* keep *) always_ff @(posedge clk) begin
    if (chip_reset) begin
      checks_armed <= 1'b1;
    end
  end

  // The constraints of the functional mode hold these outputs at their closed values.
  always_ff @(posedge clk) begin
    if (checks_armed && !mode && !exit_active) begin
      assert (!shift_enable && !count_shift_enable && chain_in == '0 && scan_out == '0
              && !sram_block && !scrub_enable && !scrub_write)
        else $error("scan guard output open while scan_mode is low");
    end
  end
`endif

endmodule
