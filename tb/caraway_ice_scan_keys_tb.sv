// Key check of the top netlist with its lanes: what a test session shows must not depend on the keys or data before it.
module caraway_ice_scan_keys_tb;
  import ice_ref_pkg::*;

  localparam logic [3:0] NODE = 4'h1;
  localparam logic [15:0] ADDRESS_FLOW = 16'h0000;
  localparam logic [15:0] ADDRESS_KEY_DATA = 16'h0100;
  localparam logic [15:0] ADDRESS_KEY_COMMIT = 16'h0104;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0106;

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

  `include "netlist.svh"

  function automatic logic [173:0] output_bits();
    return {s_axis_tready, m_axis_tvalid, m_axis_tdata, m_axis_tid, m_axis_tlast, m_axis_tuser, ring_out_valid,
            ring_out_data};
  endfunction

  `include "ice_scan_keys.svh"

  // CLOCKS
  // In functional use clk runs at 1 ns and ring_clk at 5 ns. In the session both take the 100 MHz
  // scan clock, and ring_clk can be held low.
  bit scan_clocks = 1'b0;
  bit ring_stopped = 1'b0;

  initial forever begin
    if (!scan_clocks) begin
      for (int step = 0; step < 10; step++) begin
        #0.5ns;
        clk = ~clk;
        if (step == 4 || step == 9)
          ring_clk = ~ring_clk;
      end
    end else begin
      #5ns;
      clk = 1'b1;
      ring_clk = !ring_stopped;
      #5ns;
      clk = 1'b0;
      ring_clk = 1'b0;
    end
  end

  // WATCHDOG
  initial begin
    #4ms;
    $display("SCAN KEYS FAIL the run did not end within 4 ms");
    $finish;
  end

  // RING MASTER
  // A write goes out as a command and a data word, and the node returns both, with the accept bit
  // set in the command where it took the write. A refused write is sent again.
  logic [31:0] returned [$];

  always @(posedge ring_clk)
    if (ring_out_valid === 1'b1)
      returned.push_back(ring_out_data);

  task automatic ring_packet(logic [31:0] command, logic [31:0] data, output logic [31:0] reply);
    returned.delete();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = command;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    for (int wait_cycles = 0; returned.size() < 2; wait_cycles++) begin
      if (wait_cycles == 200) begin
        $display("SCAN KEYS FAIL ring packet %h %h never came back", command, data);
        $finish;
      end
      @(negedge ring_clk);
    end
    reply = returned[0];
  endtask

  task automatic ring_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] reply;
    for (int attempt = 0; attempt < 200; attempt++) begin
      ring_packet({NODE, 1'b0, 1'b1, 10'h000, address}, data, reply);
      if (reply[27] === 1'b1)
        return;
    end
    $display("SCAN KEYS FAIL write to %h refused 200 times", address);
    $finish;
  endtask

  task automatic load_key(int slot, bit aes256, logic [255:0] key);
    schedule_t schedule;
    schedule = expand_key(key, aes256);
    for (int number = 0; number <= (aes256 ? 14 : 10); number++) begin
      for (int j = 0; j < 4; j++)
        ring_write(ADDRESS_KEY_DATA + 16'(j), schedule[number][127 - 32 * j -: 32]);
      for (int lane = 0; lane < 4; lane++)
        ring_write(ADDRESS_KEY_COMMIT, {23'h0, 4'(number), 3'(slot), 2'(lane)});
    end
  endtask

  // STREAM SOURCE
  int beats_out = 0;

  always @(posedge clk)
    if (rst_n && m_axis_tvalid === 1'b1 && m_axis_tready)
      beats_out++;

  task automatic send_beats(beat_t beats [$]);
    foreach (beats[i]) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beats[i].data;
      s_axis_tid = beats[i].id;
      s_axis_tlast = beats[i].last;
      do
        @(posedge clk);
      while (s_axis_tready !== 1'b1);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  function automatic block_t random_block();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // XTS-AES-256 on every lane from key slots 0 and 1, CCM-AES-128 on every lane from slot 2, then
  // an error record and a STATUS read, which leave the same output words in every run.
  task automatic traffic();
    beat_t beats [$];
    block_t plain [$];
    logic [7:0] aad [$];
    load_key(0, 1'b1, {random_block(), random_block()});
    load_key(1, 1'b1, {random_block(), random_block()});
    load_key(2, 1'b0, {random_block(), random_block()});
    for (int lane = 0; lane < 4; lane++) begin
      ring_write(ADDRESS_FLOW + 16'(10 + lane), 32'(flow_entry(1'b1, 1'b0, 1'b1, lane, 3, 0, 1)));
      ring_write(ADDRESS_FLOW + 16'(20 + lane), 32'(flow_entry(1'b1, 1'b1, 1'b0, lane, 4, 2, 0)));
    end
    repeat (100)
      @(posedge ring_clk);
    watch_reads = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      plain.delete();
      for (int j = 0; j < 4; j++)
        plain.push_back(random_block());
      xts_record(8'(10 + lane), 64'($urandom), plain, beats);
      aad.delete();
      for (int j = 0; j < 14; j++)
        aad.push_back(8'($urandom));
      ccm_record(8'(20 + lane), {$urandom, $urandom, $urandom}, aad, plain, beats);
    end
    send_beats(beats);
    repeat (2000)
      @(posedge clk);
    watch_reads = 1'b0;
    beats.delete();
    beats.push_back(stream_beat(8'd99, 128'h0, 1'b1));
    send_beats(beats);
    repeat (200)
      @(posedge clk);
    ring_write(ADDRESS_STATUS, 32'h0);
    repeat (20)
      @(posedge ring_clk);
  endtask

  // MAIN
  int traffic_beats_out = 0;

  initial begin
    int key_set;
    if (!$value$plusargs("keys=%d", key_set)) begin
      $display("SCAN KEYS FAIL no +keys given");
      $finish;
    end
    void'($urandom(key_set));
    open_stream();
    #20.3ns;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (100)
      @(posedge clk);
    traffic();
    if (beats_out != 37) begin
      $display("SCAN KEYS FAIL %0d output beats from the traffic, 37 expected", beats_out);
      $finish;
    end
    exchange_snapshot();
    traffic_beats_out = beats_out;

    // SESSION ON THE SCAN CLOCK
    // With +ring_stop, ring_clk stays low through the first 2,054 cycles and 500 more, in which
    // scan_en and scan_in keep toggling, then runs for a whole entry.
    @(negedge ring_clk);
    @(negedge clk);
    scan_clocks = 1'b1;
    ring_stopped = $test$plusargs("ring_stop");
    @(negedge clk);
    @(negedge clk);
    // The top opens three cycles after the lanes, once each guard has seen the other's flushed flag.
    recording = 1'b1;
    scan_mode = 1'b1;
    entry(ENTRY_CYCLES + 3);
    if (ring_stopped) begin
      entry(500);
      ring_stopped = 1'b0;
      entry(ENTRY_CYCLES + 3);
    end
    shift_out();
    captures();
    recording = 1'b0;
    $fclose(stream);
    $display("%0d cycles recorded, %0d output beats before the session", recorded, traffic_beats_out);
    if (load_errors != 0)
      $display("SCAN KEYS FAIL %0d flops did not take the captured state", load_errors);
    else
      $display("SCAN KEYS DONE");
    $finish;
  end

endmodule
