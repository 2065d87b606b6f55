// Scan flush of the top netlist with its lanes after the entry sequence, both clocks on the scan clock.
module caraway_ice_scan_tb;

  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic s_axis_tready;
  logic m_axis_tvalid;
  logic [127:0] m_axis_tdata;
  logic [7:0] m_axis_tid;
  logic m_axis_tlast;
  logic [1:0] m_axis_tuser;
  logic ring_out_valid;
  logic [31:0] ring_out_data;

  // The top opens three cycles after the lanes, once each guard has seen the other's flushed flag.
  ice_scan_flush #(.CHAINS(20), .ENTRY_CYCLES(2054)) u_flush (
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  caraway_ice dut (
    .clk(scan_clk),
    .rst_n(1'b0),
    .ring_clk(scan_clk),
    .ring_rst_n(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(128'd0),
    .s_axis_tid(8'd0),
    .s_axis_tlast(1'b0),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tid(m_axis_tid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .ring_in_valid(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
