// Reorder buffer: 512 entries in an even and an odd bank, read in order.
module ice_rob
  import ice_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  sram_guard_t sram_guard,

  // Allocation in input order
  input  logic alloc,
  input  logic alloc_two,
  input  logic [10:0] alloc_info_first,   // error, tag beat, last, flow
  input  logic [10:0] alloc_info_second,
  output logic [8:0] alloc_index,
  output logic alloc_room_one,
  output logic alloc_room_two,

  // Lane responses
  input  logic [3:0] rsp_valid,
  input  logic [3:0][8:0] rsp_rob,
  input  logic [3:0][127:0] rsp_data,
  output logic [3:0] rsp_ready,

  // Egress
  output logic head_done,
  input  logic read,
  output logic read_pending,
  output logic read_valid,
  output logic [127:0] read_data,
  output logic [10:0] read_info
);

  // POINTERS
  // Bit 9 of each pointer counts passes over the buffer. A done bit toggles once per pass,
  // so an entry is complete when its bit differs from the pass bit of the read pointer.
  logic [9:0] alloc_pointer;
  logic [9:0] read_pointer;
  logic [9:0] used;

  assign used = alloc_pointer - read_pointer;
  assign alloc_index = alloc_pointer[8:0];

  always_ff @(posedge clk)
    if (reset) begin
      alloc_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (alloc)
        alloc_pointer <= alloc_pointer + (alloc_two ? 10'd2 : 10'd1);
      if (read)
        read_pointer <= read_pointer + 10'd1;
    end

  // EGRESS READ
  logic read_q;
  logic [8:0] read_index;
  logic [1:0] read_now;
  logic read_bank;

  always_ff @(posedge clk)
    if (reset) begin
      read_q <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_q <= read;
      read_valid <= read_q;
    end

  always_ff @(posedge clk)
    if (read)
      read_index <= read_pointer[8:0];

  always_ff @(posedge clk)
    if (read_q)
      read_bank <= read_index[0];

  assign read_pending = read_q;
  assign read_now[0] = read_q & ~read_index[0];
  assign read_now[1] = read_q & read_index[0];

  // TAG WRITES
  // Allocation info waits here for a cycle in which the egress does not read the bank.
  logic [1:0] tag_pending;
  logic [7:0] tag_address [2];
  logic [10:0] tag_info [2];
  logic [1:0] tag_write_now;
  logic [1:0] tag_free;
  logic [7:0] second_address;

  // The second entry of a pair lies in the other bank, one row on when the first is odd.
  assign second_address = alloc_pointer[8:1] + 8'(alloc_pointer[0]);

  for (genvar b = 0; b < 2; b++) begin : g_tag_write
    logic load_first;
    logic load_second;

    assign tag_write_now[b] = tag_pending[b] & ~read_now[b];
    assign tag_free[b] = ~tag_pending[b] | tag_write_now[b];
    assign load_first = alloc & (alloc_pointer[0] == 1'(b));
    assign load_second = alloc_two & (alloc_pointer[0] != 1'(b));

    always_ff @(posedge clk)
      if (reset)
        tag_pending[b] <= 1'b0;
      else if (load_first | load_second)
        tag_pending[b] <= 1'b1;
      else if (tag_write_now[b])
        tag_pending[b] <= 1'b0;

    always_ff @(posedge clk)
      if (load_first) begin
        tag_address[b] <= alloc_pointer[8:1];
        tag_info[b] <= alloc_info_first;
      end else if (load_second) begin
        tag_address[b] <= second_address;
        tag_info[b] <= alloc_info_second;
      end
  end

  assign alloc_room_one = (used != 10'd512) & tag_free[alloc_pointer[0]];
  assign alloc_room_two = (used <= 10'd510) & tag_free[0] & tag_free[1];

  // LANE WRITES AND BANKS
  logic [1:0][3:0] grant;
  logic [1:0] lane_write;
  logic [1:0][7:0] lane_address;
  logic [1:0][127:0] lane_data;
  logic [1:0][127:0] bank_read_data;
  logic [1:0][31:0] bank_read_info;
  logic [255:0] done_bits [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [3:0] request;

    for (genvar n = 0; n < 4; n++) begin : g_request
      assign request[n] = rsp_valid[n] & (rsp_rob[n][0] == 1'(b));
    end

    // The egress read owns the bank in its cycle, and a lane write waits for the next one.
    ice_rob_arbiter u_arbiter (
      .clk(clk),
      .reset(reset),
      .enable(~read_now[b] & ~reset),
      .request(request),
      .grant(grant[b])
    );

    always_comb begin
      lane_address[b] = '0;
      lane_data[b] = '0;
      for (int n = 0; n < 4; n++) begin
        lane_address[b] = lane_address[b] | ({8{grant[b][n]}} & rsp_rob[n][8:1]);
        lane_data[b] = lane_data[b] | ({128{grant[b][n]}} & rsp_data[n]);
      end
    end

    assign lane_write[b] = |grant[b];

    ice_sram_256x128 u_data (
      .clk(clk),
      .sram_guard(sram_guard),
      .enable(read_now[b] | lane_write[b]),
      .write(~read_now[b]),
      .address(read_now[b] ? read_index[8:1] : lane_address[b]),
      .write_data(lane_data[b]),
      .read_data(bank_read_data[b])
    );

    ice_sram_256x32 u_tag (
      .clk(clk),
      .sram_guard(sram_guard),
      .enable(read_now[b] | tag_write_now[b]),
      .write(~read_now[b]),
      .address(read_now[b] ? read_index[8:1] : tag_address[b]),
      .write_data({21'b0, tag_info[b]}),
      .read_data(bank_read_info[b])
    );

    // DONE BITS
    // Lane writes and error entries complete entries. Each group of sixteen done bits has
    // its own clock gate, as for the flow flags.
    logic error_done;

    assign error_done = tag_write_now[b] & tag_info[b][10];

    for (genvar g = 0; g < 16; g++) begin : g_done_group
      logic lane_hit;
      logic error_hit;
      logic done_clk;
      logic [15:0] toggle;
      logic [15:0] done_group;

      assign done_bits[b][16 * g +: 16] = done_group;
      assign lane_hit = lane_write[b] & (lane_address[b][7:4] == 4'(g));
      assign error_hit = error_done & (tag_address[b][7:4] == 4'(g));
      assign toggle = ({16{lane_hit}} & (16'b1 << lane_address[b][3:0]))
                    | ({16{error_hit}} & (16'b1 << tag_address[b][3:0]));

      ice_clock_gate u_done_gate (
        .clk(clk),
        .enable(reset | lane_hit | error_hit),
        .test_enable(test_enable),
        .gated_clk(done_clk)
      );

      always_ff @(posedge done_clk)
        if (reset)
          done_group <= '0;
        else
          done_group <= done_group ^ toggle;
    end
  end

  always_comb
    for (int n = 0; n < 4; n++)
      rsp_ready[n] = grant[0][n] | grant[1][n];

  assign head_done = done_bits[read_pointer[0]][read_pointer[8:1]] ^ read_pointer[9];

  // READ DATA
  assign read_data = bank_read_data[read_bank];
  assign read_info = bank_read_info[read_bank][10:0];

endmodule
