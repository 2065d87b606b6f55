// Flow table lookup, record state and beat classification.
module ice_flow_table
  import ice_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  sram_guard_t sram_guard,

  // Ingress head
  input  logic head_valid,
  input  logic [7:0] head_id,
  input  logic head_last,
  input  logic [15:0] head_aad_bytes,   // header bytes 12 and 13, a of a CCM header
  input  logic [3:0] head_payload_low,  // low bits of header byte 15, p of a CCM header
  input  logic back_valid,
  input  logic [7:0] back_id,
  input  logic port_ready,              // s_axis_tready
  output logic port_hold,
  input  logic queue_space,
  output logic issue,

  // Classified beat, two cycles after issue
  output logic item_valid,
  output logic item_skip,
  output logic item_error,
  output logic [3:0] item_op,
  output logic item_counter_first,      // CCM header: A0 goes before B0
  output logic [1:0] item_lane,
  output logic [5:0] item_slot,
  output logic [2:0] item_key,
  output logic item_aes256,
  output logic item_last,
  output logic item_aad_first,
  output logic item_aad_last,
  output logic [15:0] item_aad_length,

  // Configuration port
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [7:0] cfg_flow,
  input  logic [16:0] cfg_data,         // ring layout: bit 0 enable, bits 16:1 entry
  output logic cfg_grant,
  output logic cfg_done,
  output logic cfg_busy,
  output logic [16:0] cfg_read_data
);

  // SRAM WORD
  // Bits 15:0 hold the entry as written. A CCM flow keeps its position in the record
  // in bits 31:16 (AAD bytes left), 14 (bad record) and 13 (first AAD beat next).
  localparam int FIRST_BIT = 13;
  localparam int BAD_BIT = 14;

  // PER-FLOW FLAGS
  logic [255:0] enable_bits;
  logic [255:0] in_record;
  logic [7:0] lookup_flow;
  logic lookup_enable;
  logic lookup_in_record;
  logic cfg_now;
  logic table_write;
  logic writeback_now;

  assign lookup_flow = cfg_now ? cfg_flow : head_id;
  assign lookup_enable = enable_bits[lookup_flow];
  assign lookup_in_record = in_record[lookup_flow];

  // Flags sit in groups of sixteen behind a clock gate each, so that a beat or a table
  // write clocks one group. Synthesis would otherwise find a separate enable for every bit.
  for (genvar g = 0; g < 16; g++) begin : g_flag_group
    logic record_open;
    logic enable_open;
    logic record_clk;
    logic enable_clk;
    logic [15:0] record_mask;
    logic [15:0] enable_mask;
    logic [15:0] record_group;
    logic [15:0] enable_group;

    assign in_record[16 * g +: 16] = record_group;
    assign enable_bits[16 * g +: 16] = enable_group;
    assign record_open = reset | (issue & (head_id[7:4] == 4'(g)));
    assign enable_open = reset | (table_write & (cfg_flow[7:4] == 4'(g)));
    assign record_mask = 16'b1 << head_id[3:0];
    assign enable_mask = 16'b1 << cfg_flow[3:0];

    ice_clock_gate u_record_gate (
      .clk(clk),
      .enable(record_open),
      .test_enable(test_enable),
      .gated_clk(record_clk)
    );

    ice_clock_gate u_enable_gate (
      .clk(clk),
      .enable(enable_open),
      .test_enable(test_enable),
      .gated_clk(enable_clk)
    );

    always_ff @(posedge record_clk)
      if (reset)
        record_group <= '0;
      else
        record_group <= (record_group & ~record_mask) | (record_mask & {16{~head_last}});

    always_ff @(posedge enable_clk)
      if (reset)
        enable_group <= '0;
      else
        enable_group <= (enable_group & ~enable_mask) | (enable_mask & {16{cfg_data[0]}});
  end

  // PIPELINE REGISTERS
  logic f_valid;
  logic [7:0] f_id;
  logic f_last;
  logic f_header;
  logic f_enabled;
  logic [19:0] f_lengths;

  logic g_valid;
  logic [7:0] g_id;
  logic g_last;
  logic g_header;
  logic g_enabled;
  logic [19:0] g_lengths;
  logic [31:0] g_word;
  logic g_writeback;
  logic [31:0] g_new_word;

  // PORT ARBITRATION
  // A write-back owns the SRAM in its cycle. A configuration request goes next, ahead of
  // the ingress, and a table write is refused while any beat of its flow is in flight.
  // A table write also waits for a cycle with s_axis_tready low, which the ingress gives it
  // an edge later. No beat is then taken at the edge of the write, and every beat taken
  // before it sits in the ingress registers or further on, where the busy check sees it.
  logic cfg_flow_busy;
  logic table_enable;
  logic table_we;
  logic [7:0] table_address;
  logic [31:0] table_write_data;
  logic [31:0] table_read_data;

  assign writeback_now = g_writeback;
  assign cfg_now = cfg_valid & ~writeback_now & ~(cfg_write & port_ready);
  assign cfg_grant = cfg_now;
  assign port_hold = cfg_valid & cfg_write & ~cfg_now;
  assign issue = head_valid & queue_space & ~writeback_now & ~cfg_now;

  assign cfg_flow_busy = lookup_in_record
                       | (head_valid & head_id == cfg_flow)
                       | (back_valid & back_id == cfg_flow)
                       | (f_valid & f_id == cfg_flow)
                       | (g_valid & g_id == cfg_flow);
  assign table_write = cfg_now & cfg_write & ~cfg_flow_busy;

  assign table_enable = issue | writeback_now | table_write | (cfg_now & ~cfg_write);
  assign table_we = writeback_now | table_write;
  assign table_address = writeback_now ? g_id : lookup_flow;
  assign table_write_data = writeback_now ? g_new_word : {16'b0, cfg_data[16:1]};

  ice_sram_256x32 u_table (
    .clk(clk),
    .sram_guard(sram_guard),
    .enable(table_enable),
    .write(table_we),
    .address(table_address),
    .write_data(table_write_data),
    .read_data(table_read_data)
  );

  // CONFIGURATION RESULT
  logic cfg_read_q;
  logic cfg_enable_q;

  always_ff @(posedge clk)
    if (reset) begin
      cfg_done <= 1'b0;
      cfg_read_q <= 1'b0;
    end else begin
      cfg_done <= cfg_now;
      cfg_read_q <= cfg_now & ~cfg_write;
    end

  always_ff @(posedge clk)
    if (cfg_now) begin
      cfg_busy <= cfg_write & cfg_flow_busy;
      cfg_enable_q <= lookup_enable;
    end

  // The position state of a CCM flow sits in the tweak key field, which reads as zero.
  always_comb begin
    cfg_read_data = '0;
    if (cfg_read_q) begin
      cfg_read_data[0] = cfg_enable_q;
      cfg_read_data[16:1] = table_read_data[15:0];
      if (table_read_data[0])
        cfg_read_data[16:14] = 3'b0;
    end
  end

  // STAGE F
  always_ff @(posedge clk)
    if (reset)
      f_valid <= 1'b0;
    else
      f_valid <= issue;

  always_ff @(posedge clk)
    if (issue) begin
      f_id <= head_id;
      f_last <= head_last;
      f_header <= ~lookup_in_record;
      f_enabled <= lookup_enable;
      f_lengths <= {head_aad_bytes, head_payload_low};
    end

  // Bypass for the beat that read the SRAM one cycle before its predecessor wrote back.
  logic bypass;
  logic [31:0] f_word;
  logic f_ccm;
  logic f_bad;
  logic f_in_aad;

  assign bypass = g_writeback & (g_id == f_id);
  assign f_word = bypass ? g_new_word : table_read_data;
  assign f_ccm = f_word[0];
  assign f_bad = f_word[BAD_BIT];
  assign f_in_aad = |f_word[31:16];

  // STAGE G
  always_ff @(posedge clk)
    if (reset) begin
      g_valid <= 1'b0;
      g_writeback <= 1'b0;
    end else begin
      g_valid <= f_valid;
      g_writeback <= f_valid & f_enabled & f_ccm & ~f_last & (f_header | (~f_bad & f_in_aad));
    end

  always_ff @(posedge clk)
    if (f_valid) begin
      g_id <= f_id;
      g_last <= f_last;
      g_header <= f_header;
      g_enabled <= f_enabled;
      g_lengths <= f_lengths;
      g_word <= f_word;
    end

  // ENTRY FIELDS
  logic ccm;
  logic [1:0] lane;
  logic [5:0] slot;
  logic [2:0] data_key;
  logic [2:0] tweak_key;
  logic aes256;
  logic state_first;
  logic state_bad;
  logic [15:0] state_left;

  assign ccm = g_word[0];
  assign aes256 = g_word[1];
  assign lane = g_word[3:2];
  assign slot = g_word[9:4];
  assign data_key = g_word[12:10];
  assign tweak_key = g_word[15:13];
  assign state_first = g_word[FIRST_BIT];
  assign state_bad = g_word[BAD_BIT];
  assign state_left = g_word[31:16];

  // CCM HEADER CHECK
  logic [15:0] aad_bytes;
  logic bad_header;
  logic has_aad;

  // A payload length p that is not a multiple of 16 shows in its low four bits.
  assign aad_bytes = g_lengths[19:4];
  assign bad_header = (aad_bytes[15:8] == 8'hff) | (g_lengths[3:0] != 4'h0);
  assign has_aad = aad_bytes != 16'h0;

  // AAD POSITION
  // The first AAD beat carries 14 AAD bytes after the length field, later beats 16.
  logic aad_phase;
  logic aad_ends;
  logic [15:0] aad_left_next;

  assign aad_phase = state_left != 16'h0;
  assign aad_ends = state_first ? (state_left <= 16'd14) : (state_left <= 16'd16);
  assign aad_left_next = aad_ends ? 16'h0 : state_left - (state_first ? 16'd14 : 16'd16);

  always_comb begin
    g_new_word = g_word;
    if (g_header) begin
      g_new_word[31:16] = aad_bytes;
      g_new_word[BAD_BIT] = bad_header;
      g_new_word[FIRST_BIT] = has_aad;
    end else begin
      g_new_word[31:16] = aad_left_next;
      g_new_word[FIRST_BIT] = 1'b0;
    end
  end

  // CLASSIFICATION
  always_comb begin
    item_skip = 1'b0;
    item_error = 1'b0;
    item_op = OP_XTS_DATA;
    item_counter_first = 1'b0;
    item_key = data_key;

    if (~g_enabled) begin
      item_skip = ~g_last;
      item_error = g_last;
    end else if (~ccm) begin
      if (g_header) begin
        item_error = g_last;
        item_op = OP_XTS_TWEAK;
        item_key = tweak_key;
      end
    end else if (g_header) begin
      item_counter_first = 1'b1;
      if (bad_header | (has_aad & g_last)) begin
        item_skip = ~g_last;
        item_error = g_last;
      end else begin
        item_op = g_last ? OP_CCM_B0_FINAL : OP_CCM_B0;
      end
    end else if (state_bad) begin
      item_skip = ~g_last;
      item_error = g_last;
    end else if (aad_phase) begin
      item_error = g_last & ~aad_ends;
      item_op = g_last ? OP_CCM_AAD_FINAL : OP_CCM_AAD;
    end else begin
      item_op = g_last ? OP_CCM_DATA_FINAL : OP_CCM_DATA;
    end
  end

  assign item_valid = g_valid;
  assign item_lane = lane;
  assign item_slot = slot;
  assign item_aes256 = aes256;
  assign item_last = g_last;
  assign item_aad_first = state_first;
  assign item_aad_last = aad_ends;
  assign item_aad_length = state_left;

endmodule
