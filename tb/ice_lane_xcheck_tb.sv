// Four-state check of the lane: no control output is unknown once the reset has acted.
module ice_lane_xcheck_tb;
  import ice_pkg::*;

  // From power-up the scan guard's synchronizer takes three edges to settle; the reset is then
  // registered at the pin and acts on the gated clock.
  localparam real RESET_NS = 20.0;         // minimum length of the reset
  localparam int SETTLE_EDGES = 5;         // the outputs are defined from the sixth edge

  // DESIGN PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clk_en = 1'b0;
  logic busy;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [3:0] req_op = '0;
  logic [5:0] req_flow = '0;
  logic [2:0] req_key = '0;
  logic req_aes256 = 1'b0;
  logic [8:0] req_rob = '0;
  logic [127:0] req_data = '0;
  logic rsp_valid;
  logic rsp_ready = 1'b1;
  logic [8:0] rsp_rob;
  logic [127:0] rsp_data;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  ice_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_en(clk_en),
    .busy(busy),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_op(req_op),
    .req_flow(req_flow),
    .req_key(req_key),
    .req_aes256(req_aes256),
    .req_rob(req_rob),
    .req_data(req_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_rob(rsp_rob),
    .rsp_data(rsp_data),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCK
  initial forever begin
    #0.5ns;
    clk = ~clk;
  end

  // CONTROL OUTPUTS
  int edges = 0;
  int checked = 0;
  int unknown = 0;
  int responses = 0;

  always @(posedge clk) begin
    edges++;
    if (edges > SETTLE_EDGES) begin
      checked++;
      if ($isunknown({req_ready, rsp_valid, busy})) begin
        unknown++;
        if (unknown <= 10)
          $display("X at clk edge %0d (%0.1f ns): req_ready %b rsp_valid %b busy %b", edges, $realtime / 1.0ns,
                   req_ready, rsp_valid, busy);
      end
      if (rsp_valid === 1'b1 && rsp_ready)
        responses++;
    end
  end

  // WATCHDOG
  initial begin
    #2us;
    $error("the run did not end within 2 us");
    $display("XCHECK FAIL");
    $finish;
  end

  // STIMULUS
  // Round keys and context are never loaded, so every block is unknown data behind known handshakes.
  task automatic send(logic [3:0] op, logic [5:0] flow, logic [8:0] rob);
    @(negedge clk);
    req_valid = 1'b1;
    req_op = op;
    req_flow = flow;
    req_key = 3'd0;
    req_aes256 = 1'b1;
    req_rob = rob;
    req_data = {$urandom, $urandom, $urandom, $urandom};
    do
      @(posedge clk);
    while (req_ready !== 1'b1);
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  initial begin
    #(RESET_NS * 1ns);
    #0.3ns;
    rst_n = 1'b1;
    repeat (10)
      @(posedge clk);

    clk_en = 1'b1;
    @(posedge clk);
    send(OP_KEY, 6'd1, 9'd0);
    send(OP_XTS_TWEAK, 6'd0, 9'd0);
    for (int block = 0; block < 4; block++)
      send(OP_XTS_DATA, 6'd0, 9'(block));
    send(OP_XTS_DATA, 6'd1, 9'd4);
    repeat (150)
      @(posedge clk);
    clk_en = 1'b0;
    repeat (50)
      @(posedge clk);

    $display("%0d clk edges checked, %0d responses", checked, responses);
    if (unknown == 0 && responses != 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("%0d unknown control outputs, %0d responses", unknown, responses);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
