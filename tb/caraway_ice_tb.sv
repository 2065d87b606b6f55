// Top-level testbench of Caraway-ICE, checked beat by beat against the reference model.
module caraway_ice_tb;
  import ice_ref_pkg::*;
  import ice_vector_pkg::*;

  // RING REGISTERS
  localparam logic [3:0] NODE = 4'h1;
  localparam logic [3:0] OTHER_NODE = 4'h2;
  localparam logic [15:0] ADDRESS_FLOW = 16'h0000;
  localparam logic [15:0] ADDRESS_KEY_DATA = 16'h0100;
  localparam logic [15:0] ADDRESS_KEY_COMMIT = 16'h0104;
  localparam logic [15:0] ADDRESS_TABLE_READ = 16'h0105;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0106;
  localparam logic [15:0] ADDRESS_READ_DATA = 16'h0107;
  localparam int STATUS_LOST = 0;
  localparam int STATUS_FLOW_BUSY = 1;
  localparam int STATUS_PENDING = 2;
  localparam int STATUS_CORE_RESET = 3;
  localparam int STATUS_READ_VALID = 4;
  localparam int STATUS_RESET_SEEN = 5;
  localparam logic [31:0] STATUS_STICKY = 32'h0000_0023;

  localparam bit XTS = 1'b0;
  localparam bit CCM = 1'b1;
  localparam bit AES128 = 1'b0;
  localparam bit AES256 = 1'b1;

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
  logic m_axis_tready = 1'b0;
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

  // RUN STATE
  string test_name = "";
  bit session = 1'b0;                   // stream outputs are not judged from the rise of scan_mode to the end of the exit reset
  bit ring_ignored = 1'b0;              // nor the ring's, while the guards flush or reset
  bit expect_changed = 1'b0;            // output data must differ from the model's
  real period_ns = 1.0;
  int errors = 0;
  ice_model model;

  function automatic real now_ns();
    return $realtime / 1.0ns;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.3f ns: %s", now_ns(), message);
    if (errors >= 25) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  // CLOCKS
  // The ring clock runs at 5.003 ns with an odd offset, so the two domains drift through every phase.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns * 0.5ns);
      clk = ~clk;
    end
  end

  // A test session runs both clocks at the 100 MHz scan clock, and may hold ring_clk low.
  real ring_high_ns = 2.501;
  real ring_low_ns = 2.502;
  bit ring_stopped = 1'b0;

  initial begin
    #1.37ns;
    forever begin
      ring_clk = !ring_stopped;
      #(ring_high_ns * 1ns);
      ring_clk = 1'b0;
      #(ring_low_ns * 1ns);
    end
  end

  // RESET WINDOWS
  // A domain is in reset from the third edge after its reset falls to the third edge after it rises,
  // so its ports are idle from the fourth edge after the fall through the fourth edge after the rise.
  int core_low_edges = 0;
  int core_high_edges = 0;
  int core_last_low = 0;
  bit core_seen_quiet = 1'b0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  int ring_last_low = 0;
  bit ring_seen_quiet = 1'b0;

  logic core_quiet;
  logic core_judge;
  logic core_flush;
  logic ring_quiet;
  logic ring_judge;
  logic ring_flush;
  logic ring_send_allowed;

  // From power-up the guards' synchronizers take three edges to settle, so the ports are in
  // reset from the seventh edge of each clock then, and from the fourth after any later fall.
  bit core_powering = 1'b1;
  bit ring_powering = 1'b1;

  always @(posedge clk) begin
    if (rst_n)
      core_powering <= 1'b0;
    core_low_edges <= rst_n ? 0 : core_low_edges + 1;
    core_high_edges <= rst_n ? core_high_edges + 1 : 0;
    if (rst_n && core_low_edges != 0)
      core_last_low <= core_low_edges;
    if (core_quiet)
      core_seen_quiet <= 1'b1;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n)
      ring_powering <= 1'b0;
    ring_low_edges <= ring_rst_n ? 0 : ring_low_edges + 1;
    ring_high_edges <= ring_rst_n ? ring_high_edges + 1 : 0;
    if (ring_rst_n && ring_low_edges != 0)
      ring_last_low <= ring_low_edges;
    if (ring_quiet)
      ring_seen_quiet <= 1'b1;
  end

  assign core_quiet = !rst_n ? (core_low_edges + 1 >= (core_powering ? 7 : 4))
                             : (core_high_edges + 1 <= 4 && (core_low_edges != 0 ? core_low_edges : core_last_low) >= 4);
  assign core_judge = core_seen_quiet || core_quiet;
  assign core_flush = !rst_n && core_low_edges + 1 == 4;
  assign ring_quiet = !ring_rst_n ? (ring_low_edges + 1 >= (ring_powering ? 7 : 4))
                                  : (ring_high_edges + 1 <= 4 && (ring_low_edges != 0 ? ring_low_edges : ring_last_low) >= 4);
  assign ring_judge = ring_seen_quiet || ring_quiet;
  assign ring_flush = !ring_rst_n && ring_low_edges + 1 == 4;
  assign ring_send_allowed = ring_rst_n && ring_high_edges + 1 >= 4 && ring_judge;

  // PORT ASSERTIONS
  int input_failures;
  int output_failures;

  ice_axis_checker #(.NAME("s_axis"), .WIDTH(137), .DESIGN_DRIVES_VALID(1'b0)) u_input_checker (
    .clk(clk),
    .judge(core_judge && !session),
    .quiet(core_quiet),
    .valid(s_axis_tvalid),
    .ready(s_axis_tready),
    .payload({s_axis_tdata, s_axis_tid, s_axis_tlast}),
    .failures(input_failures)
  );

  ice_axis_checker #(.NAME("m_axis"), .WIDTH(139), .DESIGN_DRIVES_VALID(1'b1)) u_output_checker (
    .clk(clk),
    .judge(core_judge && !session),
    .quiet(core_quiet),
    .valid(m_axis_tvalid),
    .ready(m_axis_tready),
    .payload({m_axis_tdata, m_axis_tid, m_axis_tlast, m_axis_tuser}),
    .failures(output_failures)
  );

  // STREAM SOURCE
  typedef struct packed {
    bit valid;
    beat_t beat;
    int gap;
  } source_item_t;

  source_item_t source_queue [$];
  beat_t lineup [256][$];               // records waiting for release, per flow
  int input_beats = 0;
  int expected_peak = 0;
  longint core_edges = 0;
  longint ready_edges = 0;              // edges with s_axis_tready high
  longint header_edge [256];            // edge that took each flow's last header
  longint header_ready_mark [256];      // ready_edges at that edge
  int header_ahead [256];               // output beats still expected when it went in
  int records_ended [256];
  bit first_after_reset = 1'b0;
  int first_after_reset_edge = 0;

  // STREAM SINK
  int sink_ready_percent = 100;
  bit sink_long_stalls = 1'b0;          // now and then hold ready low long enough to fill the reorder buffer
  int sink_stall = 0;
  int sink_gap_min = 0;                 // with sink_gap_max set, ready is high one cycle in a gap drawn between the two
  int sink_gap_max = 0;
  int sink_countdown = 0;
  int sink_hold_flow = -1;              // ready goes low for good at the edge that takes this flow's next header
  int own_check_flow = -1;              // a run that compares this flow's records itself reports them once
  int output_beats = 0;
  beat_t output_log [$];
  beat_t expected_log [$];              // the model's beat in the place of each logged one
  real output_time [$];

  function automatic void check_output();
    beat_t got;
    beat_t want;
    got.data = m_axis_tdata;
    got.id = m_axis_tid;
    got.last = m_axis_tlast;
    got.user = m_axis_tuser;
    output_beats++;
    output_log.push_back(got);
    output_time.push_back(now_ns());
    if (model.expected.size() == 0) begin
      expected_log.push_back('x);
      fail($sformatf("extra output beat: tid %0d tuser %b tlast %b data %h", got.id, got.user, got.last, got.data));
      return;
    end
    want = model.expected.pop_front();
    expected_log.push_back(want);
    if (expect_changed) begin
      if ({got.id, got.last, got.user} !== {want.id, want.last, want.user})
        fail($sformatf("output beat %0d: tid %0d tuser %b tlast %b, expected tid %0d tuser %b tlast %b", output_beats,
                       got.id, got.user, got.last, want.id, want.user, want.last));
      else if (want.user != USER_ERROR && got.data === want.data)
        fail($sformatf("output beat %0d of flow %0d is %h, as with the keys from before the test session",
                       output_beats, got.id, got.data));
    end else if (got !== want && !(int'(got.id) == own_check_flow && want.id == got.id))
      fail($sformatf("output beat %0d: tid %0d tuser %b tlast %b data %h, expected tid %0d tuser %b tlast %b data %h",
                     output_beats, got.id, got.user, got.last, got.data, want.id, want.user, want.last, want.data));
  endfunction

  // Every stream event of an edge is handled here, in a fixed order, so that no two processes race on the model.
  always @(posedge clk) begin
    source_item_t item;
    core_edges++;
    if (s_axis_tready === 1'b1)
      ready_edges++;

    // OUTPUT
    if (core_judge && !core_quiet && !session && m_axis_tvalid === 1'b1 && m_axis_tready)
      check_output();

    // INPUT
    if (core_judge && !core_quiet && !session && s_axis_tvalid && s_axis_tready === 1'b1) begin
      if (!model.in_record(s_axis_tid)) begin
        header_edge[s_axis_tid] = core_edges;
        header_ready_mark[s_axis_tid] = ready_edges;
        header_ahead[s_axis_tid] = model.expected.size();
        if (int'(s_axis_tid) == sink_hold_flow) begin
          sink_gap_max = 0;
          sink_ready_percent = 0;
          sink_hold_flow = -1;
        end
      end
      if (s_axis_tlast)
        records_ended[s_axis_tid]++;
      model.take(s_axis_tid, s_axis_tdata, s_axis_tlast);
      input_beats++;
      if (model.expected.size() > expected_peak)
        expected_peak = model.expected.size();
      if (first_after_reset && rst_n) begin
        first_after_reset_edge = core_high_edges + 1;
        first_after_reset = 1'b0;
      end
    end

    // RESET FLUSH
    if (core_flush) begin
      model.reset_core();
      first_after_reset = 1'b1;
    end

    // NEXT INPUT BEAT
    if (!s_axis_tvalid || s_axis_tready === 1'b1) begin
      item = '0;
      if (source_queue.size() != 0 && source_queue[0].gap > 0)
        source_queue[0].gap = source_queue[0].gap - 1;
      else if (source_queue.size() != 0)
        item = source_queue.pop_front();
      s_axis_tvalid <= item.valid;
      s_axis_tdata <= item.valid ? item.beat.data : {$urandom, $urandom, $urandom, $urandom};
      s_axis_tid <= item.valid ? item.beat.id : 8'($urandom);
      s_axis_tlast <= item.valid ? item.beat.last : 1'($urandom);
    end

    // OUTPUT READY
    if (sink_gap_max > 0) begin
      if (sink_countdown > 0) begin
        sink_countdown--;
        m_axis_tready <= 1'b0;
      end else begin
        sink_countdown = $urandom_range(sink_gap_max, sink_gap_min) - 1;
        m_axis_tready <= 1'b1;
      end
    end else if (sink_stall > 0) begin
      sink_stall--;
      m_axis_tready <= 1'b0;
    end else begin
      if (sink_long_stalls && $urandom_range(499, 0) == 0)
        sink_stall = $urandom_range(1500, 200);
      m_axis_tready <= $urandom_range(99, 0) < sink_ready_percent;
    end
  end

  function automatic void queue_beat(beat_t beat, int gap);
    source_item_t item;
    item.valid = 1'b1;
    item.beat = beat;
    item.gap = gap;
    source_queue.push_back(item);
  endfunction

  function automatic void release_round_robin(int flows [$], int gap);
    bit any;
    do begin
      any = 1'b0;
      foreach (flows[i])
        if (lineup[flows[i]].size() != 0) begin
          queue_beat(lineup[flows[i]].pop_front(), gap);
          any = 1'b1;
        end
    end while (any);
  endfunction

  function automatic void release_random(int gap_limit);
    int flows [$];
    int pick;
    forever begin
      flows.delete();
      for (int flow = 0; flow < 256; flow++)
        if (lineup[flow].size() != 0)
          flows.push_back(flow);
      if (flows.size() == 0)
        break;
      pick = flows[$urandom_range(flows.size() - 1, 0)];
      queue_beat(lineup[pick].pop_front(), $urandom_range(gap_limit, 0));
    end
  endfunction

  // The first beat of each flow, then the rest of the flows in turn, GAP idle cycles before the first
  // of them and OFFSET before each beat of a later flow.
  function automatic void release_burst(int flows [$], int gap, int offset);
    bit any;
    foreach (flows[i])
      queue_beat(lineup[flows[i]].pop_front(), 0);
    for (int j = 0; j == 0 || any; j++) begin
      any = 1'b0;
      foreach (flows[i])
        if (lineup[flows[i]].size() != 0) begin
          queue_beat(lineup[flows[i]].pop_front(), i != 0 ? offset : j == 0 ? gap : 0);
          any = 1'b1;
        end
    end
  endfunction

  // The header and a first data beat of the last two flows, then after a quiet spell the headers of
  // the others, and OFFSET cycles later the rest of the last two alternately, then the rest of the
  // others.
  function automatic void release_split(int flows [$], int offset);
    int last = flows.size() - 1;
    int others [$];
    for (int j = 0; j < 2; j++) begin
      queue_beat(lineup[flows[last - 1]].pop_front(), 0);
      queue_beat(lineup[flows[last]].pop_front(), 0);
    end
    for (int i = 0; i < last - 1; i++) begin
      queue_beat(lineup[flows[i]].pop_front(), i == 0 ? 150 : 0);
      others.push_back(flows[i]);
    end
    for (int j = 0; lineup[flows[last]].size() != 0; j++) begin
      queue_beat(lineup[flows[last - 1]].pop_front(), j == 0 ? offset : 0);
      queue_beat(lineup[flows[last]].pop_front(), 0);
    end
    release_burst(others, 0, 0);
  endfunction

  function automatic void release_flow(int flow);
    while (lineup[flow].size() != 0)
      queue_beat(lineup[flow].pop_front(), 0);
  endfunction

  task automatic wait_source_empty();
    while (source_queue.size() != 0 || s_axis_tvalid)
      @(posedge clk);
  endtask

  function automatic void clear_log();
    output_log.delete();
    expected_log.delete();
    output_time.delete();
  endfunction

  // Waits for every expected beat and then for a quiet spell in which nothing extra may appear.
  task automatic drain(string phase, int limit_cycles = 60000);
    int waited;
    wait_source_empty();
    waited = 0;
    while (model.expected.size() != 0 && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (model.expected.size() != 0) begin
      fail($sformatf("%s: %0d output beats missing, next expected tid %0d tuser %b data %h", phase,
                     model.expected.size(), model.expected[0].id, model.expected[0].user, model.expected[0].data));
      model.expected.delete();
    end
    repeat (200)
      @(posedge clk);
    $display("%0.3f ns: %s drained, %0d beats in, %0d out", now_ns(), phase, input_beats, output_beats);
  endtask

  // RING MASTER
  typedef struct packed {
    int serial;
    bit filler;
    logic [31:0] command;
    logic [31:0] data;
    longint edge_sent;
    bit chained;                        // waits until packet AFTER has come back accepted, and GAP cycles more
    int after;
    int gap;
  } ring_packet_t;

  typedef struct packed {
    bit dropped;
    logic [31:0] command;
    logic [31:0] data;
  } ring_result_t;

  ring_packet_t ring_send_queue [$];
  ring_packet_t ring_flight [$];
  ring_result_t ring_results [int];
  real ring_sent_ns [int];
  longint ring_sent_edge [int];
  longint ring_accept_edge [int];       // edge at which a write's command word came back accepted
  bit ring_refused [int];
  int ring_next_serial = 0;
  bit ring_filler_on = 1'b0;
  longint ring_edges = 0;
  longint ring_latency = -1;
  int ring_refusals = 0;
  int ring_packets = 0;
  bit ring_send_phase = 1'b0;
  ring_packet_t ring_sending = '0;
  bit ring_receive_phase = 1'b0;
  logic [31:0] ring_receive_command = '0;
  longint ring_receive_edge = 0;

  function automatic logic [31:0] ring_command(logic [3:0] node, bit write, logic [15:0] address);
    return {node, 1'b0, write, 10'h000, address};
  endfunction

  function automatic void ring_match(logic [31:0] command, logic [31:0] data, longint edge_received);
    ring_packet_t sent;
    ring_result_t result;
    if (ring_flight.size() == 0) begin
      fail($sformatf("ring packet %h %h returned with nothing sent", command, data));
      return;
    end
    sent = ring_flight.pop_front();
    if (ring_latency < 0)
      ring_latency = edge_received - sent.edge_sent;
    else if (edge_received - sent.edge_sent != ring_latency)
      fail($sformatf("ring latency %0d edges, earlier %0d", edge_received - sent.edge_sent, ring_latency));
    if (sent.command[31:28] != NODE) begin
      if ({command, data} !== {sent.command, sent.data})
        fail($sformatf("packet for another node changed from %h %h to %h %h", sent.command, sent.data, command, data));
    end else begin
      if ((command & ~32'h0800_0000) !== sent.command)
        fail($sformatf("ring command %h came back as %h", sent.command, command));
      if (sent.command[26] && data !== sent.data)
        fail($sformatf("ring write data %h came back as %h", sent.data, data));
      if (!sent.command[26] && command[27] !== 1'b1)
        fail($sformatf("ring read %h came back without the accept bit", sent.command));
    end
    if (!sent.filler) begin
      result.dropped = 1'b0;
      result.command = command;
      result.data = data;
      ring_results[sent.serial] = result;
    end
  endfunction

  function automatic void ring_drop_flight();
    ring_result_t result;
    result = '0;
    result.dropped = 1'b1;
    foreach (ring_flight[i])
      if (!ring_flight[i].filler)
        ring_results[ring_flight[i].serial] = result;
    ring_flight.delete();
  endfunction

  function automatic bit ring_head_due();
    if (ring_send_queue.size() == 0)
      return 1'b0;
    if (!ring_send_queue[0].chained)
      return 1'b1;
    return ring_accept_edge.exists(ring_send_queue[0].after)
           && ring_edges >= ring_accept_edge[ring_send_queue[0].after] + longint'(ring_send_queue[0].gap);
  endfunction

  always @(posedge ring_clk) begin
    ring_edges++;

    // RECEIVE
    if (ring_ignored) begin
      ring_receive_phase = 1'b0;
    end else if (ring_quiet) begin
      if (ring_judge && ring_out_valid !== 1'b0)
        fail("ring_out_valid high while the ring is in reset");
      if (ring_flush)
        ring_drop_flight();
      ring_receive_phase = 1'b0;
    end else if (ring_judge) begin
      if (ring_out_valid === 1'b1) begin
        if (!ring_receive_phase) begin
          ring_receive_command = ring_out_data;
          ring_receive_edge = ring_edges;
          ring_receive_phase = 1'b1;
          if (ring_flight.size() != 0 && !ring_flight[0].filler && ring_flight[0].command[31:28] == NODE
              && ring_flight[0].command[26]) begin
            if (ring_out_data[27] === 1'b1)
              ring_accept_edge[ring_flight[0].serial] = ring_edges;
            else
              ring_refused[ring_flight[0].serial] = 1'b1;
          end
        end else begin
          ring_receive_phase = 1'b0;
          ring_match(ring_receive_command, ring_out_data, ring_receive_edge);
        end
      end else if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid unknown");
      end else if (ring_receive_phase && ring_rst_n) begin
        fail("ring packet cut after its command word");
        ring_receive_phase = 1'b0;
      end
    end

    // SEND
    // A packet chained to a refused write is dropped with it.
    while (ring_send_queue.size() != 0 && ring_send_queue[0].chained && ring_refused.exists(ring_send_queue[0].after)) begin
      ring_result_t dropped;
      dropped = '0;
      dropped.dropped = 1'b1;
      ring_results[ring_send_queue[0].serial] = dropped;
      void'(ring_send_queue.pop_front());
    end
    if (ring_send_phase) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_sending.data;
      ring_send_phase = 1'b0;
    end else if (!ring_rst_n && ring_quiet && ring_filler_on) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= {OTHER_NODE, 12'($urandom), 16'($urandom)};
    end else if (ring_send_allowed && (ring_head_due() || ring_filler_on)) begin
      if (ring_head_due()) begin
        ring_sending = ring_send_queue.pop_front();
      end else begin
        ring_sending.serial = -1;
        ring_sending.filler = 1'b1;
        ring_sending.command = {OTHER_NODE, 12'($urandom), 16'($urandom)};
        ring_sending.data = $urandom;
      end
      ring_sending.edge_sent = ring_edges;
      if (!ring_sending.filler) begin
        ring_sent_ns[ring_sending.serial] = now_ns();
        ring_sent_edge[ring_sending.serial] = ring_edges;
      end
      ring_flight.push_back(ring_sending);
      ring_packets++;
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_sending.command;
      ring_send_phase = 1'b1;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= $urandom;
    end
  end

  real last_sent_ns = 0.0;

  task automatic ring_transfer(logic [31:0] command, logic [31:0] data, output ring_result_t result);
    ring_packet_t packet;
    int serial;
    int waited;
    serial = ring_next_serial++;
    packet = '0;
    packet.serial = serial;
    packet.command = command;
    packet.data = data;
    ring_send_queue.push_back(packet);
    waited = 0;
    while (!ring_results.exists(serial)) begin
      @(posedge ring_clk);
      waited++;
      if (waited == 4000) begin
        fail($sformatf("ring packet %h %h never came back", command, data));
        result = '0;
        result.dropped = 1'b1;
        return;
      end
    end
    result = ring_results[serial];
    ring_results.delete(serial);
    last_sent_ns = ring_sent_ns.exists(serial) ? ring_sent_ns[serial] : 0.0;
    ring_sent_ns.delete(serial);
    ring_sent_edge.delete(serial);
    ring_accept_edge.delete(serial);
    ring_refused.delete(serial);
  endtask

  // CHAINED PACKETS
  // The packets of a chain go out in order, a chained one as soon as the packet that it names has come back
  // accepted. Results, send edges and accept edges are left in the queues beside the chain.
  ring_packet_t chain [$];
  ring_result_t chain_results [$];
  longint chain_sent [$];
  longint chain_accepted [$];           // -1 for a read or a write that was not taken

  function automatic void chain_add(bit write, logic [15:0] address, logic [31:0] data, int after = -1, int gap = 0);
    ring_packet_t packet;
    packet = '0;
    packet.serial = ring_next_serial++;
    packet.command = ring_command(NODE, write, address);
    packet.data = data;
    if (after >= 0) begin
      packet.chained = 1'b1;
      packet.after = chain[after].serial;
      packet.gap = gap;
    end
    chain.push_back(packet);
  endfunction

  task automatic send_chain();
    int serial;
    int waited;
    ring_result_t result;
    chain_results.delete();
    chain_sent.delete();
    chain_accepted.delete();
    foreach (chain[i])
      ring_send_queue.push_back(chain[i]);
    foreach (chain[i]) begin
      serial = chain[i].serial;
      waited = 0;
      while (!ring_results.exists(serial) && waited < 4000) begin
        @(posedge ring_clk);
        waited++;
      end
      result = '0;
      result.dropped = 1'b1;
      if (ring_results.exists(serial))
        result = ring_results[serial];
      else
        fail($sformatf("chained ring packet %h %h never came back", chain[i].command, chain[i].data));
      chain_results.push_back(result);
      ring_results.delete(serial);
    end

    // Accept edges are kept until the whole chain is back, since later packets wait on them.
    foreach (chain[i]) begin
      serial = chain[i].serial;
      chain_sent.push_back(ring_sent_edge.exists(serial) ? ring_sent_edge[serial] : -1);
      chain_accepted.push_back(ring_accept_edge.exists(serial) ? ring_accept_edge[serial] : -1);
      ring_sent_ns.delete(serial);
      ring_sent_edge.delete(serial);
      ring_accept_edge.delete(serial);
      ring_refused.delete(serial);
    end
    chain.delete();
  endtask

  // One try of a write, which reports whether the node took it.
  task automatic ring_write_once(logic [15:0] address, logic [31:0] data, output bit accepted);
    ring_result_t result;
    ring_transfer(ring_command(NODE, 1'b1, address), data, result);
    accepted = !result.dropped && result.command[27] === 1'b1;
    if (!accepted && !result.dropped)
      ring_refusals++;
    if (!accepted && (address[15:2] == ADDRESS_KEY_DATA[15:2] || address == ADDRESS_STATUS) && ring_rst_n)
      fail($sformatf("write to %h refused, although it is always taken", address));
  endtask

  // The master resends a refused write until the node takes it.
  real last_accept_ns = 0.0;
  real last_accepted_sent_ns = 0.0;
  int last_write_tries = 0;

  task automatic ring_write(logic [15:0] address, logic [31:0] data);
    bit accepted;
    last_write_tries = 0;
    do begin
      ring_write_once(address, data, accepted);
      last_write_tries++;
      if (last_write_tries == 5000) begin
        fail($sformatf("write to %h refused 5000 times", address));
        return;
      end
    end while (!accepted);
    last_accept_ns = now_ns();
    last_accepted_sent_ns = last_sent_ns;
  endtask

  task automatic ring_read(logic [15:0] address, output logic [31:0] value);
    ring_result_t result;
    ring_transfer(ring_command(NODE, 1'b0, address), 32'($urandom), result);
    value = result.dropped ? 'x : result.data;
  endtask

  // REGISTER ACCESS
  task automatic read_status(output logic [31:0] status);
    ring_read(ADDRESS_STATUS, status);
    if (status[31:6] !== '0)
      fail($sformatf("STATUS reads %h, with bits above 5 set", status));
  endtask

  task automatic wait_not_pending();
    logic [31:0] status;
    for (int poll = 0; poll < 2000; poll++) begin
      read_status(status);
      if (status[STATUS_PENDING] === 1'b0)
        return;
    end
    fail("STATUS.pending never cleared");
  endtask

  task automatic clear_status();
    ring_write(ADDRESS_STATUS, STATUS_STICKY);
  endtask

  // Waits until the ring sees the core out of reset, checks STATUS and clears its sticky bits.
  task automatic check_status_after_reset(string when, logic [31:0] expected);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[STATUS_CORE_RESET] !== 1'b0 && polls < 100);
    if (status !== expected)
      fail($sformatf("STATUS %h %s, expected %h", status, when, expected));
    clear_status();
    read_status(status);
    if ((status & STATUS_STICKY) !== 32'h0)
      fail($sformatf("STATUS %h %s, after its sticky bits were cleared", status, when));
  endtask

  // SOFTWARE VIEW
  // Key and flow writes as software last made them, for the reload after a reset.
  schedule_t written_keys [4][8];
  int written_rounds [4][8];            // round keys committed to a slot, 0 if it was never loaded
  logic [16:0] written_entries [int];

  task automatic table_read(int flow, output logic [31:0] value);
    logic [31:0] status;
    ring_write(ADDRESS_TABLE_READ, 32'(flow));
    for (int poll = 0; poll < 2000; poll++) begin
      read_status(status);
      if (status[STATUS_PENDING] === 1'b0 && status[STATUS_READ_VALID] === 1'b1)
        break;
      if (poll == 1999)
        fail($sformatf("TABLE_READ of flow %0d never completed", flow));
    end
    ring_read(ADDRESS_READ_DATA, value);
  endtask

  // A CCM flow's tweak key field holds its record position and reads back as zero.
  function automatic logic [16:0] entry_readback(logic [16:0] entry);
    entry_readback = entry;
    if (entry[1])
      entry_readback[16:14] = 3'b0;
  endfunction

  task automatic check_entry(int flow, logic [16:0] written);
    logic [31:0] value;
    logic [16:0] expected;
    expected = entry_readback(written);
    table_read(flow, value);
    if (value !== {15'h0, expected})
      fail($sformatf("READ_DATA of flow %0d is %h, expected %h", flow, value, {15'h0, expected}));
  endtask

  // Writes a flow entry, waits until it is carried out and reports whether the flow was in mid-record.
  task automatic table_write_raw(int flow, logic [16:0] entry, output bit busy);
    logic [31:0] status;
    ring_write(ADDRESS_FLOW + 16'(flow), 32'(entry));
    wait_not_pending();
    read_status(status);
    busy = status[STATUS_FLOW_BUSY];
  endtask

  task automatic table_write(int flow, logic [16:0] entry);
    bit busy;
    table_write_raw(flow, entry, busy);
    if (busy) begin
      fail($sformatf("table write to idle flow %0d set flow_busy", flow));
    end else begin
      model.write_entry(flow, entry);
      written_entries[flow] = entry;
    end
  endtask

  // Rewrites the entry of a flow whose last beat has just gone in, retrying while the flow is still in mid-record.
  task automatic table_switch(int flow, logic [16:0] entry);
    bit busy;
    for (int attempt = 0; attempt < 50; attempt++) begin
      table_write_raw(flow, entry, busy);
      if (!busy) begin
        model.write_entry(flow, entry);
        written_entries[flow] = entry;
        return;
      end
      clear_status();
    end
    fail($sformatf("flow %0d stayed in mid-record", flow));
  endtask

  task automatic configure_flow(int flow, bit ccm, bit aes256, int lane, int slot, int data_key, int tweak_key);
    table_write(flow, flow_entry(1'b1, ccm, aes256, lane, slot, data_key, tweak_key));
  endtask

  // KEYS
  function automatic logic [255:0] test_key(int number);
    logic [255:0] key;
    for (int i = 0; i < 8; i++)
      key[32*i +: 32] = (32'h9e3779b9 * 32'(8*number + i + 1)) ^ (32'h85ebca6b * 32'(number));
    return key;
  endfunction

  task automatic write_key_data(block_t round_key);
    for (int j = 0; j < 4; j++)
      ring_write(ADDRESS_KEY_DATA + 16'(j), round_key[127 - 32*j -: 32]);
  endtask

  task automatic commit_key(int lane, int slot, int number, block_t round_key);
    ring_write(ADDRESS_KEY_COMMIT, {23'h0, 4'(number), 3'(slot), 2'(lane)});
    model.write_round_key(lane, slot, number, round_key);
    written_keys[lane][slot][number] = round_key;
    written_rounds[lane][slot] = number + 1;
  endtask

  // Loads one expanded key into a slot of every lane in the mask, writing the KEY_DATA words once for all.
  task automatic load_key(logic [3:0] lanes, int slot, logic [255:0] key, bit aes256, int first = 0);
    schedule_t schedule;
    schedule = expand_key(key, aes256);
    for (int number = first; number <= (aes256 ? 14 : 10); number++) begin
      write_key_data(schedule[number]);
      for (int lane = 0; lane < 4; lane++)
        if (lanes[lane])
          commit_key(lane, slot, number, schedule[number]);
    end
  endtask

  // Loads one expanded key into slots 0 to SLOTS-1 of a lane, from round key FIRST on.
  task automatic load_key_slots(int lane, int slots, logic [255:0] key, bit aes256, int first = 0);
    schedule_t schedule;
    schedule = expand_key(key, aes256);
    for (int number = first; number <= (aes256 ? 14 : 10); number++) begin
      write_key_data(schedule[number]);
      for (int slot = 0; slot < slots; slot++)
        commit_key(lane, slot, number, schedule[number]);
    end
  endtask

  // FULL RELOAD
  // Every enabled flow is disabled first, because a ring reset alone leaves the enables set and no flow may
  // use a slot while it is written. Each commit is preceded by its own four KEY_DATA words.
  task automatic full_reload();
    bit busy;
    int rounds;
    foreach (written_entries[flow])
      if (written_entries[flow][0]) begin
        table_write_raw(flow, written_entries[flow] & ~17'h1, busy);
        if (busy)
          fail($sformatf("flow %0d in mid-record when it was disabled for the reload", flow));
        model.write_entry(flow, written_entries[flow] & ~17'h1);
      end

    for (int lane = 0; lane < 4; lane++)
      for (int slot = 0; slot < 8; slot++) begin
        rounds = written_rounds[lane][slot];
        for (int number = 0; number < rounds; number++) begin
          write_key_data(written_keys[lane][slot][number]);
          commit_key(lane, slot, number, written_keys[lane][slot][number]);
        end
      end

    foreach (written_entries[flow])
      table_write(flow, written_entries[flow]);
  endtask

  // RECORDS
  function automatic void random_blocks(int count, ref block_t blocks [$]);
    blocks.delete();
    for (int j = 0; j < count; j++)
      blocks.push_back({$urandom, $urandom, $urandom, $urandom});
  endfunction

  function automatic void random_bytes(int count, ref logic [7:0] bytes [$]);
    bytes.delete();
    for (int i = 0; i < count; i++)
      bytes.push_back(8'($urandom));
  endfunction

  function automatic void add_xts(int flow, int blocks, longint unsigned unit);
    block_t plain [$];
    random_blocks(blocks, plain);
    xts_record(8'(flow), unit, plain, lineup[flow]);
  endfunction

  function automatic void add_ccm(int flow, int aad_length, int blocks, int payload_length = -1);
    block_t plain [$];
    logic [7:0] aad [$];
    random_blocks(blocks, plain);
    random_bytes(aad_length, aad);
    ccm_record(8'(flow), {$urandom, $urandom, $urandom}, aad, plain, lineup[flow], payload_length, 8'($urandom));
  endfunction

  // A CCM header with any length fields, followed by filler beats that end the record.
  function automatic void add_ccm_raw(int flow, logic [15:0] aad_length, logic [15:0] payload_length, int beats_after);
    lineup[flow].push_back(stream_beat(8'(flow), ccm_header({$urandom, $urandom, $urandom}, aad_length, payload_length),
                                       beats_after == 0));
    for (int j = 0; j < beats_after; j++)
      lineup[flow].push_back(stream_beat(8'(flow), {$urandom, $urandom, $urandom, $urandom}, j == beats_after - 1));
  endfunction

  // Cuts the last record of a flow after the given beat.
  function automatic void cut_record(int flow, int keep);
    int total;
    int start;
    total = lineup[flow].size();
    start = total - 1;
    while (start > 0 && !lineup[flow][start - 1].last)
      start--;
    while (lineup[flow].size() > start + keep)
      void'(lineup[flow].pop_back());
    lineup[flow][lineup[flow].size() - 1].last = 1'b1;
  endfunction

  // Output beats of one flow, in AES byte order, from the log.
  function automatic void flow_output(int flow, ref block_t blocks [$], ref logic [1:0] users [$]);
    blocks.delete();
    users.delete();
    foreach (output_log[i])
      if (output_log[i].id == flow) begin
        blocks.push_back(swap_bytes(output_log[i].data));
        users.push_back(output_log[i].user);
      end
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  // CORE AND RING RESETS
  // Resets are applied a quarter period after a clock edge so that no edge sees them change.
  real core_fall_ns = 0.0;
  real core_rise_ns = 0.0;

  task automatic pulse_core_reset(real length_ns);
    @(posedge clk);
    #(period_ns * 0.25ns);
    rst_n = 1'b0;
    core_fall_ns = now_ns();
    #(length_ns * 1.0ns);
    rst_n = 1'b1;
    core_rise_ns = now_ns();
  endtask

  task automatic pulse_ring_reset(real length_ns);
    @(posedge ring_clk);
    #1.2ns;
    ring_rst_n = 1'b0;
    #(length_ns * 1.0ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    while (core_quiet || !rst_n)
      @(posedge clk);
    wait_cycles(2);
  endtask

  task automatic wait_ring_ready();
    while (!ring_send_allowed)
      @(posedge ring_clk);
  endtask

  // THROUGHPUT SET-UP
  int stream_flows [$];

  task automatic setup_stream_flows();
    load_key(4'hf, 0, test_key(1), AES256);
    load_key(4'hf, 1, test_key(2), AES256);
    stream_flows.delete();
    for (int i = 0; i < 16; i++) begin
      stream_flows.push_back(16*i + 3);
      configure_flow(16*i + 3, XTS, AES256, i % 4, i / 4, 0, 1);
    end
  endtask

  // Payload rate of the XTS output beats between the first and last eighth of the log, in Mb/s.
  function automatic real log_rate_mbps(output real start_ns, output real end_ns);
    int first;
    int last;
    first = output_time.size() / 8;
    last = output_time.size() - 1 - output_time.size() / 8;
    start_ns = output_time[first];
    end_ns = output_time[last];
    return 128.0 * (last - first) / (end_ns - start_ns) * 1000.0;
  endfunction

  // TEST: WORKLOAD AND QUARTER
  task automatic test_throughput(bit quarter);
    real rate;
    real start_ns;
    real end_ns;
    setup_stream_flows();
    for (int unit = 0; unit < (quarter ? 4 : 10); unit++)
      foreach (stream_flows[i])
        add_xts(stream_flows[i], 32, 64'(16*unit + i));
    clear_log();
    release_round_robin(stream_flows, quarter ? 6 : 0);
    drain(quarter ? "quarter" : "workload");
    rate = log_rate_mbps(start_ns, end_ns);
    $display("FIGURE window_start_ns %0d", longint'(start_ns));
    $display("FIGURE window_end_ns %0d", longint'(end_ns));
    if (!quarter) begin
      $display("FIGURE xts_mbps %0d", longint'(rate));
      if (rate < 63000.0)
        fail($sformatf("sustained XTS-AES-256 rate %0.0f Mb/s is below 63000", rate));
    end else begin
      $display("FIGURE quarter_xts_mbps %0d", longint'(rate));
      if (rate > 0.3 * 73143.0 / period_ns || rate < 0.2 * 73143.0 / period_ns)
        fail($sformatf("quarter load ran at %0.0f Mb/s, not near a quarter of the full rate", rate));
    end
  endtask

  // TEST: IDLE
  bit idle_window = 1'b0;

  task automatic test_idle();
    real start_ns;
    setup_stream_flows();
    start_ns = now_ns();
    wait_cycles(200);
    idle_window = 1'b1;
    wait_cycles(3800);
    idle_window = 1'b0;
    $display("FIGURE window_start_ns %0d", longint'(start_ns));
    $display("FIGURE window_end_ns %0d", longint'(now_ns()));
    if (output_beats != 0)
      fail("output during the idle window");
    for (int i = 0; i < 4; i++)
      add_xts(stream_flows[i], 4, 64'(i));
    release_round_robin(stream_flows, 0);
    drain("idle");
  endtask

`ifdef TOP_PROBES
  // The root gate of an idle lane must be closed, which no port shows.
  logic [3:0] lane_gate_enable;

  assign lane_gate_enable = {dut.u_lane3.gate_enable, dut.u_lane2.gate_enable, dut.u_lane1.gate_enable,
                             dut.u_lane0.gate_enable};

  logic [3:0] lane_gate_seen = 4'b0;

  always @(posedge clk)
    if (idle_window && (lane_gate_enable & ~lane_gate_seen) != 4'b0) begin
      fail($sformatf("lane clock gates %b open in the idle window", lane_gate_enable));
      lane_gate_seen |= lane_gate_enable;
    end
`endif

  // TEST: VECTORS
  task automatic check_published(string name, int flow, block_t want [$], bit with_tag, block_t tag, block_t mask = '0);
    block_t blocks [$];
    logic [1:0] users [$];
    int mismatches;
    flow_output(flow, blocks, users);
    mismatches = 0;
    if (blocks.size() != want.size() + (with_tag ? 1 : 0)) begin
      fail($sformatf("%s: %0d output beats", name, blocks.size()));
      return;
    end
    foreach (want[j])
      if ((blocks[j] ^ mask) !== want[j] || users[j] !== 2'b00) begin
        fail($sformatf("%s block %0d: %h, published %h", name, j, blocks[j] ^ mask, want[j]));
        mismatches++;
      end
    if (with_tag && (blocks[want.size()] !== tag || users[want.size()] !== USER_TAG)) begin
      fail($sformatf("%s tag: %h, expected %h", name, blocks[want.size()], tag));
      mismatches++;
    end
    if (mismatches == 0)
      $display("design output for %s matches", name);
  endtask

  task automatic test_vectors();
    block_t plain [$];
    block_t want [$];
    logic [7:0] aad [$];
    block_t tweak_c1;
    block_t tweak_c3;
    int flows [$];
    int model_errors;

    // MODEL AGAINST PUBLISHED FIGURES
    model_errors = check_model();
    if (model_errors != 0)
      fail($sformatf("reference model disagrees with %0d published figures", model_errors));

    // KEYS AND FLOWS
    load_key(4'b0001, 0, XTS1_KEY1, AES128);
    load_key(4'b0010, 0, XTS10_KEY1, AES256);
    load_key(4'b0010, 1, XTS10_KEY2, AES256);
    load_key(4'b0100, 0, FIPS_C1_KEY, AES128);
    load_key(4'b0100, 1, FIPS_C3_KEY, AES256);
    load_key(4'b1000, 0, CCM3_KEY, AES128);
    load_key(4'b1000, 1, CCMB_KEY, AES256);
    configure_flow(1, XTS, AES128, 0, 0, 0, 0);
    configure_flow(2, XTS, AES256, 1, 0, 0, 1);
    configure_flow(3, XTS, AES128, 2, 0, 0, 0);
    configure_flow(4, XTS, AES256, 2, 1, 1, 1);
    configure_flow(5, CCM, AES128, 3, 0, 0, 0);
    configure_flow(6, CCM, AES256, 3, 1, 1, 0);
    configure_flow(7, CCM, AES256, 2, 2, 1, 0);

    // RECORDS
    // The FIPS 197 blocks go through XTS with the tweak masked off, so the design's ciphertext xor T0 is the figure.
    plain = '{128'h0, 128'h0};
    xts_record(8'd1, XTS1_UNIT, plain, lineup[1]);
    xts10_plain(plain);
    xts_record(8'd2, XTS10_UNIT, plain, lineup[2]);
    tweak_c1 = encrypt(expand_key(FIPS_C1_KEY, AES128), AES128, xts_tweak_block(64'd197));
    plain = '{FIPS_PLAIN ^ tweak_c1};
    xts_record(8'd3, 64'd197, plain, lineup[3]);
    tweak_c3 = encrypt(expand_key(FIPS_C3_KEY, AES256), AES256, xts_tweak_block(64'd1197));
    plain = '{FIPS_PLAIN ^ tweak_c3};
    xts_record(8'd4, 64'd1197, plain, lineup[4]);
    ccm_a_input(aad, plain);
    ccm_record(8'd5, CCM3_NONCE, aad, plain, lineup[5]);
    aad.delete();
    plain.delete();
    ccm_record(8'd6, CCMB_NONCE, aad, plain, lineup[6]);
    ccm_c_input(aad, plain);
    ccm_record(8'd7, CCMC_NONCE, aad, plain, lineup[7]);
    flows = '{1, 2, 3, 4, 5, 6, 7};
    clear_log();
    release_round_robin(flows, 0);
    drain("vectors");

    // DESIGN AGAINST PUBLISHED FIGURES
    want.delete();
    foreach (XTS1_CIPHER[j])
      want.push_back(XTS1_CIPHER[j]);
    check_published("IEEE 1619 vector 1", 1, want, 1'b0, '0);
    want.delete();
    foreach (XTS10_CIPHER[j])
      want.push_back(XTS10_CIPHER[j]);
    check_published("IEEE 1619 vector 10", 2, want, 1'b0, '0);
    want = '{FIPS_C1_CIPHER};
    check_published("FIPS 197 C.1", 3, want, 1'b0, '0, tweak_c1);
    want = '{FIPS_C3_CIPHER};
    check_published("FIPS 197 C.3", 4, want, 1'b0, '0, tweak_c3);
    want = '{CCMA_CIPHER[0], CCMA_CIPHER[1]};
    if ({CCMA_CIPHER[0], CCMA_CIPHER[1][127:64]} !== CCM3_CIPHER)
      fail("CCM record A does not start with the ciphertext of SP 800-38C example 3");
    check_published("SP 800-38C example 3 and CCM record A", 5, want, 1'b1, CCMA_TAG);
    want.delete();
    check_published("CCM record B", 6, want, 1'b1, CCMB_TAG);
    want = '{CCMC_CIPHER[0], CCMC_CIPHER[1], CCMC_CIPHER[2]};
    check_published("CCM record C", 7, want, 1'b1, CCMC_TAG);
  endtask

  // TEST: CCM
  task automatic test_ccm();
    int aad_lengths [4] = '{0, 14, 16, 30};
    int payloads [3] = '{0, 1, 8};
    int flows [$];
    int record;

    load_key(4'b0101, 0, test_key(11), AES128);
    load_key(4'b1010, 0, test_key(12), AES256);
    for (int f = 0; f < 8; f++) begin
      configure_flow(32 + f, CCM, f % 2 == 1, f % 4, f / 4, 0, 0);
      flows.push_back(32 + f);
    end

    // LENGTH COMBINATIONS
    record = 0;
    foreach (aad_lengths[a])
      foreach (payloads[p])
        for (int size = 0; size < 2; size++) begin
          add_ccm(32 + 2 * (record % 4) + size, aad_lengths[a], payloads[p]);
          if (size == 1)
            record++;
        end

    // ERROR RECORDS AND LIMITS
    configure_flow(48, CCM, AES128, 0, 2, 0, 0);
    flows.push_back(48);
    add_ccm_raw(48, 16'hff00, 16'h0020, 3);
    add_ccm(48, 20, 1);
    add_ccm_raw(48, 16'hffff, 16'h0000, 0);
    add_ccm_raw(48, 16'h0000, 16'h0018, 2);
    add_ccm_raw(48, 16'h0004, 16'h0001, 0);
    add_ccm(48, 30, 2);
    cut_record(48, 2);
    add_ccm(48, 14, 1);
    cut_record(48, 1);
    add_ccm(48, 0, 3, 32);
    add_ccm(48, 16, 0, 16);
    add_ccm(48, 45, 2);

    // LONGEST AAD
    // An AAD length of 0xfeff is the largest that the two-byte encoding takes, and it needs 4081 AAD beats.
    configure_flow(56, CCM, AES128, 2, 3, 0, 0);
    flows.push_back(56);
    add_ccm(56, 16'hfeff, 1);
    add_ccm_raw(56, 16'hff00, 16'h0010, 1);

    clear_log();
    release_round_robin(flows, 0);
    drain("ccm", 200000);
  endtask

  // TEST: MIXED
  int burst_cases [$] = '{0, 1, 2, 3, 4, 5, 6, 7};   // lane and key size
  int burst_flows [$] = '{60, 61, 62, 63, 64, 65, 66, 67};
  int burst_offsets [$] = '{0, 0, 1, 1, 2, 2, 0, 1};
  int split_offsets [$] = '{8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31,
                            32, 33, 34, 35, 36, 37, 38, 39, 40};

  task automatic test_mixed();
    int flows [$];
    int kinds [$];
    int pick;
    int kind;
    int aad_length;

    load_key(4'hf, 0, test_key(21), AES128);
    load_key(4'hf, 1, test_key(22), AES256);
    load_key(4'hf, 2, test_key(23), AES256);
    for (int i = 0; i < 12; i++) begin
      kind = (i + i / 4) % 4;
      flows.push_back(100 + 7*i);
      kinds.push_back(kind);
      case (kind)
        0: configure_flow(100 + 7*i, XTS, AES128, i % 4, 10 + i / 4, 0, 0);
        1: configure_flow(100 + 7*i, XTS, AES256, i % 4, 10 + i / 4, 1, 2);
        2: configure_flow(100 + 7*i, CCM, AES128, i % 4, 10 + i / 4, 0, 0);
        default: configure_flow(100 + 7*i, CCM, AES256, i % 4, 10 + i / 4, 2, 0);
      endcase
    end
    configure_flow(202, XTS, AES256, 1, 40, 1, 2);
    table_write(202, flow_entry(1'b0, XTS, AES256, 1, 40, 1, 2));

    // RANDOM RECORDS
    for (int r = 0; r < 400; r++) begin
      int chance;
      chance = $urandom_range(99, 0);
      if (chance < 6) begin
        pick = (chance < 2) ? 200 : (chance < 4) ? 201 : 202;
        add_xts(pick, $urandom_range(4, 0), 64'(r));
        continue;
      end
      pick = $urandom_range(11, 0);
      kind = kinds[pick];
      if (kind < 2) begin
        add_xts(flows[pick], (chance < 12) ? 0 : $urandom_range(8, 1), 64'($urandom));
      end else if (chance < 17) begin
        add_ccm_raw(flows[pick], 16'hff00 + 16'($urandom_range(255, 0)), 16'h0010, $urandom_range(3, 0));
      end else if (chance < 22) begin
        add_ccm_raw(flows[pick], 16'($urandom_range(40, 0)), 16'h0010 + 16'($urandom_range(15, 1)), $urandom_range(3, 0));
      end else if (chance < 28) begin
        aad_length = $urandom_range(50, 1);
        add_ccm(flows[pick], aad_length, $urandom_range(3, 0));
        cut_record(flows[pick], $urandom_range(ccm_aad_beats(aad_length) - 1, 0) + 1);
      end else begin
        aad_length = ($urandom_range(1, 0) == 0) ? 0 : $urandom_range(50, 1);
        add_ccm(flows[pick], aad_length, $urandom_range(6, 0));
      end
    end

    clear_log();
    sink_ready_percent = 60;
    sink_long_stalls = 1'b1;
    release_random(2);
    drain("mixed");
    sink_long_stalls = 1'b0;
    sink_ready_percent = 100;
    $display("mixed: %0d payload, %0d tag and %0d error beats expected, at most %0d outstanding",
             model.payload_beats, model.tag_beats, model.error_beats, expected_peak);

    // SHORT RECORDS ON EIGHT SLOTS OF EVERY LANE
    // Context words leaving the loop and those of entering blocks meet in the write buffers of each lane,
    // so that a buffer often holds the words of several slots.
    flows.delete();
    kinds.delete();
    for (int i = 0; i < 32; i++) begin
      kind = i % 4;
      flows.push_back(20 + i);
      kinds.push_back(kind);
      case (kind)
        0: configure_flow(20 + i, XTS, AES128, i / 8, 20 + i % 8, 0, 0);
        1: configure_flow(20 + i, XTS, AES256, i / 8, 20 + i % 8, 1, 2);
        2: configure_flow(20 + i, CCM, AES128, i / 8, 20 + i % 8, 0, 0);
        default: configure_flow(20 + i, CCM, AES256, i / 8, 20 + i % 8, 2, 0);
      endcase
    end
    for (int r = 0; r < 640; r++) begin
      pick = $urandom_range(31, 0);
      if (kinds[pick] < 2)
        add_xts(flows[pick], $urandom_range(3, 1), 64'($urandom));
      else
        add_ccm(flows[pick], ($urandom_range(1, 0) == 0) ? 0 : $urandom_range(30, 1), $urandom_range(2, 0));
    end
    release_random(1);
    drain("short records on every lane");

    // BURSTS ON AN EMPTY LOOP
    // Once both headers are done, the data beats of two flows of one lane go in alternately, so that
    // their ops enter the empty loop in consecutive cycles and the context writes of one flow wait
    // in a write buffer beside those of the other. The two slots are one address bit apart. Then the
    // data beats of four XTS flows follow their headers at once, so that the data ops enter as the
    // tweaks leave and the four tweak writes fill the ctx1 buffer.
    // The simulator copies a task into every place that calls it and unrolls loops of a fixed count,
    // so these loops run over queues.
    foreach (burst_cases[c]) begin
      int lane = burst_cases[c] / 2;
      int size = burst_cases[c] % 2;
      foreach (burst_flows[f])
        configure_flow(burst_flows[f], f == 2 || f == 3, size == 1, lane, 44 + f, f == 2 || f == 3 ? 2 * size : size,
                       f == 2 || f == 3 ? 0 : 2 * size);
      foreach (burst_offsets[b]) begin
        int group [$];
        if (b >= 6)
          group = '{60, 61, 64, 65};
        else if (b % 2 == 0)
          group = '{60, 61};
        else
          group = '{62, 63};
        foreach (group[f])
          if (group[f] == 62 || group[f] == 63)
            add_ccm(group[f], 0, 4);
          else
            add_xts(group[f], 4, 64'($urandom));
        release_burst(group, b >= 6 ? 0 : 150, burst_offsets[b]);
      end
      drain($sformatf("bursts on lane %0d", lane));

      // Two or four tweaks leave the loop while data ops of two other flows, in mid-record, enter, so
      // that the tweak writes wait in the ctx1 buffer behind their reads (offsets of 8 to 40 cycles).
      foreach (split_offsets[o]) begin
        int flows [$];
        if (o % 2 == 0)
          flows = '{60, 61, 64, 65};
        else
          flows = '{60, 61, 64, 65, 66, 67};
        foreach (flows[f])
          add_xts(flows[f], f < flows.size() - 2 ? 2 : 4, 64'($urandom));
        release_split(flows, split_offsets[o]);
      end
      drain($sformatf("tweaks meeting data ops on lane %0d", lane));
    end
  endtask

  // TEST: KEYS
  task automatic test_keys();
    int flows [$];
    block_t tags [$];
    logic [1:0] users [$];
    schedule_t fresh;
    real commit_ns;
    real tag_ns;

    // FOUR SLOTS IN THE LOOP AT ONCE
    for (int slot = 0; slot < 4; slot++)
      load_key(4'b0001, slot, test_key(30 + slot), AES256);
    load_key(4'b0001, 4, test_key(34), AES256);
    for (int slot = 0; slot < 4; slot++) begin
      configure_flow(60 + slot, XTS, AES256, 0, slot, slot, 4);
      flows.push_back(60 + slot);
    end
    foreach (flows[i])
      for (int unit = 0; unit < 4; unit++)
        add_xts(flows[i], 8, 64'(100*i + unit));
    release_round_robin(flows, 0);
    drain("keys in the loop");

    // KEY LOADS UNDER TRAFFIC
    table_write(62, flow_entry(1'b0, XTS, AES256, 0, 2, 2, 4));
    flows = '{60, 61, 63};
    foreach (flows[i])
      for (int unit = 0; unit < 16; unit++)
        add_xts(flows[i], 16, 64'(1000*i + unit));
    release_round_robin(flows, 0);
    load_key(4'b0001, 5, test_key(35), AES256);
    load_key(4'b0001, 2, test_key(36), AES256);
    if (source_queue.size() == 0)
      fail("traffic ended before the key loads");
    drain("key loads under traffic");
    table_write(62, flow_entry(1'b1, XTS, AES256, 0, 2, 2, 4));
    configure_flow(64, XTS, AES256, 0, 5, 5, 4);
    flows = '{60, 61, 62, 63, 64};
    foreach (flows[i])
      add_xts(flows[i], 6, 64'(i));
    release_round_robin(flows, 0);
    drain("every slot after the loads");

    // KEY WRITE BEHIND OPS OF ITS SLOT
    // Round key 0's words go out first, so that its commit meets the record's last ops in the lane.
    load_key(4'b0010, 0, test_key(40), AES256);
    configure_flow(70, CCM, AES256, 1, 0, 0, 0);
    fresh = expand_key(test_key(41), AES256);
    write_key_data(fresh[0]);
    clear_log();
    add_ccm(70, 16, 16);
    release_flow(70);
    wait_source_empty();
    table_switch(70, flow_entry(1'b0, CCM, AES256, 1, 0, 0, 0));
    commit_key(1, 0, 0, fresh[0]);
    commit_ns = last_accept_ns;
    for (int number = 1; number <= 14; number++) begin
      write_key_data(fresh[number]);
      commit_key(1, 0, number, fresh[number]);
    end
    drain("record behind a key write");
    tag_ns = 0.0;
    foreach (output_log[i])
      if (output_log[i].id == 70 && output_log[i].user == USER_TAG && tag_ns == 0.0)
        tag_ns = output_time[i];
    $display("key commit taken at %0.1f ns, old-key tag out at %0.1f ns", commit_ns, tag_ns);
    if (tag_ns <= commit_ns)
      fail("the record finished before its slot's key write arrived, so the case was not reached");
    table_write(70, flow_entry(1'b1, CCM, AES256, 1, 0, 0, 0));
    add_ccm(70, 0, 2);
    release_flow(70);
    drain("record after the key write");
  endtask

  // TEST: KEYSIZE
  task automatic test_keysize();
    load_key(4'b0100, 0, test_key(50), AES256);
    load_key(4'b0100, 1, test_key(51), AES128);

    // CCM
    configure_flow(80, CCM, AES256, 2, 7, 0, 0);
    add_ccm(80, 16, 4);
    release_flow(80);
    wait_source_empty();
    table_switch(80, flow_entry(1'b1, CCM, AES128, 2, 7, 1, 0));
    add_ccm(80, 14, 3);
    release_flow(80);
    wait_source_empty();
    table_switch(80, flow_entry(1'b1, CCM, AES256, 2, 7, 0, 0));
    add_ccm(80, 0, 2);
    release_flow(80);

    // XTS
    configure_flow(81, XTS, AES256, 2, 8, 0, 0);
    add_xts(81, 8, 64'd5);
    release_flow(81);
    wait_source_empty();
    table_switch(81, flow_entry(1'b1, XTS, AES128, 2, 8, 1, 1));
    add_xts(81, 8, 64'd6);
    release_flow(81);
    drain("keysize");
  endtask

  // TEST: RATES
  // Cycles per block over the steady part of one flow's ciphertext beats in the log.
  function automatic real cycles_per_block(int flow, int skip);
    real times [$];
    foreach (output_log[i])
      if ((flow < 0 || output_log[i].id == flow) && output_log[i].user == 2'b00)
        times.push_back(output_time[i]);
    if (times.size() < 2 * skip + 2)
      return 1.0e9;
    return (times[times.size() - 1 - skip] - times[skip]) / (times.size() - 1 - 2 * skip) / period_ns;
  endfunction

  task automatic measure_rate(string name, int flow, int limit_cycles);
    real cycles;
    cycles = cycles_per_block(flow, 6);
    $display("FIGURE rate_%s_mbps %0d", name, longint'(128.0 / (cycles * period_ns) * 1000.0));
    $display("%s: %0.2f cycles a block, specified %0d", name, cycles, limit_cycles);
    if (cycles > limit_cycles * 1.01)
      fail($sformatf("%s takes %0.2f cycles a block, specified %0d", name, cycles, limit_cycles));
  endtask

  task automatic test_rates();
    int flows [$];
    load_key(4'b0001, 0, test_key(60), AES256);
    load_key(4'b0001, 1, test_key(61), AES256);
    load_key(4'b0001, 2, test_key(62), AES128);
    load_key(4'b0001, 3, test_key(63), AES128);
    configure_flow(90, XTS, AES256, 0, 0, 0, 1);
    configure_flow(91, XTS, AES128, 0, 1, 2, 3);
    configure_flow(92, CCM, AES256, 0, 2, 0, 0);
    configure_flow(93, CCM, AES128, 0, 3, 2, 0);
    for (int i = 0; i < 3; i++)
      configure_flow(94 + i, XTS, AES256, 0, 4 + i, 1, 0);

    clear_log();
    add_xts(90, 64, 64'd1);
    release_flow(90);
    drain("one XTS-AES-256 flow");
    measure_rate("xts256_flow", 90, 7);

    clear_log();
    add_xts(91, 64, 64'd2);
    release_flow(91);
    drain("one XTS-AES-128 flow");
    measure_rate("xts128_flow", 91, 5);

    clear_log();
    add_ccm(92, 16, 24);
    release_flow(92);
    drain("one CCM AES-256 flow");
    measure_rate("ccm256_flow", 92, 32);

    clear_log();
    add_ccm(93, 16, 24);
    release_flow(93);
    drain("one CCM AES-128 flow");
    measure_rate("ccm128_flow", 93, 24);

    clear_log();
    flows = '{90, 94, 95, 96};
    foreach (flows[i])
      add_xts(flows[i], 48, 64'(i));
    release_round_robin(flows, 0);
    drain("four XTS-AES-256 flows on one lane");
    measure_rate("xts256_lane", -1, 7);
  endtask

  // TEST: RATETABLE
  // Every beat of a flow after its header is counted as payload, which holds for XTS records and for CCM
  // records without AAD.
  localparam int RATE_SEED = 1619;     // random orders repeat from run to run, so their floors hold
  bit payload_capture = 1'b0;
  bit payload_in_record [256];
  real payload_time [$];

  always @(posedge clk)
    if (payload_capture && s_axis_tvalid && s_axis_tready === 1'b1) begin
      if (payload_in_record[s_axis_tid])
        payload_time.push_back(now_ns());
      payload_in_record[s_axis_tid] = !s_axis_tlast;
    end

  longint unsigned rate_unit = 0;

  function automatic void add_rate_records(int flows [$], bit ccm, int blocks, int records);
    for (int record = 0; record < records; record++)
      foreach (flows[i])
        if (ccm) begin
          add_ccm(flows[i], 0, blocks);
        end else begin
          add_xts(flows[i], blocks, rate_unit);
          rate_unit++;
        end
  endfunction

  // Sends the waiting records with the output always ready and reports the payload rate at s_axis over the
  // beats between the first and last eighth, in Gb/s at 1.0 GHz.
  task automatic measure_payload(string name, string workload, int flows [$], bit random_order, real floor);
    int first;
    int last;
    real cycles;
    real rate;
    payload_time.delete();
    foreach (payload_in_record[flow])
      payload_in_record[flow] = 1'b0;
    payload_capture = 1'b1;
    if (random_order) begin
      void'($urandom(RATE_SEED));
      release_random(0);
    end else begin
      release_round_robin(flows, 0);
    end
    drain(workload);
    payload_capture = 1'b0;

    if (payload_time.size() < 64) begin
      fail($sformatf("%s: %0d payload beats taken, too few for a rate", workload, payload_time.size()));
      return;
    end
    first = payload_time.size() / 8;
    last = payload_time.size() - 1 - first;
    cycles = (payload_time[last] - payload_time[first]) / period_ns;
    rate = 128.0 * (last - first) / cycles;
    $display("FIGURE rate_%s=%0.2f", name, rate);
    $display("%s: %0.2f Gb/s, %0.3f cycles a payload block over %0d blocks, floor %0.1f Gb/s", workload, rate,
             cycles / (last - first), last - first, floor);
    if (rate < 0.97 * floor)
      fail($sformatf("%s: %0.2f Gb/s is more than 3%% below the floor of %0.1f Gb/s", workload, rate, floor));
  endtask

  task automatic test_ratetable();
    // Floors in Gb/s at 1.0 GHz, the measured rates rounded down. A rate more than 3% below its floor fails.
    localparam real FLOOR_XTS256_FLOW = 16.1;
    localparam real FLOOR_XTS128_FLOW = 22.6;
    localparam real FLOOR_XTS256_LONG = 18.2;
    localparam real FLOOR_XTS128_LONG = 25.4;
    localparam real FLOOR_XTS256_LANES = 64.8;
    localparam real FLOOR_XTS256_12FLOWS = 70.0;
    localparam real FLOOR_XTS256_32FLOWS = 70.2;
    localparam real FLOOR_XTS256_LANES_RANDOM = 58.3;
    localparam real FLOOR_XTS256_32FLOWS_RANDOM = 63.4;
    localparam real FLOOR_CCM256_FLOW = 4.2;
    localparam real FLOOR_CCM128_FLOW = 5.8;
    localparam real FLOOR_CCM256_12FLOWS = 35.7;
    int xts256_flow [$] = '{100};
    int xts128_flow [$] = '{101};
    int ccm256_flow [$] = '{180};
    int ccm128_flow [$] = '{181};
    int lane_flows [$];
    int flows12 [$];
    int flows32 [$];
    int ccm_flows12 [$];

    // KEYS
    load_key(4'hf, 0, test_key(70), AES256);
    load_key(4'hf, 1, test_key(71), AES256);
    load_key(4'b0001, 2, test_key(72), AES128);
    load_key(4'b0001, 3, test_key(73), AES128);

    // FLOWS
    // Flow i of a group sits on lane i % 4, so that the order of a group is also round robin over the lanes.
    for (int i = 0; i < 4; i++)
      lane_flows.push_back(110 + i);
    for (int i = 0; i < 12; i++) begin
      flows12.push_back(120 + i);
      ccm_flows12.push_back(190 + i);
    end
    for (int i = 0; i < 32; i++)
      flows32.push_back(140 + i);
    configure_flow(100, XTS, AES256, 0, 0, 0, 1);
    configure_flow(101, XTS, AES128, 0, 1, 2, 3);
    configure_flow(180, CCM, AES256, 0, 2, 0, 0);
    configure_flow(181, CCM, AES128, 0, 3, 2, 0);
    foreach (lane_flows[i])
      configure_flow(lane_flows[i], XTS, AES256, i % 4, 4, 0, 1);
    foreach (flows12[i])
      configure_flow(flows12[i], XTS, AES256, i % 4, 5 + i / 4, 0, 1);
    foreach (flows32[i])
      configure_flow(flows32[i], XTS, AES256, i % 4, 8 + i / 4, 0, 1);
    foreach (ccm_flows12[i])
      configure_flow(ccm_flows12[i], CCM, AES256, i % 4, 16 + i / 4, 0, 0);

    // ONE FLOW
    add_rate_records(xts256_flow, XTS, 32, 48);
    measure_payload("xts256_flow", "one XTS-AES-256 flow", xts256_flow, 1'b0, FLOOR_XTS256_FLOW);
    add_rate_records(xts128_flow, XTS, 32, 48);
    measure_payload("xts128_flow", "one XTS-AES-128 flow", xts128_flow, 1'b0, FLOOR_XTS128_FLOW);
    add_rate_records(xts256_flow, XTS, 1024, 4);
    measure_payload("xts256_long", "one XTS-AES-256 flow, 16 KiB records", xts256_flow, 1'b0, FLOOR_XTS256_LONG);
    add_rate_records(xts128_flow, XTS, 1024, 4);
    measure_payload("xts128_long", "one XTS-AES-128 flow, 16 KiB records", xts128_flow, 1'b0, FLOOR_XTS128_LONG);

    // FOUR LANES IN TURN
    add_rate_records(lane_flows, XTS, 32, 32);
    measure_payload("xts256_lanes", "four XTS-AES-256 flows, one a lane", lane_flows, 1'b0, FLOOR_XTS256_LANES);
    add_rate_records(flows12, XTS, 32, 12);
    measure_payload("xts256_12flows", "12 XTS-AES-256 flows, three a lane", flows12, 1'b0, FLOOR_XTS256_12FLOWS);
    add_rate_records(flows32, XTS, 32, 6);
    measure_payload("xts256_32flows", "32 XTS-AES-256 flows, eight a lane", flows32, 1'b0, FLOOR_XTS256_32FLOWS);

    // FOUR LANES IN RANDOM ORDER
    add_rate_records(lane_flows, XTS, 32, 32);
    measure_payload("xts256_lanes_random", "four XTS-AES-256 flows in random order", lane_flows, 1'b1,
                    FLOOR_XTS256_LANES_RANDOM);
    add_rate_records(flows32, XTS, 32, 6);
    measure_payload("xts256_32flows_random", "32 XTS-AES-256 flows in random order", flows32, 1'b1,
                    FLOOR_XTS256_32FLOWS_RANDOM);

    // CCM
    add_rate_records(ccm256_flow, CCM, 32, 16);
    measure_payload("ccm256_flow", "one CCM-AES-256 flow", ccm256_flow, 1'b0, FLOOR_CCM256_FLOW);
    add_rate_records(ccm128_flow, CCM, 32, 16);
    measure_payload("ccm128_flow", "one CCM-AES-128 flow", ccm128_flow, 1'b0, FLOOR_CCM128_FLOW);
    add_rate_records(ccm_flows12, CCM, 32, 8);
    measure_payload("ccm256_12flows", "12 CCM-AES-256 flows, three a lane", ccm_flows12, 1'b0,
                    FLOOR_CCM256_12FLOWS);
  endtask

  // TEST: RING
  task automatic test_ring();
    int flows [$];
    int last_lane_flows [$];
    logic [31:0] status;
    bit accepted;
    bit busy;
    logic [16:0] old_entry;
    logic [16:0] new_entry;
    int refusals_before;
    int copies [4] = '{0, 3, 4, 5};
    schedule_t schedule;

    // TRAFFIC ON EVERY LANE
    load_key(4'b1111, 1, test_key(70), AES256);
    load_key(4'b1111, 2, test_key(71), AES256);
    for (int i = 0; i < 16; i++) begin
      configure_flow(20 + i, XTS, AES256, i % 4, i / 4, 1, 2);
      flows.push_back(20 + i);
    end
    foreach (flows[i])
      for (int unit = 0; unit < 5; unit++)
        add_xts(flows[i], 32, 64'(16*unit + i));
    release_round_robin(flows, 0);

    // 60-WORD KEY LOAD AT FULL RING RATE
    // Filler packets for another node keep ring_in_valid high in every cycle between the writes. Each round key
    // is committed to four slots in a row, and the four requests fill the FIFO faster than the core drains it.
    ring_filler_on = 1'b1;
    refusals_before = ring_refusals;
    schedule = expand_key(test_key(72), AES256);
    for (int number = 0; number <= 14; number++) begin
      write_key_data(schedule[number]);
      foreach (copies[c])
        commit_key(3, copies[c], number, schedule[number]);
      ring_write(ADDRESS_FLOW + 16'(40 + number % 8), 32'(flow_entry(1'b0, XTS, AES256, 3, 8 + number % 8, 0, 2)));
      ring_write(ADDRESS_TABLE_READ, 32'(20 + number % 16));
    end
    if (source_queue.size() == 0)
      fail("traffic ended before the key load");
    $display("FIGURE ring_refusals %0d", ring_refusals - refusals_before);
    if (ring_refusals == refusals_before)
      fail("no write was refused during the key load, so the FIFO never filled");
    wait_not_pending();
    ring_filler_on = 1'b0;
    for (int i = 0; i < 8; i++) begin
      configure_flow(40 + i, XTS, AES256, 3, 8 + i, copies[i % 4], 2);
      last_lane_flows.push_back(40 + i);
      add_xts(40 + i, 8, 64'(i));
    end
    release_round_robin(last_lane_flows, 0);
    drain("ring key load");

    // TABLE_READ AND STATUS
    foreach (flows[i])
      check_entry(flows[i], model.entries[flows[i]]);
    check_entry(41, model.entries[41]);
    table_write(250, flow_entry(1'b1, CCM, AES256, 3, 63, 7, 7));
    check_entry(250, model.entries[250]);
    table_write(250, flow_entry(1'b0, XTS, AES128, 0, 0, 0, 0));
    check_entry(250, model.entries[250]);
    table_write(251, flow_entry(1'b1, XTS, AES256, 3, 63, 7, 7));
    check_entry(251, model.entries[251]);
    read_status(status);
    if (status !== 32'h0000_0010)
      fail($sformatf("STATUS %h after quiet configuration", status));

    // TABLE WRITE IN MID-RECORD
    old_entry = model.entries[21];
    new_entry = flow_entry(1'b1, XTS, AES256, 1, 0, 2, 1);
    add_xts(21, 6, 64'd77);
    while (lineup[21].size() > 3)
      queue_beat(lineup[21].pop_front(), 0);
    wait_source_empty();
    clear_status();
    table_write_raw(21, new_entry, busy);
    if (!busy)
      fail("table write to a flow in mid-record did not set flow_busy");
    check_entry(21, old_entry);
    ring_write(ADDRESS_STATUS, 32'h0);
    read_status(status);
    if (status[STATUS_FLOW_BUSY] !== 1'b1)
      fail("writing 0 to STATUS cleared flow_busy");
    release_flow(21);
    wait_source_empty();
    clear_status();
    read_status(status);
    if (status[STATUS_FLOW_BUSY] !== 1'b0)
      fail("writing 1 to STATUS.flow_busy did not clear it");
    table_write(21, new_entry);
    check_entry(21, new_entry);
    add_xts(21, 3, 64'd78);
    release_flow(21);
    drain("table write in mid-record");

    // DMA HOLDS FLOW 9 UNTIL IT IS CONFIGURED
    configure_flow(5, CCM, AES256, 1, 20, 1, 0);
    add_ccm(5, 20, 4);
    while (lineup[5].size() > 2)
      queue_beat(lineup[5].pop_front(), 0);
    wait_source_empty();
    configure_flow(9, XTS, AES256, 2, 21, 1, 2);
    add_xts(9, 4, 64'd9);
    release_flow(9);
    release_flow(5);
    drain("flow 9 configured while flow 5 is in mid-record");

    // WRITES DURING CORE RESET
    fork
      pulse_core_reset(400.0);
    join_none
    #100ns;
    read_status(status);
    if (status[STATUS_CORE_RESET] !== 1'b1)
      fail("STATUS.core_reset low during a core reset");
    if (status[STATUS_RESET_SEEN] !== 1'b1)
      fail("STATUS.reset_seen low during a core reset");
    ring_write_once(ADDRESS_FLOW + 16'd9, 32'(flow_entry(1'b1, XTS, AES128, 2, 21, 0, 1)), accepted);
    if (accepted)
      fail("FLOW write accepted while the core is in reset");
    ring_write_once(ADDRESS_TABLE_READ, 32'd9, accepted);
    if (accepted)
      fail("TABLE_READ accepted while the core is in reset");
    ring_write_once(ADDRESS_KEY_COMMIT, 32'h0, accepted);
    if (accepted)
      fail("KEY_COMMIT accepted while the core is in reset");
    ring_write_once(ADDRESS_KEY_DATA, 32'h1234_5678, accepted);
    wait_core_ready();

    // RELOAD AFTER THE CORE RESET
    // The refused requests were never accepted, so lost stays clear. READ_DATA still holds flow 21.
    check_status_after_reset("after a core reset with refused writes", 32'h0000_0030);
    full_reload();
    add_xts(9, 2, 64'd10);
    release_flow(9);
    drain("after writes during core reset");
  endtask

  // TEST: RESETS
  task automatic start_reset_traffic(int flows [$], int records);
    foreach (flows[i])
      for (int r = 0; r < records; r++)
        if (i % 2 == 0)
          add_xts(flows[i], $urandom_range(12, 2), 64'($urandom));
        else
          add_ccm(flows[i], $urandom_range(30, 0), $urandom_range(8, 0));
    release_random(1);
  endtask

  task automatic configure_reset_flows(int flows [$]);
    foreach (flows[i])
      configure_flow(flows[i], (i % 2 == 1) ? CCM : XTS, AES128, i % 4, i, 0, 0);
  endtask

  task automatic configure_slot_flows(int flows [$]);
    foreach (flows[i])
      configure_flow(flows[i], XTS, AES128, 2, 40 + i, i, i);
  endtask

  task automatic use_slot_flows(int flows [$], string phase);
    foreach (flows[i])
      add_xts(flows[i], 2, 64'($urandom));
    release_round_robin(flows, 0);
    drain(phase);
  endtask

  task automatic test_resets();
    int flows [$];
    logic [31:0] status;
    logic [31:0] value;
    logic [16:0] entry_a;
    logic [16:0] entry_b;
    real fall_ns;
    real rise_ns;
    real sent_ns;
    int tries;
    int carried;
    int carried_lost;
    int lost;
    int refused;

    load_key(4'hf, 0, test_key(80), AES128);
    flows = '{10, 11, 12, 13, 14, 15, 16, 17};
    configure_reset_flows(flows);

    // CORE RESET IN MID-TRAFFIC
    // Beats still queued at the reset are presented across it, so the first is taken in the first cycle after it.
    sink_ready_percent = 70;
    start_reset_traffic(flows, 6);
    wait_cycles(600);
    pulse_core_reset(37.0);
    drain("core reset in mid-traffic");
    $display("first beat after the core reset taken at edge %0d after rst_n rose", first_after_reset_edge);
    read_status(status);
    if (status !== 32'h0000_0020)
      fail($sformatf("STATUS %h after a quiet core reset", status));
    ring_write(ADDRESS_STATUS, 32'h0);
    read_status(status);
    if (status !== 32'h0000_0020)
      fail($sformatf("STATUS %h after writing 0 to it", status));
    ring_write(ADDRESS_STATUS, 32'h0000_0001 << STATUS_LOST);
    read_status(status);
    if (status !== 32'h0000_0020)
      fail($sformatf("STATUS %h after writing 1 to lost alone", status));
    ring_write(ADDRESS_STATUS, 32'h0000_0001 << STATUS_RESET_SEEN);
    read_status(status);
    if (status !== 32'h0)
      fail($sformatf("STATUS %h after writing 1 to reset_seen", status));
    check_entry(12, {model.entries[12][16:1], 1'b0});
    full_reload();
    start_reset_traffic(flows, 2);
    drain("after the core reset");

    // RING RESET IN MID-TRAFFIC
    clear_status();
    ring_write(ADDRESS_TABLE_READ, 32'd12);
    start_reset_traffic(flows, 6);
    ring_filler_on = 1'b1;
    wait_cycles(500);
    fork
      pulse_ring_reset(26.0);
      begin
        #10ns;
        read_status(status);            // queued in the reset, so it goes out in the first cycle after it
      end
    join
    ring_filler_on = 1'b0;
    if (status !== 32'h0000_0021)
      fail($sformatf("STATUS %h in the first read after a ring reset", status));
    ring_read(ADDRESS_READ_DATA, value);
    if (value !== 32'h0)
      fail($sformatf("READ_DATA %h after a ring reset", value));
    ring_write(ADDRESS_STATUS, 32'h0000_0001 << STATUS_RESET_SEEN);
    read_status(status);
    if (status !== 32'h0000_0001)
      fail($sformatf("STATUS %h after writing 1 to reset_seen alone", status));
    ring_write(ADDRESS_STATUS, 32'h0000_0001 << STATUS_LOST);
    read_status(status);
    if (status !== 32'h0)
      fail($sformatf("STATUS %h after writing 1 to lost", status));
    drain("ring reset in mid-traffic");
    full_reload();
    configure_flow(18, XTS, AES128, 2, 30, 0, 0);
    add_xts(18, 3, 64'd18);
    release_flow(18);
    drain("after the ring reset");

    // MINIMUM LENGTHS
    pulse_core_reset(20.0);
    wait_core_ready();
    check_status_after_reset("after a 20 ns core reset", 32'h0000_0020);
    full_reload();
    configure_flow(10, XTS, AES128, 2, 0, 0, 0);
    add_xts(10, 2, 64'd1);
    release_flow(10);
    drain("after a 20 ns core reset");
    pulse_ring_reset(20.0);
    wait_ring_ready();
    read_status(status);
    if (status !== 32'h0000_0021)
      fail($sformatf("STATUS %h after a 20 ns ring reset", status));
    clear_status();
    fork
      pulse_core_reset(20.0);
      pulse_ring_reset(20.0);
    join
    wait_ring_ready();
    wait_core_ready();
    check_status_after_reset("after both resets at 20 ns", 32'h0000_0021);
    full_reload();
    configure_flow(11, CCM, AES128, 1, 1, 0, 0);
    add_ccm(11, 14, 2);
    release_flow(11);
    drain("after both resets at 20 ns");

    // CORE RESET IN EACH CYCLE OF A RING-TO-CORE TRANSFER
    // Each pass writes entry B over entry A and resets the core a nanosecond later than the last pass.
    // A write that was taken and not lost must have been carried out, and a lost one must leave entry A.
    entry_a = flow_entry(1'b0, XTS, AES128, 1, 11, 3, 4);
    entry_b = entry_readback(flow_entry(1'b1, CCM, AES256, 2, 22, 5, 6));
    carried = 0;
    carried_lost = 0;
    lost = 0;
    refused = 0;
    for (int offset = 0; offset < 48; offset++) begin
      ring_write(ADDRESS_FLOW + 16'd99, 32'(entry_a));
      wait_not_pending();
      clear_status();
      wait_ring_ready();
      @(posedge ring_clk);
      fork
        ring_write(ADDRESS_FLOW + 16'd99, 32'(entry_b));
        begin
          #(offset * period_ns * 1.0ns);
          pulse_core_reset(20.0);
        end
      join
      fall_ns = core_fall_ns;
      rise_ns = core_rise_ns;
      sent_ns = last_accepted_sent_ns;
      tries = last_write_tries;
      wait_core_ready();
      wait_not_pending();
      read_status(status);
      table_read(99, value);
      if (tries > 1)
        refused++;
      if (status[STATUS_RESET_SEEN] !== 1'b1)
        fail($sformatf("offset %0d: reset_seen clear after the core reset", offset));
      if (value[16:1] === entry_b[16:1] && status[STATUS_LOST] === 1'b0) begin
        carried++;
        if (value[0] === 1'b0 && sent_ns > fall_ns)
          fail($sformatf("offset %0d: write sent at %0.1f ns, in the reset from %0.1f ns, was carried out before it",
                         offset, sent_ns, fall_ns));
        if (value[0] === 1'b1 && sent_ns + 5.003 < rise_ns)
          fail($sformatf("offset %0d: write sent at %0.1f ns, before the reset ended at %0.1f ns, was carried out after it",
                         offset, sent_ns, rise_ns));
      end else if (value[16:1] === entry_a[16:1] && status[STATUS_LOST] === 1'b1 && value[0] === 1'b0) begin
        lost++;
      end else if (value[16:1] === entry_b[16:1]) begin
        // Carried out, but its completion was still crossing back when the reset came.
        carried_lost++;
        if (value[0] !== 1'b0)
          fail($sformatf("offset %0d: write sent at %0.1f ns is marked lost, yet was carried out after the reset",
                         offset, sent_ns));
      end else if (value[16:1] === entry_a[16:1]) begin
        fail($sformatf("offset %0d: write sent at %0.1f ns was dropped, with STATUS %h (reset %0.1f to %0.1f ns)",
                       offset, sent_ns, status, fall_ns, rise_ns));
      end else begin
        fail($sformatf("offset %0d: READ_DATA %h is neither entry, after a write sent at %0.1f ns (reset %0.1f to %0.1f ns)",
                       offset, value, sent_ns, fall_ns, rise_ns));
      end
    end
    $display("FIGURE reset_sweep_carried %0d", carried);
    $display("FIGURE reset_sweep_lost %0d", lost);
    $display("FIGURE reset_sweep_carried_lost %0d", carried_lost);
    $display("FIGURE reset_sweep_refused %0d", refused);
    if (lost == 0)
      fail("no pass of the sweep caught a request in flight");

    // ROUND KEY 0 AFTER A CORE RESET
    // Every key slot of lane 2 is used with a whole key, and again after a core reset and a load of keys 1 to 10
    // alone. Round key 0 must then be zero, and no write of another key may reach it. This partial load checks
    // the key store and is not the recovery that software uses.
    flows.delete();
    for (int slot = 0; slot < 8; slot++)
      flows.push_back(110 + slot);
    load_key_slots(2, 8, test_key(81), AES128);
    configure_slot_flows(flows);
    use_slot_flows(flows, "every key slot of lane 2");
    clear_status();
    pulse_core_reset(20.0);
    wait_core_ready();
    check_status_after_reset("after a quiet 20 ns core reset", 32'h0000_0030);
    load_key_slots(2, 8, test_key(82), AES128, 1);
    configure_slot_flows(flows);
    use_slot_flows(flows, "keys 1 to 10 loaded after a core reset");
  endtask

  // TEST: SCAN
  // Sessions run on the 100 MHz scan clock. Outputs are not judged from the rise of scan_mode to the
  // end of the exit reset, and scan_en and scan_in toggle at random until the guards open. The
  // probes read the guards, the pins of every SRAM and the macro models' arrays.
  localparam int ENTRY_CYCLES = 2051;
  localparam int EXIT_CYCLES = 32;
  localparam int SCAN_SRAMS = 17;
  int scan_flows [$] = '{140, 141, 142, 143, 150, 151, 152, 153};
  int scrub_writes [SCAN_SRAMS][256];
  int blocked_reads = 0;

  function automatic void clear_scrub_count();
    foreach (scrub_writes[sram, word])
      scrub_writes[sram][word] = 0;
  endfunction

`ifdef TOP_PROBES
  // SRAMS OF THE SCAN RUN
  // 0 is the flow table, 1 to 4 the reorder data and tag banks, then three a lane.
  localparam int SRAM_WORDS [SCAN_SRAMS] = '{256, 256, 256, 256, 256, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64};
  logic [SCAN_SRAMS-1:0] macro_enable;
  logic [SCAN_SRAMS-1:0] macro_write;
  logic [7:0] macro_address [SCAN_SRAMS];
  logic [SCAN_SRAMS-1:0] wrapper_enable;
  logic [SCAN_SRAMS-1:0] wrapper_zero;
  logic [SCAN_SRAMS-1:0] block;
  logic [SCAN_SRAMS-1:0] scrub;
  logic [255:0] loaded_words [SCAN_SRAMS][256];
  bit loaded [SCAN_SRAMS][256];             // written in functional use

  `define SCAN_SRAM(number, path, guard) \
    assign macro_enable[number] = path.u_macro.ce_in; \
    assign macro_write[number] = path.u_macro.we_in; \
    assign macro_address[number] = 8'(path.u_macro.addr_in); \
    assign wrapper_enable[number] = path.enable; \
    assign wrapper_zero[number] = path.read_data == '0; \
    assign block[number] = guard.block; \
    assign scrub[number] = guard.scrub_enable;

  `SCAN_SRAM(0, dut.u_flow_table.u_table, dut.sram_guard)
  `SCAN_SRAM(1, dut.u_rob.g_bank[0].u_data, dut.sram_guard)
  `SCAN_SRAM(2, dut.u_rob.g_bank[1].u_data, dut.sram_guard)
  `SCAN_SRAM(3, dut.u_rob.g_bank[0].u_tag, dut.sram_guard)
  `SCAN_SRAM(4, dut.u_rob.g_bank[1].u_tag, dut.sram_guard)
  `SCAN_SRAM(5, dut.u_lane0.u_key_store.u_sram, dut.u_lane0.sram_guard)
  `SCAN_SRAM(6, dut.u_lane0.u_context.u_ctx0.u_sram, dut.u_lane0.sram_guard)
  `SCAN_SRAM(7, dut.u_lane0.u_context.u_ctx1.u_sram, dut.u_lane0.sram_guard)
  `SCAN_SRAM(8, dut.u_lane1.u_key_store.u_sram, dut.u_lane1.sram_guard)
  `SCAN_SRAM(9, dut.u_lane1.u_context.u_ctx0.u_sram, dut.u_lane1.sram_guard)
  `SCAN_SRAM(10, dut.u_lane1.u_context.u_ctx1.u_sram, dut.u_lane1.sram_guard)
  `SCAN_SRAM(11, dut.u_lane2.u_key_store.u_sram, dut.u_lane2.sram_guard)
  `SCAN_SRAM(12, dut.u_lane2.u_context.u_ctx0.u_sram, dut.u_lane2.sram_guard)
  `SCAN_SRAM(13, dut.u_lane2.u_context.u_ctx1.u_sram, dut.u_lane2.sram_guard)
  `SCAN_SRAM(14, dut.u_lane3.u_key_store.u_sram, dut.u_lane3.sram_guard)
  `SCAN_SRAM(15, dut.u_lane3.u_context.u_ctx0.u_sram, dut.u_lane3.sram_guard)
  `SCAN_SRAM(16, dut.u_lane3.u_context.u_ctx1.u_sram, dut.u_lane3.sram_guard)
  `undef SCAN_SRAM

  function automatic logic [255:0] sram_word(int sram, int word);
    case (sram)
      0: return 256'(dut.u_flow_table.u_table.u_macro.mem[word]);
      1: return 256'(dut.u_rob.g_bank[0].u_data.u_macro.mem[word]);
      2: return 256'(dut.u_rob.g_bank[1].u_data.u_macro.mem[word]);
      3: return 256'(dut.u_rob.g_bank[0].u_tag.u_macro.mem[word]);
      4: return 256'(dut.u_rob.g_bank[1].u_tag.u_macro.mem[word]);
      5: return dut.u_lane0.u_key_store.u_sram.u_macro.mem[word[5:0]];
      6: return dut.u_lane0.u_context.u_ctx0.u_sram.u_macro.mem[word[5:0]];
      7: return dut.u_lane0.u_context.u_ctx1.u_sram.u_macro.mem[word[5:0]];
      8: return dut.u_lane1.u_key_store.u_sram.u_macro.mem[word[5:0]];
      9: return dut.u_lane1.u_context.u_ctx0.u_sram.u_macro.mem[word[5:0]];
      10: return dut.u_lane1.u_context.u_ctx1.u_sram.u_macro.mem[word[5:0]];
      11: return dut.u_lane2.u_key_store.u_sram.u_macro.mem[word[5:0]];
      12: return dut.u_lane2.u_context.u_ctx0.u_sram.u_macro.mem[word[5:0]];
      13: return dut.u_lane2.u_context.u_ctx1.u_sram.u_macro.mem[word[5:0]];
      14: return dut.u_lane3.u_key_store.u_sram.u_macro.mem[word[5:0]];
      15: return dut.u_lane3.u_context.u_ctx0.u_sram.u_macro.mem[word[5:0]];
      default: return dut.u_lane3.u_context.u_ctx1.u_sram.u_macro.mem[word[5:0]];
    endcase
  endfunction

  // The loops over the SRAMs run over a queue, which the simulator does not unroll.
  int scan_srams [$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16};

  function automatic void snapshot_srams();
    foreach (scan_srams[sram])
      for (int word = 0; word < SRAM_WORDS[scan_srams[sram]]; word++)
        loaded_words[sram][word] = sram_word(sram, word);
  endfunction

  // While its guard blocks it, a macro is enabled by the scrub alone and its wrapper reads 0.
  bit sram_failed = 1'b0;

  always @(posedge clk)
    for (int sram = 0; sram < SCAN_SRAMS; sram++)
      if (block[sram]) begin
        if ((!wrapper_zero[sram] || macro_enable[sram] !== scrub[sram]) && !sram_failed) begin
          fail($sformatf("SRAM %0d reads %s and has chip enable %b while its guard blocks it", sram,
                         wrapper_zero[sram] ? "0" : "data", macro_enable[sram]));
          sram_failed = 1'b1;
        end
        if (wrapper_enable[sram] && !scrub[sram] && sram == 5)
          blocked_reads++;
        if (macro_enable[sram] && macro_write[sram])
          scrub_writes[sram][macro_address[sram]]++;
      end else if (macro_enable[sram] && macro_write[sram]) begin
        loaded[sram][macro_address[sram]] = 1'b1;
      end

  // Every word must read 0 after the scrub, whatever the write registers held when it ran.
  task automatic check_scrub(string when, bit against_loaded);
    int missed = 0;
    int kept = 0;
    int compared = 0;
    int nonzero = 0;
    int words = 0;
    foreach (scan_srams[sram])
      for (int word = 0; word < SRAM_WORDS[scan_srams[sram]]; word++) begin
        words++;
        if (sram_word(sram, word) !== '0) begin
          nonzero++;
          if (nonzero <= 3)
            fail($sformatf("%s: word %0d of SRAM %0d reads %h after the scrub", when, word, sram, sram_word(sram, word)));
        end
        if (scrub_writes[sram][word] != 1) begin
          missed++;
          if (missed <= 3)
            fail($sformatf("%s: word %0d of SRAM %0d written %0d times by the scrub", when, word, sram,
                           scrub_writes[sram][word]));
        end
        if (against_loaded && loaded[sram][word]) compared++;
        if (against_loaded && loaded[sram][word] && sram_word(sram, word) === loaded_words[sram][word]) begin
          kept++;
          if (kept <= 3)
            fail($sformatf("%s: word %0d of SRAM %0d kept %h", when, word, sram, loaded_words[sram][word]));
        end
      end
    $display("scrub, %s: %0d words not written once, %0d of %0d loaded words kept", when, missed, kept, compared);
    $display("scrub zeros, %s: %0d of %0d words not 0", when, nonzero, words);
    clear_scrub_count();
  endtask

  // Guards of the clock domain: the top's core guard and the four lanes'.
  function automatic logic [4:0] core_domain_open();
    return {dut.u_lane3.u_guard.noscan_open, dut.u_lane2.u_guard.noscan_open, dut.u_lane1.u_guard.noscan_open,
            dut.u_lane0.u_guard.noscan_open, dut.u_core_guard.noscan_open};
  endfunction
`endif

  task automatic scan_clocks(bit scan);
    @(negedge clk);
    period_ns = scan ? 10.0 : 1.0;
    ring_high_ns = scan ? 5.0 : 2.501;
    ring_low_ns = scan ? 5.0 : 2.502;
    repeat (4)
      @(posedge ring_clk);
    @(negedge clk);
  endtask

  // Raises scan_mode and runs CYCLES clk edges. Until the lanes open, scan_en and scan_in are random
  // and scan_out must be 0.
  task automatic enter_test(int cycles, int reset_at = -1);
    @(negedge clk);
    scan_mode = 1'b1;
    session = 1'b1;
    ring_ignored = 1'b1;
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clk);
      if (edge_count == reset_at) begin
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
      end
      if (edge_count == reset_at + 10) begin
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end
      if (edge_count < ENTRY_CYCLES) begin
        if (scan_out !== 20'h0)
          fail($sformatf("scan_out %h at entry edge %0d", scan_out, edge_count));
        scan_en = 1'($urandom);
        scan_in = 20'($urandom);
      end else begin
        scan_en = 1'b0;
        scan_in = '0;
      end
`ifdef TOP_PROBES
      // The lanes open after 2,051 edges, the top's guards three edges of each clock later.
      if (edge_count < ENTRY_CYCLES && core_domain_open() !== 5'b0)
        fail($sformatf("guards open %b at entry edge %0d", core_domain_open(), edge_count));
      if (edge_count == ENTRY_CYCLES && core_domain_open() !== 5'b11110)
        fail($sformatf("guards open %b at entry edge %0d, lanes alone expected", core_domain_open(), edge_count));
      if (edge_count >= ENTRY_CYCLES + 4 && !ring_stopped && dut.core_shift_enable !== scan_en)
        fail($sformatf("core shift enable %b with scan_en %b once open", dut.core_shift_enable, scan_en));
      if (edge_count == ENTRY_CYCLES + 4 && !ring_stopped
          && (core_domain_open() !== 5'b11111 || dut.u_ring_guard.noscan_open !== 1'b1))
        fail($sformatf("guards open %b and ring guard %b after %0d edges of both clocks", core_domain_open(),
                       dut.u_ring_guard.noscan_open, ENTRY_CYCLES + 4));
`endif
    end
  endtask

  // Leaves the session: scan_mode low for LOW_EDGES edges of each clock, with both resets asserted if
  // CHIP_RESETS. Over 40 edges the exit reset alone must hold s_axis_tready low for exactly its 32
  // cycles.
  task automatic leave_test(bit chip_resets, int low_edges);
    int ready_low = 0;
    @(negedge clk);
    if (chip_resets) begin
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
    end
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ring_ignored = 1'b1;
    for (int edge_count = 1; edge_count <= low_edges; edge_count++) begin
      @(negedge clk);
      if (s_axis_tready !== 1'b1)
        ready_low++;
`ifdef TOP_PROBES
      // The chip's resets hold the exit counts at 0, and the core is in reset either way.
      if (!chip_resets && dut.core_exit_reset !== (edge_count >= 3 && edge_count < 3 + EXIT_CYCLES))
        fail($sformatf("core exit reset %b at exit edge %0d", dut.core_exit_reset, edge_count));
      if (edge_count >= 3 && edge_count < 3 + EXIT_CYCLES && dut.core_reset !== 1'b1)
        fail($sformatf("core out of reset at exit edge %0d", edge_count));
`endif
    end
    // s_axis_tready may rise only on the edge after a core reset, so it is low for one cycle more.
    if (!chip_resets && low_edges >= 40 && ready_low != EXIT_CYCLES + 1)
      fail($sformatf("s_axis_tready low for %0d cycles of the exit reset, %0d expected", ready_low, EXIT_CYCLES + 1));
    if (!chip_resets)
      model.reset_core();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10)
      @(negedge clk);
    session = 1'b0;
    ring_ignored = 1'b0;
  endtask

  // Slot 0 holds an AES-256 key for XTS and slot 1 an AES-128 key for CCM, on every lane. The loops
  // run over queues, which the simulator does not unroll.
  logic [255:0] scan_keys [$];
  int scan_lanes [$] = '{0, 1, 2, 3};

  task automatic scan_load(bit first_only);
    schedule_t schedule;
    foreach (scan_keys[slot]) begin
      schedule = expand_key(scan_keys[slot], slot == 0);
      for (int number = 0; number <= (first_only ? 0 : slot == 0 ? 14 : 10); number++) begin
        write_key_data(schedule[number]);
        foreach (scan_lanes[lane])
          commit_key(lane, slot, number, schedule[number]);
      end
    end
  endtask

  task automatic scan_flows_on();
    foreach (scan_flows[i])
      configure_flow(scan_flows[i], i >= 4, i < 4, i % 4, 5 + i, i >= 4, 0);
  endtask

  task automatic scan_traffic(string phase);
    foreach (scan_flows[i])
      if (i < 4)
        add_xts(scan_flows[i], 3, 64'($urandom));
      else
        add_ccm(scan_flows[i], 14, 2);
    release_round_robin(scan_flows, 0);
    drain(phase);
  endtask

  // After a session: STATUS as after both resets, no flow entry as written, and records with round
  // key 0 alone loaded again must not come out as with the old keys. Then a full reload. After a
  // session left before the scrub, every entry and key must be as written instead.
  // In RTL the scrub writes whatever the registers hold, since only the netlist's chains flush them
  // first, so a session starts after a TABLE_READ, whose held request word is no entry.
  task automatic check_after_session(string when, bit checks, bit kept);
    logic [31:0] value;
    wait_ring_ready();
    wait_core_ready();
    if (checks) begin
      check_status_after_reset(when, 32'h0000_0021);
      foreach (scan_flows[i]) begin
        table_read(scan_flows[i], value);
        if ((value[16:1] === entry_readback(written_entries[scan_flows[i]])[16:1]) != kept)
          fail($sformatf("flow %0d entry %h %s written before the test session", scan_flows[i], value,
                         kept ? "not as" : "as"));
      end
    end
    for (int pass = checks ? 0 : 1; pass < 2; pass++) begin
      scan_load(pass == 0);
      scan_flows_on();
      expect_changed = pass == 0 && !kept;
      scan_traffic($sformatf("%s, %s", when, pass == 0 ? "round key 0 alone" : "keys loaded again"));
    end
    expect_changed = 1'b0;
    table_read(0, value);
  endtask

  // SESSIONS
  // A session as the interface gives it, with a record in test; the exit reset alone, then an entry
  // after it and one while it runs; both resets during entry; ring_clk stopped during entry; pulses
  // on scan_mode in functional use. Each kind is one pass through the same steps.
  typedef enum int {
    SESSION_NONE,
    SESSION_INTERFACE,
    SESSION_EXIT_ALONE,
    SESSION_RESET_IN_ENTRY,
    SESSION_RING_STOPPED,
    SESSION_CUT,
    SESSION_PULSES
  } session_e;

  localparam string SESSION_NAMES [7] = '{"before the sessions", "after a session as the interface gives it",
                                          "after the exit reset alone and new entries", "after a reset during entry",
                                          "after ring_clk stopped in entry", "after a session left before the scrub",
                                          "after pulses on scan_mode"};

  task automatic scan_session(session_e kind);
    logic [31:0] status;
    int ready_low;
    int entries = kind == SESSION_EXIT_ALONE ? 3 : kind == SESSION_PULSES || kind == SESSION_NONE ? 0 : 1;
`ifdef TOP_PROBES
    snapshot_srams();
    clear_scrub_count();
`endif
    if (entries != 0)
      scan_clocks(1'b1);
    ring_stopped = kind == SESSION_RING_STOPPED;

    for (int entry = 0; entry < entries; entry++) begin
      // A session left after 1,700 cycles ends before the top's scrub, which must not start before
      // every chain has been flushed, so every SRAM word is kept.
      enter_test(kind == SESSION_CUT ? 1700 : ENTRY_CYCLES + (ring_stopped ? 500 : 20), kind == SESSION_RESET_IN_ENTRY ? 1000 : -1);

      // RING CLOCK STOPPED
      // The lanes open on their own count, but no guard of the top may open before ring_clk has run.
      if (ring_stopped) begin
`ifdef TOP_PROBES
        if (core_domain_open() !== 5'b11110 || dut.core_shift_enable !== 1'b1)
          fail($sformatf("guards open %b and core shift enable %b with ring_clk stopped", core_domain_open(),
                         dut.core_shift_enable));
`endif
        ring_stopped = 1'b0;
        repeat (ENTRY_CYCLES + 8)
          @(negedge clk);
`ifdef TOP_PROBES
        if (core_domain_open() !== 5'b11111 || dut.u_ring_guard.noscan_open !== 1'b1)
          fail($sformatf("guards open %b and ring guard %b once ring_clk has run", core_domain_open(),
                         dut.u_ring_guard.noscan_open));
`endif
      end
`ifdef TOP_PROBES
      if (kind != SESSION_CUT)
        check_scrub($sformatf("%s, entry %0d", SESSION_NAMES[kind], entry + 1), entry == 0);
`endif

      // The chip resets the block in the session, which takes it from the flushed state to a defined
      // one.
      fork
        pulse_core_reset(100.0);
        pulse_ring_reset(100.0);
      join
      wait_cycles(20);
      ring_ignored = 1'b0;

      // CAPTURE IN TEST
      // With scan_en low a flow is written and a record goes in, whose table read and lane work ask
      // the blocked SRAMs for data. Its output is not judged.
      if (kind == SESSION_INTERFACE) begin
        blocked_reads = 0;
        scan_flows_on();
        add_xts(scan_flows[0], 3, 64'($urandom));
        release_flow(scan_flows[0]);
        wait_source_empty();
        wait_cycles(300);
`ifdef TOP_PROBES
        if (blocked_reads == 0)
          fail("no read was asked of lane 0's round-key SRAM in the session, so the capture case was not reached");
        $display("reads asked of the blocked round-key SRAM of lane 0: %0d", blocked_reads);
`endif
      end
      leave_test(kind != SESSION_EXIT_ALONE || entry == entries - 1, kind == SESSION_EXIT_ALONE && entry == 1 ? 8 : 40);
    end
    if (entries != 0)
      scan_clocks(1'b0);

    // PULSES
    // A pulse between two edges of both clocks is missed and changes nothing. One across a clk edge
    // starts an entry of that domain that ends with the pulse: the core flushes for that cycle and is
    // then reset, so s_axis_tready is low for the exit reset and STATUS shows the core reset. The chip
    // then resets the block and loads it again.
    if (kind == SESSION_PULSES) begin
      clear_status();
      foreach (scan_lanes[i])
        add_xts(scan_flows[i], 8, 64'($urandom));
      release_round_robin(scan_flows, 0);
      wait_cycles(40);
      @(posedge ring_clk);
      @(posedge clk);
      #0.2ns;
      scan_mode = 1'b1;
      #0.2ns;
      scan_mode = 1'b0;
      drain("pulse between two edges");
      read_status(status);
      if ((status & STATUS_STICKY) !== 32'h0)
        fail($sformatf("STATUS %h after a pulse between two edges", status));
      @(posedge ring_clk);
      @(posedge clk);
      #0.75ns;
      scan_mode = 1'b1;
      session = 1'b1;
      ring_ignored = 1'b1;
      #0.5ns;
      scan_mode = 1'b0;
      ready_low = 0;
      repeat (60) begin
        @(negedge clk);
        if (s_axis_tready !== 1'b1)
          ready_low++;
      end
      // In the netlists the flush cycle itself also shows as s_axis_tready low, since the output
      // flop takes a forced zero, so up to two cycles more are allowed there.
      if (ready_low < EXIT_CYCLES + 1 || ready_low > EXIT_CYCLES + 3)
        fail($sformatf("s_axis_tready low for %0d cycles after a pulse across a clk edge, %0d to %0d expected", ready_low,
                       EXIT_CYCLES + 1, EXIT_CYCLES + 3));
      session = 1'b0;
      ring_ignored = 1'b0;
      read_status(status);
      if (status[STATUS_RESET_SEEN] !== 1'b1)
        fail($sformatf("STATUS %h after a pulse across a clk edge, without reset_seen", status));
      fork
        pulse_core_reset(20.0);
        pulse_ring_reset(20.0);
      join
    end
    check_after_session(SESSION_NAMES[kind], kind != SESSION_NONE && kind != SESSION_PULSES, kind == SESSION_CUT);
  endtask

  task automatic test_scan();
    session_e kinds [7] = '{SESSION_NONE, SESSION_INTERFACE, SESSION_EXIT_ALONE, SESSION_RESET_IN_ENTRY,
                            SESSION_RING_STOPPED, SESSION_CUT, SESSION_PULSES};
    scan_keys = '{test_key(90), test_key(91)};
    clear_scrub_count();
    foreach (kinds[i])
      scan_session(kinds[i]);
  endtask

  // OWN CHECKS OF ONE FLOW
  function automatic string beat_text(beat_t beat);
    return $sformatf("tuser %b tlast %b data %h", beat.user, beat.last, beat.data);
  endfunction

  // Output beats of one record under the model's present entries and keys.
  function automatic void reference_record(beat_t beats [$], ref beat_t out [$]);
    ice_model reference;
    reference = new();
    reference.entries = model.entries;
    reference.keys = model.keys;
    foreach (beats[i])
      reference.take(beats[i].id, beats[i].data, beats[i].last);
    out = reference.expected;
  endfunction

  // Compares the flow's output beats in the log, from index FIRST on, with the model's beats in their
  // places, moves FIRST to the end of the log and returns the number of beats compared.
  function automatic int compare_flow(string what, int flow, ref int first);
    int compared = 0;
    for (int i = first; i < output_log.size(); i++)
      if (output_log[i].id == flow) begin
        compared++;
        if (output_log[i] !== expected_log[i])
          fail($sformatf("%s: output beat of flow %0d is tuser %b tlast %b data %h, the reference has tid %0d tuser %b tlast %b data %h",
                         what, flow, output_log[i].user, output_log[i].last, output_log[i].data, expected_log[i].id,
                         expected_log[i].user, expected_log[i].last, expected_log[i].data));
      end
    first = output_log.size();
    return compared;
  endfunction

  function automatic int count_flow_records(int flow, int first);
    int records = 0;
    for (int i = first; i < output_log.size(); i++)
      if (output_log[i].id == flow && output_log[i].last)
        records++;
    return records;
  endfunction

  task automatic await_records(int flow, int first, int records, int limit_cycles = 20000);
    for (int waited = 0; waited < limit_cycles && count_flow_records(flow, first) < records; waited++)
      @(posedge clk);
  endtask

  // Takes the beats not yet presented out of the source queue, back to the front of their flows' lineups.
  function automatic void withdraw_source();
    for (int i = source_queue.size() - 1; i >= 0; i--)
      lineup[source_queue[i].beat.id].push_front(source_queue[i].beat);
    source_queue.delete();
  endfunction

  // Loops that call ring tasks run over queues, which the simulator does not unroll.
  int round_numbers [$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14};

  // TEST: TABLEHOLD
  // 512 reorder entries and the four beats that the egress holds.
  localparam int REORDER_REACH = 516;
  int hold_periods [$] = '{15, 25};
  int hold_cases = 0;
  int hold_reached = 0;
  int hold_beats = 0;

  // Flow 6 fills the reorder buffer with the output stopped. The output then opens one cycle in PERIOD
  // until flow 5's header is taken behind a beat of flow 6 that has no reorder entry, and stops again,
  // so that the header waits in the input registers while flow 5 is written.
  task automatic hold_case(string change, logic [16:0] written, int period);
    logic [16:0] enabled;
    logic [31:0] value;
    bit busy;
    bit reached;
    longint mark;
    longint ready_high;
    int inputs_before;
    int outputs_before;
    string what;
    string got_text;
    string want_text;
    beat_t record [$];
    beat_t want [$];
    beat_t got [$];
    bit same;

    what = $sformatf("table write of flow 5 changing the %s, output open one cycle in %0d", change, period);
    enabled = model.entries[5];
    hold_cases++;

    // FILL
    clear_log();
    sink_gap_max = 0;
    sink_ready_percent = 0;
    for (int unit = 0; unit < 72; unit++)
      add_xts(6, 8, 64'(1000 * period + unit));
    release_flow(6);
    wait_cycles(8000);
    if (s_axis_tready !== 1'b0 || source_queue.size() == 0)
      fail($sformatf("%s: flow 6 did not fill the reorder buffer in 8000 cycles", what));
    withdraw_source();

    // HEADER OF FLOW 5
    add_xts(5, 2, 64'(period));
    record = lineup[5];
    reference_record(record, want);
    queue_beat(lineup[5].pop_front(), 0);
    mark = header_edge[5];
    sink_hold_flow = 5;
    sink_gap_min = period;
    sink_gap_max = period;
    for (int waited = 0; header_edge[5] == mark && waited < 40000; waited++)
      @(posedge clk);
    if (header_edge[5] == mark) begin
      fail($sformatf("%s: flow 5's header was never taken", what));
      sink_hold_flow = -1;
      sink_gap_max = 0;
    end
    inputs_before = input_beats;
    outputs_before = output_beats;

    // TABLE WRITE
    wait_cycles(int'(2000.0 / period_ns));
    table_write_raw(5, written, busy);
    ready_high = ready_edges - header_ready_mark[5];
    reached = header_ahead[5] >= REORDER_REACH && ready_high == 0 && input_beats == inputs_before
              && output_beats == outputs_before;
    $display("%s: header taken with %0d beats ahead of it, s_axis_tready high at %0d edges until the write's result",
             what, header_ahead[5], ready_high);
    if (reached)
      hold_reached++;
    else
      fail($sformatf("%s: flow 5's header was not held in the input registers through the write, so the case was not reached",
                     what));
    table_read(5, value);
    if (!busy || value !== {15'h0, entry_readback(enabled)})
      fail($sformatf("%s: the write was carried out although the header had been taken, STATUS.flow_busy %b and TABLE_READ %h, the enabled entry is %h",
                     what, busy, value, {15'h0, entry_readback(enabled)}));
    clear_status();

    // FLOW 5'S RECORD
    // Flow 6's remaining beats wait until flow 5's record is out, so that a record of the wrong length
    // can be taken out of the model's queue before anything else follows it.
    sink_ready_percent = 100;
    own_check_flow = 5;
    release_flow(5);
    await_records(5, 0, 1);
    wait_cycles(20);
    foreach (output_log[i])
      if (output_log[i].id == 5)
        got.push_back(output_log[i]);
    hold_beats += got.size();
    same = got.size() == want.size();
    foreach (got[j])
      if (same && got[j] !== want[j])
        same = 1'b0;
    if (!same) begin
      got_text = "";
      want_text = "";
      foreach (got[j])
        got_text = {got_text, j == 0 ? "" : ", ", beat_text(got[j])};
      foreach (want[j])
        want_text = {want_text, j == 0 ? "" : ", ", beat_text(want[j])};
      fail($sformatf("%s: flow 5's record came out as %0d beats (%s), the reference gives %0d (%s)", what, got.size(),
                     got_text, want.size(), want_text));
      for (int i = model.expected.size() - 1; i >= 0; i--)
        if (model.expected[i].id == 5)
          model.expected.delete(i);
    end
    own_check_flow = -1;
    release_flow(6);
    drain(what);
    table_write(5, enabled);
  endtask

  task automatic test_tablehold();
    logic [16:0] enabled;
    logic [16:0] changed [$];
    string changes [$];
    logic [3:0] key_lanes [$] = '{4'b0011, 4'b0011, 4'b0001, 4'b0001};
    int flows [$] = '{5, 6};

    foreach (key_lanes[slot])
      load_key(key_lanes[slot], slot, test_key(100 + slot), AES256);
    foreach (flows[f])
      configure_flow(flows[f], XTS, AES256, 0, 1 + f, 0, 1);
    enabled = model.entries[5];

    // Lane 1 holds lane 0's keys and slot 3 is free, so that a write carried out in error changes no
    // ciphertext there. Keys 2 and 3 and the AES-128 size do.
    changes = '{"enable", "lane", "lane slot", "keys", "key size"};
    changed = '{enabled & ~17'h1, flow_entry(1'b1, XTS, AES256, 1, 1, 0, 1), flow_entry(1'b1, XTS, AES256, 0, 3, 0, 1),
                flow_entry(1'b1, XTS, AES256, 0, 1, 2, 3), flow_entry(1'b1, XTS, AES128, 0, 1, 0, 1)};
    foreach (changes[c])
      foreach (hold_periods[p])
        hold_case(changes[c], changed[c], hold_periods[p]);

    $display("FIGURE tablehold_cases %0d", hold_cases);
    $display("FIGURE tablehold_reached %0d", hold_reached);
    $display("FIGURE tablehold_beats_checked %0d", hold_beats);
  endtask

  // TEST: KEYSLOTS
  // Round key r of the first slot, then round key r of the second, each with its own key words.
  task automatic test_keyslots();
    int pairs [$] = '{0, 5, 3, 6};
    schedule_t schedules [2];
    int flows [$];
    int first;
    int beats = 0;
    int commits = 0;

    for (int pass = 0; pass < pairs.size() / 2; pass++) begin
      int slots [$];
      slots = '{pairs[2 * pass], pairs[2 * pass + 1]};
      schedules[0] = expand_key(test_key(110 + 2 * pass), AES256);
      schedules[1] = expand_key(test_key(111 + 2 * pass), AES256);

      // LOAD IN TURN
      foreach (round_numbers[number])
        foreach (slots[k]) begin
          write_key_data(schedules[k][number]);
          commit_key(2, slots[k], number, schedules[k][number]);
          commits++;
        end

      // ONE RECORD ON EACH
      clear_log();
      if (pass == 0) begin
        configure_flow(30, CCM, AES256, 2, 0, slots[0], 0);
        configure_flow(31, CCM, AES256, 2, 1, slots[1], 0);
        flows = '{30, 31};
        foreach (flows[f])
          add_ccm(flows[f], 0, 2);
      end else begin
        configure_flow(32, XTS, AES256, 2, 2, slots[1], slots[0]);
        flows = '{32};
        add_xts(32, 2, 64'h5a5a);
      end
      release_round_robin(flows, 0);
      drain($sformatf("key slots %0d and %0d loaded in turn", slots[0], slots[1]));
      foreach (flows[f]) begin
        string what;
        int got;
        what = pass == 0 ? $sformatf("CCM-AES-256 flow %0d on key slot %0d of lane 2, slots %0d and %0d loaded in turn",
                                     flows[f], slots[f], slots[0], slots[1])
                         : $sformatf("XTS-AES-256 flow %0d with data key slot %0d and tweak key slot %0d, loaded in turn",
                                     flows[f], slots[1], slots[0]);
        first = 0;
        got = compare_flow(what, flows[f], first);
        beats += got;
        if (got != (pass == 0 ? 3 : 2))
          fail($sformatf("%s: %0d output beats", what, got));
      end
    end

    $display("FIGURE keyslots_commits_in_turn %0d", commits);
    $display("FIGURE keyslots_beats_checked %0d", beats);
  endtask

  // TEST: REKEY
  // Flow 80 shares lane 2 with three busy XTS flows. Right after each record's last beat is taken,
  // software disables it, loads its key slots with new keys and enables it again, and every record
  // must come out under the keys that were in force when its last beat went in.
  localparam int STALLED_REKEYS = 100;
  localparam int CLOCKED_REKEYS = 50;
  int rekey_others [$] = '{81, 82, 83};
  string rekey_names [$];               // one for each record of flow 80, in input order
  int rekey_record = 0;
  int rekey_cursor = 0;
  beat_t rekey_got [$];                 // beats of the record being compared, and the model's
  beat_t rekey_want [$];
  int rekey_beats = 0;
  int rekey_stalled = 0;                // round key 0 committed while the last beat had no reorder entry
  int rekey_open = 0;                   // round key 0 committed before the last output beat left
  int rekey_retries = 0;

  function automatic logic [16:0] rekey_entry(bit enable, bit ccm);
    return flow_entry(enable, ccm, AES256, 2, 7, 0, ccm ? 0 : 1);
  endfunction

  // Keeps at least BEATS beats of the other flows in the source queue.
  function automatic void rekey_traffic(int beats);
    while (source_queue.size() < beats) begin
      foreach (rekey_others[i])
        add_xts(rekey_others[i], 3, 64'($urandom));
      release_round_robin(rekey_others, 0);
    end
  endfunction

  // Puts flow 80's next record into the source queue behind its first POSITION beats.
  function automatic void rekey_record_in(bit ccm, int position, string name);
    source_item_t item;
    if (ccm)
      add_ccm(80, 0, 2);
    else
      add_xts(80, 2, 64'($urandom));
    item = '0;
    item.valid = 1'b1;
    if (position > source_queue.size())
      position = source_queue.size();
    while (lineup[80].size() != 0) begin
      item.beat = lineup[80].pop_front();
      source_queue.insert(position++, item);
    end
    rekey_names.push_back(name);
  endfunction

  // Place in the expected output of the first beat that flow 80's last input beat produces, -1 once
  // it has left.
  function automatic int rekey_last_place(bit ccm);
    for (int i = model.expected.size() - 1; i >= 0; i--)
      if (model.expected[i].id == 80)
        return ccm ? i - 1 : i;
    return -1;
  endfunction

  // One failure for each record of flow 80 that differs, at its first differing beat.
  function automatic void rekey_compare();
    int differs;
    for (; rekey_cursor < output_log.size(); rekey_cursor++)
      if (output_log[rekey_cursor].id == 80) begin
        rekey_beats++;
        rekey_got.push_back(output_log[rekey_cursor]);
        rekey_want.push_back(expected_log[rekey_cursor]);
        if (!output_log[rekey_cursor].last)
          continue;
        differs = -1;
        foreach (rekey_got[j])
          if (differs < 0 && rekey_got[j] !== rekey_want[j])
            differs = j;
        if (differs >= 0)
          fail($sformatf("flow 80 record %0d (%s): beat %0d of %0d is %s, the keys in force when its last beat was taken give %s",
                         rekey_record, rekey_record < rekey_names.size() ? rekey_names[rekey_record] : "?", differs,
                         rekey_got.size(), beat_text(rekey_got[differs]), beat_text(rekey_want[differs])));
        rekey_record++;
        rekey_got.delete();
        rekey_want.delete();
      end
  endfunction

  task automatic rekey_once(int number, bit ccm, bit next_ccm, bit stalled);
    schedule_t schedule;
    int slots [$];
    int place;
    bit busy;

    // DISABLE
    busy = 1'b1;
    for (int attempt = 0; attempt < 400 && busy; attempt++) begin
      table_write_raw(80, rekey_entry(1'b0, ccm), busy);
      if (busy) begin
        rekey_retries++;
        clear_status();
      end
    end
    if (busy)
      fail($sformatf("re-key %0d: flow 80 stayed in mid-record after its last beat", number));
    model.write_entry(80, rekey_entry(1'b0, ccm));

    // NEW KEYS
    slots.push_back(0);
    if (!ccm)
      slots.push_back(1);
    foreach (slots[k]) begin
      schedule = expand_key(test_key(300 + 2 * number + k), AES256);
      foreach (round_numbers[round]) begin
        write_key_data(schedule[round]);
        commit_key(2, slots[k], round, schedule[round]);
        if (k == 0 && round == 0) begin
          place = rekey_last_place(ccm);
          if (stalled && place >= REORDER_REACH)
            rekey_stalled++;
          if (!stalled && place >= 0)
            rekey_open++;
        end
      end
    end

    // ENABLE
    table_write(80, rekey_entry(1'b1, next_ccm));
  endtask

  task automatic set_clk_period(real period);
    @(negedge clk);
    period_ns = period;
    @(negedge clk);
  endtask

  task automatic rekey_pass(int number, bit stalled);
    bit ccm;
    int ended;
    real period;
    ccm = number % 2 == 1;
    period = stalled ? 1.0 : number % 4 == 3 ? 10.0 : 20.0;
    if (period_ns != period)
      set_clk_period(period);
    ended = records_ended[80];
    rekey_record_in(ccm, 2, $sformatf("%s, before re-key %0d, clk %0.0f ns%s", ccm ? "CCM" : "XTS", number, period,
                                      stalled ? ", output stalled" : ""));
    rekey_traffic(stalled ? 24 : period > 10.0 ? 32 : 56);
    for (int waited = 0; records_ended[80] == ended && waited < 200000; waited++)
      @(posedge clk);
    if (records_ended[80] == ended)
      fail($sformatf("re-key %0d: the record of flow 80 was never taken", number));
    rekey_once(number, ccm, !ccm, stalled);
    rekey_compare();
  endtask

  task automatic test_rekey();
    int slots [$] = '{0, 1, 2, 3};
    int number;
    foreach (slots[slot])
      load_key(4'b0100, slot, test_key(290 + slot), AES256);
    foreach (rekey_others[i])
      configure_flow(rekey_others[i], XTS, AES256, 2, i, 2, 3);
    table_write(80, rekey_entry(1'b1, 1'b0));
    clear_status();
    clear_log();
    own_check_flow = 80;

    // STALLED OUTPUT
    // The output runs one cycle in 160 to 400 from the start rather than from the record's last beat,
    // so that the reorder buffer is already full when the record goes in and its last op waits at the
    // dispatch for a reorder entry while the key is written.
    sink_gap_min = 160;
    sink_gap_max = 400;
    rekey_traffic(700);
    for (int waited = 0; model.expected.size() < REORDER_REACH + 4 && waited < 40000; waited++)
      @(posedge clk);
    for (number = 0; number < STALLED_REKEYS + CLOCKED_REKEYS; number++) begin

      // SLOW CLOCK
      // At 20 ns and 10 ns the ring outruns the core and the lane's queue is full, so that the record's
      // last ops wait for the lane while the key is written.
      if (number == STALLED_REKEYS) begin
        sink_gap_max = 0;
        sink_ready_percent = 100;
        drain("re-keys with the output stalled");
        rekey_compare();
        set_clk_period(20.0);
        rekey_traffic(40);
        wait_cycles(40);
      end
      rekey_pass(number, number < STALLED_REKEYS);
    end
    drain("re-keys on a slow clock");
    rekey_compare();
    own_check_flow = -1;
    set_clk_period(1.0);

    $display("FIGURE rekey_count %0d", number);
    $display("FIGURE rekey_records_checked %0d", rekey_record);
    $display("FIGURE rekey_beats_checked %0d", rekey_beats);
    $display("FIGURE rekey_stalled_commits %0d", rekey_stalled);
    $display("FIGURE rekey_open_commits %0d", rekey_open);
    $display("FIGURE rekey_busy_retries %0d", rekey_retries);
    if (rekey_record != STALLED_REKEYS + CLOCKED_REKEYS)
      fail($sformatf("%0d records of flow 80 checked, %0d sent", rekey_record, STALLED_REKEYS + CLOCKED_REKEYS));
    if (rekey_stalled < STALLED_REKEYS / 2)
      fail($sformatf("round key 0 was committed before the last beat's reorder entry in only %0d of %0d re-keys with the output stalled, so the case was not reached",
                     rekey_stalled, STALLED_REKEYS));
    if (rekey_open < CLOCKED_REKEYS / 2)
      fail($sformatf("round key 0 was committed before the record's last output beat in only %0d of %0d re-keys on the slow clock, so the case was not reached",
                     rekey_open, CLOCKED_REKEYS));
  endtask

  // TEST: READPAIR
  // The second TABLE_READ goes out GAP ring cycles after the first has come back accepted, and STATUS
  // and READ_DATA are read in turn behind it.
  int pair_gaps [$] = '{0, 1, 2, 3, 4, 5, 7, 10};

  task automatic test_readpair();
    int flows [2] = '{1, 2};
    logic [31:0] entries [2];
    logic [31:0] value;
    logic [31:0] status;
    int spacings [16];
    int read_pairs = 12;
    int checked = 0;
    int caught_late = 0;
    int first;
    int second;
    int gap;
    int spacing;
    bit valid_seen;

    configure_flow(1, XTS, AES256, 1, 3, 2, 5);
    configure_flow(2, CCM, AES128, 3, 9, 4, 0);
    foreach (flows[i])
      entries[i] = {15'h0, entry_readback(model.entries[flows[i]])};

    for (int pair = 0; pair < 320; pair++) begin
      first = pair % 2;
      second = 1 - first;
      gap = pair_gaps[(pair / 2) % pair_gaps.size()];
      chain_add(1'b1, ADDRESS_TABLE_READ, 32'(flows[first]));
      chain_add(1'b1, ADDRESS_TABLE_READ, 32'(flows[second]), 0, gap);
      chain_add(1'b0, ADDRESS_STATUS, $urandom, 1, 0);
      chain_add(1'b0, ADDRESS_READ_DATA, $urandom);
      for (int k = 1; k < read_pairs; k++) begin
        chain_add(1'b0, ADDRESS_STATUS, $urandom);
        chain_add(1'b0, ADDRESS_READ_DATA, $urandom);
      end
      send_chain();
      if (chain_accepted[0] < 0 || chain_accepted[1] < 0) begin
        fail($sformatf("pair %0d: a TABLE_READ was refused", pair));
        continue;
      end
      spacing = int'(chain_sent[1] - chain_sent[0]) - 2;
      if (spacing >= 0 && spacing < 16)
        spacings[spacing]++;

      // READ_DATA behind a STATUS word with read_valid set
      valid_seen = 1'b0;
      status = '0;
      for (int i = 2; i < chain_results.size(); i++) begin
        value = chain_results[i].data;
        if (i % 2 == 0) begin
          status = value;
          valid_seen |= value[STATUS_READ_VALID] === 1'b1;
        end else if (valid_seen) begin
          checked++;
          if (value !== entries[second])
            fail($sformatf("pair %0d, second TABLE_READ %0d ring cycles after the first: READ_DATA %h with read_valid set, flow %0d's entry is %h (flow %0d's %h)",
                           pair, spacing, value, flows[second], entries[second], flows[first], entries[first]));
        end
      end

      // Requests that end after the reads are followed up one read at a time.
      for (int poll = 0; poll < 100 && (status[STATUS_PENDING] !== 1'b0 || status[STATUS_READ_VALID] !== 1'b1); poll++)
        read_status(status);
      if (status[STATUS_READ_VALID] !== 1'b1) begin
        fail($sformatf("pair %0d: read_valid never set after the second TABLE_READ", pair));
      end else if (!valid_seen) begin
        caught_late++;
        ring_read(ADDRESS_READ_DATA, value);
        checked++;
        if (value !== entries[second])
          fail($sformatf("pair %0d, second TABLE_READ %0d ring cycles after the first: READ_DATA %h with read_valid set, flow %0d's entry is %h (flow %0d's %h)",
                         pair, spacing, value, flows[second], entries[second], flows[first], entries[first]));
      end
    end

    for (int s = 0; s < 16; s++)
      if (spacings[s] != 0)
        $display("second TABLE_READ %0d ring cycles after the first: %0d pairs", s, spacings[s]);
    $display("FIGURE readpair_pairs 320");
    $display("FIGURE readpair_spacing0 %0d", spacings[0]);
    $display("FIGURE readpair_spacing1 %0d", spacings[1]);
    $display("FIGURE readpair_read_data_checked %0d", checked);
    if (spacings[0] == 0 || spacings[1] == 0)
      fail("no pair had its second TABLE_READ 0 or 1 ring cycles after the first, so the case was not reached");
  endtask

  // TEST: PENDING
  // Waits for the ring edge whose place between two clk edges is at FRACTION of the period.
  task automatic align_ring_phase(real fraction);
    real place;
    for (int edge_count = 0; edge_count < 400; edge_count++) begin
      @(posedge ring_clk);
      place = (now_ns() - 0.5 * period_ns) / period_ns;
      place = place - $floor(place);
      if (place >= fraction && place < fraction + 0.004)
        return;
    end
  endtask

  task automatic test_pending();
    int kinds [$] = '{0, 1, 2};
    string kind_names [3] = '{"refused FLOW write", "TABLE_READ", "KEY_COMMIT"};
    int read_flows [2] = '{9, 12};
    schedule_t schedule;
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] earlier;
    int status_reads = 20;
    int first_low;
    int rises;
    int bursts = 0;
    int high_first = 0;
    int polled = 0;
    int flow;
    string what;
    int slots [$] = '{0, 1};

    foreach (slots[slot])
      load_key(4'b1000, slot, test_key(120 + slot), AES256);
    configure_flow(9, XTS, AES256, 3, 4, 0, 1);
    table_write(12, flow_entry(1'b0, CCM, AES128, 1, 8, 3, 0));
    schedule = expand_key(test_key(122), AES256);

    // FLOW 9 IN MID-RECORD
    add_xts(9, 4, 64'd9);
    queue_beat(lineup[9].pop_front(), 0);
    queue_beat(lineup[9].pop_front(), 0);
    wait_source_empty();
    wait_cycles(50);

    for (int pass = 0; pass < 24; pass++)
      foreach (kinds[k]) begin
        what = $sformatf("pass %0d, %s", pass, kind_names[kinds[k]]);
        flow = read_flows[pass % 2];
        if (kinds[k] == 2)
          write_key_data(schedule[pass % 15]);
        else
          clear_status();
        read_status(earlier);
        align_ring_phase(real'(3 * pass + k) / 72.0);
        case (kinds[k])
          0: chain_add(1'b1, ADDRESS_FLOW + 16'd9, 32'(flow_entry(1'b1, XTS, AES128, 3, 5, 2, 2)));
          1: chain_add(1'b1, ADDRESS_TABLE_READ, 32'(flow));
          default: begin
            chain_add(1'b1, ADDRESS_KEY_COMMIT, {23'h0, 4'(pass % 15), 3'd6, 2'd1});
            model.write_round_key(1, 6, pass % 15, schedule[pass % 15]);
          end
        endcase
        chain_add(1'b0, ADDRESS_STATUS, $urandom, 0, 0);
        for (int r = 1; r < status_reads; r++)
          chain_add(1'b0, ADDRESS_STATUS, $urandom);
        if (kinds[k] == 1)
          chain_add(1'b0, ADDRESS_READ_DATA, $urandom);
        send_chain();
        bursts++;
        if (chain_accepted[0] < 0) begin
          fail($sformatf("%s: the request was refused", what));
          continue;
        end

        // FIRST WORD WITH PENDING LOW
        first_low = -1;
        rises = 0;
        for (int r = 1; r <= status_reads; r++) begin
          value = chain_results[r].data;
          if (value[STATUS_PENDING] === 1'b0 && first_low < 0)
            first_low = r;
          else if (value[STATUS_PENDING] !== 1'b0 && first_low >= 0)
            rises++;
        end
        if (first_low == 1)
          fail($sformatf("%s: the first STATUS read already shows pending low, so the case was not reached", what));
        else
          high_first++;
        if (rises != 0)
          fail($sformatf("%s: STATUS.pending rose again after it had read low, with no new request", what));
        if (first_low > 0) begin
          status = chain_results[first_low].data;
        end else begin
          polled++;
          for (int poll = 0; poll < 200; poll++) begin
            read_status(status);
            if (status[STATUS_PENDING] === 1'b0)
              break;
          end
        end

        case (kinds[k])
          0: if (status[STATUS_FLOW_BUSY] !== 1'b1)
            fail($sformatf("%s: first STATUS word with pending low is %h, without flow_busy for the write to flow 9 in mid-record",
                           what, status));
          1: begin
            if (status[STATUS_READ_VALID] !== 1'b1)
              fail($sformatf("%s: first STATUS word with pending low is %h, without read_valid for the read of flow %0d",
                             what, status, flow));
            value = chain_results[status_reads + 1].data;
            if (value !== {15'h0, entry_readback(model.entries[flow])})
              fail($sformatf("%s: READ_DATA %h after the reads, flow %0d's entry is %h", what, value, flow,
                             {15'h0, entry_readback(model.entries[flow])}));
          end
          default: if ((status & 32'h12) !== (earlier & 32'h12))
            fail($sformatf("%s: first STATUS word with pending low is %h, %h before the commit", what, status, earlier));
        endcase
      end

    release_flow(9);
    drain("pending");
    $display("FIGURE pending_bursts %0d", bursts);
    $display("FIGURE pending_high_first %0d", high_first);
    $display("FIGURE pending_polled_after %0d", polled);
  endtask

  // WATCHDOG
  // Limits in microseconds of simulated time at a 1 ns clock. They are not scaled below 1 ns, because the ring
  // part of a run keeps its own clock.
  function automatic real watchdog_us(string name);
    case (name)
      "ccm": return 250.0;
      "scan": return 600.0;
      "mixed": return 200.0;
      "workload", "quarter", "resets": return 80.0;
      "tablehold", "readpair", "pending": return 300.0;
      "rekey": return 1500.0;
      "keys": return 1900.0;
      "ring": return 1000.0;
      "ratetable": return 350.0;
      default: return 40.0;
    endcase
  endfunction

  // MAIN
  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "vectors";
    fork
      begin
        #(watchdog_us(test_name) * (period_ns > 1.0 ? period_ns : 1.0) * 1.0us);
        $display("BENCH FAIL watchdog: %s did not end in time", test_name);
        $finish;
      end
    join_none
    // From power-up both resets are held for the 40 ns that the interface asks for then.
    #40.3ns;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring_ready();
    wait_core_ready();
    check_status_after_reset("after power-up", 32'h0000_0021);

    case (test_name)
      "workload": test_throughput(1'b0);
      "quarter": test_throughput(1'b1);
      "idle": test_idle();
      "vectors": test_vectors();
      "ccm": test_ccm();
      "mixed": test_mixed();
      // Sign-off takes at most twelve runs, so the runs of the port repairs go with keys and ring.
      "keys": begin
        test_keys();
        test_keyslots();
        test_rekey();
      end
      "keysize": test_keysize();
      "rates": test_rates();
      "ratetable": test_ratetable();
      "ring": begin
        test_ring();
        test_tablehold();
        test_readpair();
        test_pending();
      end
      "resets": test_resets();
      "scan": test_scan();
      "tablehold": test_tablehold();
      "keyslots": test_keyslots();
      "rekey": test_rekey();
      "readpair": test_readpair();
      "pending": test_pending();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    // END OF RUN
    wait_source_empty();
    wait_cycles(100);
    if (model.expected.size() != 0)
      fail($sformatf("%0d expected output beats never came", model.expected.size()));
    foreach (lineup[flow])
      if (lineup[flow].size() != 0)
        fail($sformatf("flow %0d has beats that were never sent", flow));
    errors += input_failures + output_failures;
    $display("%s: %0d beats in, %0d beats out, %0d ring packets, %0d refused writes, %0.1f ns", test_name,
             input_beats, output_beats, ring_packets, ring_refusals, now_ns());
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
