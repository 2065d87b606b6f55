// Four-state check of the top: no control output is unknown once both resets have acted.
module ice_xcheck_tb;

  // From power-up the scan guards' synchronizers take three edges of each clock to settle, and
  // the reset synchronizers then act as after any other fall of the resets.
  localparam real RESET_NS = 40.0;         // minimum length of both resets from power-up
  localparam int SETTLE_EDGES = 6;         // the outputs are defined from the seventh edge
  localparam int BEATS = 6;

  // DESIGN PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [127:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tid = '0;
  logic s_axis_tlast = 1'b0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic [127:0] m_axis_tdata;
  logic [7:0] m_axis_tid;
  logic m_axis_tlast;
  logic [1:0] m_axis_tuser;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  caraway_ice dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tid(s_axis_tid),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tid(m_axis_tid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  // The ring clock starts at an odd offset, so the two domains are not aligned.
  initial forever begin
    #0.5ns;
    clk = ~clk;
  end

  initial begin
    #1.37ns;
    forever begin
      ring_clk = 1'b1;
      #2.5ns;
      ring_clk = 1'b0;
      #2.5ns;
    end
  end

  // CONTROL OUTPUTS
  int core_edges = 0;
  int ring_edges = 0;
  int core_checked = 0;
  int ring_checked = 0;
  int unknown = 0;
  int beats_out = 0;
  int words_out = 0;

  always @(posedge clk) begin
    core_edges++;
    if (core_edges > SETTLE_EDGES) begin
      core_checked++;
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser})) begin
        unknown++;
        if (unknown <= 10)
          $display("X at clk edge %0d (%0.1f ns): s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b",
                    core_edges, $realtime / 1.0ns, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser);
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready)
        beats_out++;
    end
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_edges > SETTLE_EDGES) begin
      ring_checked++;
      if ($isunknown(ring_out_valid)) begin
        unknown++;
        if (unknown <= 10)
          $display("X at ring_clk edge %0d (%0.1f ns): ring_out_valid %b", ring_edges, $realtime / 1.0ns,
                   ring_out_valid);
      end
      if (ring_out_valid === 1'b1)
        words_out++;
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
  // Records on flows that were never written end as error records, so the output side runs too.
  task automatic send_beat(logic [7:0] flow, logic last);
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tid = flow;
    s_axis_tlast = last;
    s_axis_tdata = {$urandom, $urandom, $urandom, $urandom};
    do
      @(posedge clk);
    while (s_axis_tready !== 1'b1);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic send_ring_word(logic [31:0] word);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = word;
  endtask

  initial begin
    #(RESET_NS * 1ns);
    #0.3ns;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (40)
      @(posedge clk);

    // STATUS read to this node, then a word for another node
    send_ring_word(32'h1000_0106);
    send_ring_word(32'h0);
    send_ring_word(32'h2000_0001);
    send_ring_word(32'h1234_5678);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;

    for (int beat = 0; beat < BEATS; beat++)
      send_beat(8'(beat / 2), beat % 2);
    repeat (200)
      @(posedge clk);

    $display("%0d clk edges and %0d ring_clk edges checked, %0d output beats, %0d ring words out",
             core_checked, ring_checked, beats_out, words_out);
    if (unknown == 0 && beats_out != 0 && words_out != 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("%0d unknown control outputs, %0d beats and %0d ring words out", unknown, beats_out, words_out);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
