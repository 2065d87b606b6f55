// Scan flush of the lane netlist after the entry sequence, functional inputs held low.
module ice_lane_scan_tb;

  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic busy;
  logic req_ready;
  logic rsp_valid;
  logic [8:0] rsp_rob;
  logic [127:0] rsp_data;

  ice_scan_flush #(.CHAINS(4)) u_flush (
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ice_lane dut (
    .clk(scan_clk),
    .rst_n(1'b0),
    .clk_en(1'b0),
    .busy(busy),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_op(4'd0),
    .req_flow(6'd0),
    .req_key(3'd0),
    .req_aes256(1'b0),
    .req_rob(9'd0),
    .req_data(128'd0),
    .rsp_valid(rsp_valid),
    .rsp_ready(1'b0),
    .rsp_rob(rsp_rob),
    .rsp_data(rsp_data),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
