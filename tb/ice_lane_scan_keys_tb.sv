// Key check of the lane netlist: what a test session shows must not depend on the keys or data before it.
module ice_lane_scan_keys_tb;
  import ice_pkg::*;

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

  `include "netlist.svh"

  function automatic logic [139:0] output_bits();
    return {busy, req_ready, rsp_valid, rsp_rob, rsp_data};
  endfunction

  `include "ice_scan_keys.svh"

  // CLOCK
  // 1 ns in functional use, the 100 MHz scan clock in the session.
  real half_ns = 0.5;

  initial forever begin
    #(half_ns * 1ns);
    clk = ~clk;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("SCAN KEYS FAIL the run did not end within 2 ms");
    $finish;
  end

  // TRAFFIC
  int key_set = 1;
  int responses = 0;
  int requests = 0;

  always @(posedge clk)
    if (rst_n && rsp_valid === 1'b1 && rsp_ready)
      responses++;

  function automatic logic [127:0] random_block();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic send(logic [3:0] op, int flow, int key, bit aes256, logic [127:0] data);
    @(negedge clk);
    req_valid = 1'b1;
    req_op = op;
    req_flow = 6'(flow);
    req_key = 3'(key);
    req_aes256 = aes256;
    req_rob = 9'(requests++);
    req_data = data;
    do
      @(posedge clk);
    while (req_ready !== 1'b1);
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic load_key(int slot, bit aes256, logic [255:0] key);
    ice_ref_pkg::schedule_t schedule;
    schedule = ice_ref_pkg::expand_key(key, aes256);
    for (int number = 0; number <= (aes256 ? 14 : 10); number++)
      send(OP_KEY, number, slot, aes256, schedule[number]);
  endtask

  task automatic wait_idle();
    do
      @(posedge clk);
    while (busy !== 1'b0);
    repeat (20)
      @(posedge clk);
  endtask

  // Slot 7 holds the same key in every run, and its last block is the last response before the
  // session, so the output registers start the session alike.
  task automatic traffic();
    logic [127:0] nonce;
    for (int slot = 0; slot < 4; slot++)
      load_key(slot, slot % 2 == 0, {random_block(), random_block()});
    load_key(7, 1'b1, {8{32'h5a5a_0707}});
    watch_reads = 1'b1;
    for (int slot = 0; slot < 4; slot++)
      send(OP_XTS_TWEAK, 10 + slot, slot, slot % 2 == 0, random_block());
    for (int n = 0; n < 16; n++)
      send(OP_XTS_DATA, 10 + n % 4, n % 4, n % 4 % 2 == 0, random_block());
    nonce = random_block();
    send(OP_CCM_A0, 20, 2, 1'b1, {8'h02, nonce[119:24], 24'h0});
    send(OP_CCM_B0, 20, 2, 1'b1, random_block());
    send(OP_CCM_AAD, 20, 2, 1'b1, random_block());
    send(OP_CCM_DATA, 20, 2, 1'b1, random_block());
    send(OP_CCM_DATA_FINAL, 20, 2, 1'b1, random_block());
    wait_idle();
    watch_reads = 1'b0;
    send(OP_XTS_TWEAK, 30, 7, 1'b1, 128'h0);
    send(OP_XTS_DATA, 30, 7, 1'b1, 128'h0);
    wait_idle();
  endtask

  // MAIN
  int traffic_responses = 0;

  initial begin
    if (!$value$plusargs("keys=%d", key_set)) begin
      $display("SCAN KEYS FAIL no +keys given");
      $finish;
    end
    void'($urandom(key_set));
    open_stream();
    #20ns;
    @(negedge clk);
    rst_n = 1'b1;
    clk_en = 1'b1;
    repeat (10)
      @(posedge clk);
    traffic();
    if (responses != 20) begin
      $display("SCAN KEYS FAIL %0d responses to the traffic, 20 expected", responses);
      $finish;
    end
    exchange_snapshot();
    traffic_responses = responses;

    // SESSION ON THE SCAN CLOCK
    @(negedge clk);
    half_ns = 5.0;
    @(negedge clk);
    @(negedge clk);
    recording = 1'b1;
    scan_mode = 1'b1;
    entry(ENTRY_CYCLES);
    shift_out();
    captures();
    recording = 1'b0;
    $fclose(stream);
    $display("%0d cycles recorded, %0d responses before the session", recorded, traffic_responses);
    if (load_errors != 0)
      $display("SCAN KEYS FAIL %0d flops did not take the captured state", load_errors);
    else
      $display("SCAN KEYS DONE");
    $finish;
  end

endmodule
