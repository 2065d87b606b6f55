// Output stream: in-order reads of the reorder buffer into a registered AXI4-Stream port.
module ice_egress (
  input  logic clk,
  input  logic reset,

  // Reorder buffer
  input  logic head_done,
  output logic read,
  input  logic read_pending,
  input  logic read_valid,
  input  logic [127:0] read_data,       // AES byte order
  input  logic [10:0] read_info,        // error, tag beat, last, flow

  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [7:0] m_axis_tid,
  output logic m_axis_tlast,
  output logic [1:0] m_axis_tuser
);

  // OUTPUT REGISTER AND BUFFER
  // m_axis_tready reaches only the load of the output register and the buffer pop. The read
  // issue below leaves it out, so the port is not in the path to the reorder SRAMs.
  localparam int BUFFER_DEPTH = 3;

  logic out_valid;
  logic [127:0] out_data;
  logic [10:0] out_info;
  logic out_load;

  logic [127:0] buffer_data [BUFFER_DEPTH];
  logic [10:0] buffer_info [BUFFER_DEPTH];
  logic [1:0] buffer_count;
  logic [1:0] buffer_read;
  logic [1:0] buffer_write;
  logic bypass;
  logic push;
  logic pop;

  function automatic logic [1:0] advance(input logic [1:0] pointer);
    return (pointer == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  assign out_load = ~out_valid | m_axis_tready;
  assign pop = out_load & (buffer_count != 2'd0);
  assign bypass = out_load & (buffer_count == 2'd0) & read_valid;
  assign push = read_valid & ~bypass;

  always_ff @(posedge clk)
    if (reset) begin
      out_valid <= 1'b0;
      buffer_count <= '0;
      buffer_read <= '0;
      buffer_write <= '0;
    end else begin
      if (out_load)
        out_valid <= (buffer_count != 2'd0) | read_valid;
      buffer_count <= buffer_count + 2'(push) - 2'(pop);
      if (pop)
        buffer_read <= advance(buffer_read);
      if (push)
        buffer_write <= advance(buffer_write);
    end

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_buffer
    always_ff @(posedge clk)
      if (push && buffer_write == 2'(i)) begin
        buffer_data[i] <= read_data;
        buffer_info[i] <= read_info;
      end
  end

  // Error entries leave with zero data.
  logic [127:0] head_data;
  logic [10:0] head_info;
  logic [127:0] next_data;
  logic [10:0] next_info;

  always_comb begin
    head_data = buffer_data[0];
    head_info = buffer_info[0];
    for (int i = 1; i < BUFFER_DEPTH; i++)
      if (buffer_read == 2'(i)) begin
        head_data = buffer_data[i];
        head_info = buffer_info[i];
      end
  end

  assign next_data = pop ? head_data : read_data;
  assign next_info = pop ? head_info : read_info;

  always_ff @(posedge clk)
    if (pop | bypass)
      out_data <= next_info[10] ? 128'h0 : next_data;

  // The sideband is reset so that tid, tlast and tuser are known before the first beat.
  always_ff @(posedge clk)
    if (reset)
      out_info <= '0;
    else if (pop | bypass)
      out_info <= next_info;

  // READ ISSUE
  // Beats held, arriving or requested fit the output register and the three-entry buffer even
  // if m_axis_tready stays low from now on.
  logic [2:0] committed;

  assign committed = 3'(buffer_count) + 3'(out_valid) + 3'(read_valid) + 3'(read_pending);
  assign read = ~reset & head_done & (committed <= 3'd3);

  // PORTS
  always_comb
    for (int k = 0; k < 16; k++)
      m_axis_tdata[8 * k +: 8] = out_data[127 - 8 * k -: 8];

  assign m_axis_tvalid = out_valid;
  assign m_axis_tid = out_info[7:0];
  assign m_axis_tlast = out_info[8];
  assign m_axis_tuser = {out_info[10], out_info[9]};

endmodule
