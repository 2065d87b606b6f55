`timescale 1ns / 1ps

module ice_lane_tb;

  import ice_pkg::*;

  // CLOCK AND DEVICE
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clk_en = 1'b0;
  logic busy;
  logic req_valid = 1'b0;
  logic req_ready;
  lane_req_t req = '0;
  logic rsp_valid;
  logic rsp_ready = 1'b1;
  logic [8:0] rsp_rob;
  logic [127:0] rsp_data;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  bit session = 1'b0;                        // from the rise of scan_mode to the end of the exit reset
  bit outputs_ignored = 1'b0;                // from the rise of scan_mode to the chip's reset in the session

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns * 0.5ns);
      clk = !clk;
    end
  end

  ice_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_en(clk_en),
    .busy(busy),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_op(req.op),
    .req_flow(req.flow),
    .req_key(req.key),
    .req_aes256(req.aes256),
    .req_rob(req.rob),
    .req_data(req.data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_rob(rsp_rob),
    .rsp_data(rsp_data),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name = "all";
  int errors = 0;
  int checks = 0;
  longint cycle = 0;

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    if (errors >= 25) begin
      $display("BENCH FAIL too many errors");
      $fatal(1, "lane testbench failed");
    end
  endtask

  // REFERENCE MODEL, UPDATED IN REQUEST ORDER
  ice_ref_pkg::schedule_t model_keys [8];
  ice_ref_pkg::schedule_t loaded_keys [8];
  logic [127:0] model_mac [64];
  logic [127:0] model_counter [64];
  logic [127:0] model_tweak [64];            // XTS tweak or CCM S0
  logic [127:0] expected [int];              // data by reorder index; the lane has no tag output
  logic [127:0] unexpected [int];            // data that a response must not carry
  int responses = 0;

  // In a test session every SRAM reads as 0, and after one the SRAMs hold none of their
  // old words, so responses computed from those words must not come back.
  bit sram_blocked = 1'b0;
  bit expect_changed = 1'b0;

  // The reference cipher and key schedule sit in a class, so that the simulator keeps one
  // copy of each instead of copying them into every caller.
  class reference;
    static function logic [127:0] encrypt(ice_ref_pkg::schedule_t schedule, logic aes256, logic [127:0] block);
      return ice_ref_pkg::encrypt(schedule, aes256, block);
    endfunction

    static function ice_ref_pkg::schedule_t schedule(logic [255:0] key, logic aes256);
      return ice_ref_pkg::expand_key(key, aes256);
    endfunction
  endclass

  function automatic logic [127:0] model_encrypt(lane_req_t request, logic [127:0] block);
    return reference::encrypt(model_keys[request.key], request.aes256, block);
  endfunction

  function automatic logic [127:0] next_counter(logic [127:0] counter);
    return {counter[127:24], counter[23:0] + 24'd1};
  endfunction

  function automatic logic [127:0] blocked_encrypt(lane_req_t request, logic [127:0] block);
    ice_ref_pkg::schedule_t schedule = '0;
    schedule[0] = model_keys[request.key][0];
    return reference::encrypt(schedule, request.aes256, block);
  endfunction

  task automatic expect_response(int rob, logic tag, logic [127:0] data);
    if (expected.exists(rob) || unexpected.exists(rob)) fail($sformatf("reorder index %0d used twice", rob));
    if (expect_changed) unexpected[rob] = data;
    else expected[rob] = data;
  endtask

  task automatic model_request(lane_req_t request);
    int slot = request.flow;
    if (sram_blocked) begin
      // Round key 0 is in flops, and the context reads as a zero tweak.
      if (request.op == OP_KEY && request.flow[3:0] == 4'd0) model_keys[request.key][0] = request.data;
      if (request.op == OP_XTS_DATA) expect_response(request.rob, 1'b0, blocked_encrypt(request, request.data));
      return;
    end
    case (request.op)
      OP_KEY: model_keys[request.key][request.flow[3:0]] = request.data;
      OP_XTS_TWEAK: model_tweak[slot] = model_encrypt(request, request.data);
      OP_XTS_DATA: begin
        expect_response(request.rob, 1'b0, model_encrypt(request, request.data ^ model_tweak[slot]) ^ model_tweak[slot]);
        model_tweak[slot] = ice_ref_pkg::gf_double(model_tweak[slot]);
      end
      OP_CCM_A0: begin
        model_tweak[slot] = model_encrypt(request, request.data);
        model_counter[slot] = next_counter(request.data);
      end
      OP_CCM_B0: model_mac[slot] = model_encrypt(request, request.data);
      OP_CCM_AAD: model_mac[slot] = model_encrypt(request, model_mac[slot] ^ request.data);
      OP_CCM_B0_FINAL: expect_response(request.rob, 1'b1, model_encrypt(request, request.data) ^ model_tweak[slot]);
      OP_CCM_AAD_FINAL: expect_response(request.rob, 1'b1, model_encrypt(request, model_mac[slot] ^ request.data) ^ model_tweak[slot]);
      OP_CCM_DATA, OP_CCM_DATA_FINAL: begin
        expect_response(request.rob, 1'b0, request.data ^ model_encrypt(request, model_counter[slot]));
        model_counter[slot] = next_counter(model_counter[slot]);
        model_mac[slot] = model_encrypt(request, model_mac[slot] ^ request.data);
        if (request.op == OP_CCM_DATA_FINAL) begin
          expect_response(9'(request.rob + 1), 1'b1, model_mac[slot] ^ model_tweak[slot]);
        end
      end
      default: ;
    endcase
  endtask

  // Reset clears round key 0 of every slot and drops the responses in flight. The context
  // SRAMs and round keys 1 to 14 keep their contents.
  task automatic model_reset();
    for (int k = 0; k < 8; k++) model_keys[k][0] = '0;
    expected.delete();
    unexpected.delete();
  endtask

  // REQUEST DRIVER
  // The wake is raised one cycle before the first request and held while the lane is busy.
  // A request may ask for idle cycles before it is offered.
  typedef struct {
    lane_req_t request;
    int gap;
  } send_item_t;

  send_item_t send_queue [$];
  bit driver_enable = 1'b1;
  int send_limit = 16;
  int idle_waited = 0;

  always @(negedge clk) begin
    if (driver_enable) begin
      clk_en <= send_queue.size() != 0 || busy;
      if (send_queue.size() != 0 && clk_en && idle_waited >= send_queue[0].gap) begin
        req_valid <= 1'b1;
        req <= send_queue[0].request;
      end else begin
        req_valid <= 1'b0;
        if (send_queue.size() != 0 && clk_en) idle_waited++;
      end
    end
  end

  int next_rob = 0;

  task automatic send(logic [3:0] op, int flow, int key, logic aes256, logic [127:0] data, int gap = 0);
    send_item_t item;
    item.request.op = op;
    item.request.flow = 6'(flow);
    item.request.key = 3'(key);
    item.request.aes256 = aes256;
    item.request.rob = 9'(next_rob);
    item.request.data = data;
    item.gap = gap;
    if (op == OP_XTS_DATA || op == OP_CCM_DATA || op == OP_CCM_B0_FINAL || op == OP_CCM_AAD_FINAL) next_rob = (next_rob + 1) % 512;
    if (op == OP_CCM_DATA_FINAL) next_rob = (next_rob + 2) % 512;
    while (send_queue.size() >= send_limit) @(posedge clk);
    send_queue.push_back(item);
  endtask

  task automatic load_key(int slot, logic aes256, logic [255:0] key);
    loaded_keys[slot] = reference::schedule(key, aes256);
    for (int r = 0; r <= (aes256 ? 14 : 10); r++) send(OP_KEY, r, slot, aes256, loaded_keys[slot][r]);
  endtask

  // EDGE MONITOR
  // Requests, responses and the busy rules are handled in one block, so each rule sees the
  // state of the cycle before without a race.
  //  - busy is registered: in any cycle after one in which the lane held a request or an
  //    owed response it must be high, and a request taken at an edge sets it at once.
  //  - a window armed by a test requires busy high up to a given edge after the take.
  int since_reset = 0;
  bit held_before = 1'b0;
  bit watch_lone = 1'b0;
  int lone_high = 0;                         // edges after the take with busy high
  longint taken_cycle = -1;
  longint first_response_cycle = -1;
  longint busy_high_until = -1;
  longint busy_last_cycle = -1;

  always @(posedge clk) begin
    since_reset = rst_n ? since_reset + 1 : 0;

    if (since_reset > 3 && !session) begin
      if ($isunknown({busy, req_ready, rsp_valid})) fail("lane control output unknown out of reset");
      if (held_before && !busy) fail("busy low in the cycle after the lane held a request or a response");
      if (cycle <= busy_high_until && !busy) fail($sformatf("busy low %0d edges after the take, %0d expected high", cycle - taken_cycle, busy_high_until - taken_cycle));
    end
    held_before = rst_n && !session && (expected.size() != 0 || unexpected.size() != 0 || (req_valid && req_ready));

    if (req_valid && req_ready) begin
      model_request(req);
      taken_cycle = cycle;
      first_response_cycle = -1;
      if (watch_lone) busy_high_until = cycle + lone_high;
      if (send_queue.size() != 0) void'(send_queue.pop_front());
      idle_waited = 0;
    end

    if (rsp_valid && first_response_cycle < 0) first_response_cycle = cycle;
    if (busy) busy_last_cycle = cycle;
    // During entry the flushed flops drive the outputs, which the interface tells the chip to
    // ignore until it has reset the block; only the netlists show it.
    if (rsp_valid && rsp_ready && since_reset > 1 && !outputs_ignored) begin
      checks++;
      responses++;
      if (unexpected.exists(int'(rsp_rob))) begin
        if (unexpected[int'(rsp_rob)] === rsp_data) fail($sformatf("response %0d is %h, as from the words before the test session", rsp_rob, rsp_data));
        unexpected.delete(int'(rsp_rob));
      end else if (!expected.exists(int'(rsp_rob))) begin
        fail($sformatf("unexpected response at %0d", rsp_rob));
      end else begin
        if (expected[int'(rsp_rob)] !== rsp_data) begin
          fail($sformatf("response %0d: got %h, expected %h", rsp_rob, rsp_data, expected[int'(rsp_rob)]));
        end
        expected.delete(int'(rsp_rob));
      end
    end

    cycle <= cycle + 1;
  end

  // RESPONSE READY PATTERNS
  bit random_ready = 1'b0;
  bit sparse_stall = 1'b0;

  always @(negedge clk) begin
    if (random_ready) rsp_ready <= $urandom_range(0, 2) != 0;
    else if (sparse_stall) rsp_ready <= cycle % 50 != 0;
  end

  // Waits until every request is taken, every response has come and busy has fallen.
  task automatic drain(int limit = 4000);
    int start = int'(cycle);
    while (send_queue.size() != 0 || expected.size() != 0 || unexpected.size() != 0 || busy) begin
      @(posedge clk);
      if (int'(cycle) - start > limit) begin
        fail($sformatf("lane did not drain: %0d requests, %0d responses outstanding, busy %0b", send_queue.size(), expected.size() + unexpected.size(), busy));
        expected.delete();
        unexpected.delete();
        send_queue.delete();
        break;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  // STRUCTURAL PROBES
  // Only the RTL run has these: the gate, the SRAM enables and the loop are inside the lane.
  int most_keys_in_loop = 0;
  logic watch_chain = 1'b0;
  int chain_slot = 0;
  longint last_chain_entry = -1;
  int longest_chain = 0;
  int chain_steps = 0;
  logic watch_third_entry = 1'b0;
  int third_entry_writes = 0;

`ifdef LANE_PROBES
  always @(posedge clk) begin
    if (rst_n) begin
      if (busy && !dut.gate_enable) fail("clock gate closed while busy");
      if (!busy && !dut.sram_guard.scrub_enable && (dut.u_key_store.u_sram.u_macro.ce_in || dut.u_context.u_ctx0.u_sram.u_macro.ce_in
                    || dut.u_context.u_ctx1.u_sram.u_macro.ce_in)) fail("SRAM enabled while idle");
    end
  end

  always @(posedge clk) begin
    logic [7:0] keys_seen;
    int count;
    keys_seen = '0;
    count = 0;
    for (int stage = 0; stage < 4; stage++) begin
      if (dut.u_loop.valid_q[stage]) keys_seen[dut.u_loop.status_q[stage].key] = 1'b1;
    end
    for (int k = 0; k < 8; k++) count += int'(keys_seen[k]);
    if (count > most_keys_in_loop) most_keys_in_loop = count;
  end

  // Entries of MAC chain blocks of one slot into the first entry stage.
  always @(posedge clk) begin
    if (watch_chain && dut.u_entry.first_valid && dut.u_entry.first_block.loop
        && int'(dut.u_entry.first_block.slot) == chain_slot
        && (dut.u_entry.first_block.exit_write0 || dut.u_entry.first_block.input_select == ice_lane_pkg::INPUT_DATA_MAC)) begin
      if (last_chain_entry >= 0 && dut.u_entry.first_block.input_select == ice_lane_pkg::INPUT_DATA_MAC) begin
        chain_steps++;
        if (int'(cycle - last_chain_entry) > longest_chain) longest_chain = int'(cycle - last_chain_entry);
      end
      last_chain_entry = cycle;
    end
  end

  always @(posedge clk) begin
    if (watch_third_entry && (dut.u_context.u_ctx0.entry_target[2] || dut.u_context.u_ctx0.exit_target[2])) third_entry_writes++;
  end
`endif

  // RESULTS
  task automatic record(string name, string value);
    $display("RESULT %s: %s", name, value);
  endtask

  function automatic string verdict(int earlier_errors);
    return errors == earlier_errors ? "pass" : "FAIL";
  endfunction

  // KEYS
  localparam logic [255:0] FIPS_KEY_128 = {128'h000102030405060708090a0b0c0d0e0f, 128'h0};
  localparam logic [255:0] FIPS_KEY_256 = 256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f;
  localparam logic [127:0] FIPS_PLAINTEXT = 128'h00112233445566778899aabbccddeeff;
  localparam logic [127:0] FIPS_CIPHER_128 = 128'h69c4e0d86a7b0430d8cdb78070b4c55a;
  localparam logic [127:0] FIPS_CIPHER_256 = 128'h8ea2b7ca516745bfeafc49904b496089;

  logic key_aes256 [8];

  function automatic logic [127:0] random_block();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Slot 0 holds the AES-128 and slot 1 the AES-256 key of FIPS 197, Appendix C. Even
  // slots from 2 up hold random AES-256 keys and odd ones random AES-128 keys.
  task automatic load_keys();
    load_key(0, 1'b0, FIPS_KEY_128);
    load_key(1, 1'b1, FIPS_KEY_256);
    key_aes256[0] = 1'b0;
    key_aes256[1] = 1'b1;
    for (int k = 2; k < 8; k++) begin
      key_aes256[k] = k % 2 == 0;
      load_key(k, key_aes256[k], {random_block(), random_block()});
    end
    drain();
  endtask

  // FULL LOAD
  // The lane's share of the top's workload: four XTS-AES-256 flows on slots 0 to 3, each a
  // run of ten 512-byte data units, interleaved op by op and offered in every cycle. Each
  // unit starts with its tweak under key 4, and its 32 blocks use key 2. The window for the
  // rate leaves out the first and last eighth of the responses.
  task automatic test_workload();
    int earlier_errors = errors;
    int units = 10;
    int blocks = units * 32 * 4;
    int start_count;
    longint times [$];
    longint start_cycle;
    int first;
    int last;
    real cycles_per_block;
    real rate;
    start_count = responses;
    start_cycle = cycle;
    fork
      begin
        while (responses - start_count < blocks) begin
          @(posedge clk);
          if (rsp_valid && rsp_ready) times.push_back(cycle);
        end
      end
    join_none
    for (int unit = 0; unit < units; unit++) begin
      for (int slot = 0; slot < 4; slot++) send(OP_XTS_TWEAK, slot, 4, 1'b1, random_block());
      for (int n = 0; n < 32; n++) begin
        for (int slot = 0; slot < 4; slot++) send(OP_XTS_DATA, slot, 2, 1'b1, random_block());
      end
    end
    drain();
    if (times.size() < blocks) begin
      fail($sformatf("workload: %0d of %0d responses", times.size(), blocks));
      return;
    end

    first = blocks / 8;
    last = blocks - 1 - blocks / 8;
    cycles_per_block = real'(times[last] - times[first]) / real'(last - first);
    rate = 128.0 / (cycles_per_block * period_ns) * 1000.0;
    $display("FIGURE window_start_ns %0d", longint'(real'(times[first]) * period_ns));
    $display("FIGURE window_end_ns %0d", longint'(real'(times[last]) * period_ns));
    $display("FIGURE xts_mbps %0d", longint'(rate));
    $display("FIGURE cycles %0d", cycle - start_cycle);

    // Every tweak takes a loop turn, so 33 ops carry 32 blocks.
    if (cycles_per_block > 7.0 * 33.0 / 32.0 * 1.01) fail($sformatf("workload at %0.3f cycles a block", cycles_per_block));
    record("XTS-AES-256 full load on four slots", $sformatf("%0d blocks, %0.3f cycles a block in the window, %0.0f Mb/s, %s", blocks, cycles_per_block, rate, verdict(earlier_errors)));
  endtask

  // FIPS 197 THROUGH THE LANE
  // The CTR half of a CCM data op encrypts A0 plus one, so A0 is the plaintext less one.
  task automatic test_fips();
    int earlier_errors = errors;
    int rob128;
    int rob256;
    if (reference::encrypt(reference::schedule(FIPS_KEY_128, 1'b0), 1'b0, FIPS_PLAINTEXT) !== FIPS_CIPHER_128)
      fail("reference disagrees with FIPS 197 C.1");
    if (reference::encrypt(reference::schedule(FIPS_KEY_256, 1'b1), 1'b1, FIPS_PLAINTEXT) !== FIPS_CIPHER_256)
      fail("reference disagrees with FIPS 197 C.3");

    send(OP_CCM_A0, 0, 0, 1'b0, FIPS_PLAINTEXT - 1);
    rob128 = next_rob;
    send(OP_CCM_DATA, 0, 0, 1'b0, '0);
    send(OP_CCM_A0, 1, 1, 1'b1, FIPS_PLAINTEXT - 1);
    rob256 = next_rob;
    send(OP_CCM_DATA, 1, 1, 1'b1, '0);
    fork
      begin
        bit seen128 = 0;
        bit seen256 = 0;
        while (!(seen128 && seen256)) begin
          @(posedge clk);
          if (rsp_valid && rsp_ready && int'(rsp_rob) == rob128) begin
            seen128 = 1;
            if (rsp_data !== FIPS_CIPHER_128) fail($sformatf("FIPS 197 C.1: got %h", rsp_data));
          end
          if (rsp_valid && rsp_ready && int'(rsp_rob) == rob256) begin
            seen256 = 1;
            if (rsp_data !== FIPS_CIPHER_256) fail($sformatf("FIPS 197 C.3: got %h", rsp_data));
          end
        end
      end
    join_none
    drain();
    record("FIPS 197 C.1 and C.3 through the lane", verdict(earlier_errors));
  endtask

  task automatic test_four_keys();
    int earlier_errors = errors;
    for (int i = 0; i < 4; i++) send(OP_XTS_TWEAK, 10 + i, 2 + i, key_aes256[2 + i], random_block());
    drain();
    most_keys_in_loop = 0;
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 4; i++) send(OP_XTS_DATA, 10 + i, 2 + i, key_aes256[2 + i], random_block());
    end
    drain();
`ifdef LANE_PROBES
    if (most_keys_in_loop < 4) fail($sformatf("at most %0d key slots in the loop at once", most_keys_in_loop));
    record("four key slots in the loop at once", $sformatf("%0d key slots, %s", most_keys_in_loop, verdict(earlier_errors)));
`else
    record("four key slots in the loop at once", $sformatf("not probed, %s", verdict(earlier_errors)));
`endif
  endtask

  // XTS data blocks on a full loop. The steady rate is taken over the last 352 blocks, a whole
  // number of loop turns, after the first 47.
  task automatic xts_rate(string name, int flows [4], int keys [4], logic aes256, real limit);
    int earlier_errors = errors;
    int blocks = 400;
    longint times [$];
    int start_count;
    real overall;
    real steady;
    for (int i = 0; i < 4; i++) send(OP_XTS_TWEAK, flows[i], keys[i], aes256, random_block());
    drain();
    start_count = responses;
    fork
      begin
        while (responses - start_count < blocks) begin
          @(posedge clk);
          if (rsp_valid && rsp_ready) times.push_back(cycle);
        end
      end
    join_none
    for (int n = 0; n < blocks; n++) send(OP_XTS_DATA, flows[n % 4], keys[n % 4], aes256, random_block());
    drain();
    if (times.size() < blocks) begin
      fail($sformatf("%s: %0d of %0d responses", name, times.size(), blocks));
      return;
    end
    overall = real'(times[blocks - 1] - times[0]) / real'(blocks - 1);
    steady = real'(times[blocks - 1] - times[blocks - 353]) / 352.0;
    if (steady > limit + 0.001) fail($sformatf("%s at %0.3f cycles a block", name, steady));
    record(name, $sformatf("%0.3f steady, %0.3f overall, %s", steady, overall, verdict(earlier_errors)));
  endtask

  task automatic test_xts_rate();
    xts_rate("XTS-AES-256, four flows, cycles a block", '{20, 21, 22, 23}, '{1, 2, 4, 6}, 1'b1, 7.0);
    xts_rate("XTS-AES-256, one flow, cycles a block", '{26, 26, 26, 26}, '{1, 1, 1, 1}, 1'b1, 7.0);
    xts_rate("XTS-AES-128, one flow, cycles a block", '{27, 27, 27, 27}, '{3, 3, 3, 3}, 1'b0, 5.0);
    sparse_stall = 1'b1;
    xts_rate("XTS-AES-256, four flows, rsp_ready low 1 in 50", '{20, 21, 22, 23}, '{1, 2, 4, 6}, 1'b1, 7.0);
    sparse_stall = 1'b0;
    @(negedge clk);
    rsp_ready = 1'b1;
  endtask

  task automatic ccm_record(int slot, int key, logic aes256, int aad_blocks, int payload_blocks, int gap = 0);
    logic [127:0] nonce = random_block();
    send(OP_CCM_A0, slot, key, aes256, {8'h02, nonce[119:24], 24'h0}, gap);
    if (aad_blocks == 0 && payload_blocks == 0) begin
      send(OP_CCM_B0_FINAL, slot, key, aes256, random_block(), gap);
      return;
    end
    send(OP_CCM_B0, slot, key, aes256, random_block(), gap);
    for (int i = 0; i < aad_blocks; i++) begin
      send((i == aad_blocks - 1 && payload_blocks == 0) ? OP_CCM_AAD_FINAL : OP_CCM_AAD, slot, key, aes256, random_block(), gap);
    end
    for (int i = 0; i < payload_blocks; i++) begin
      send(i == payload_blocks - 1 ? OP_CCM_DATA_FINAL : OP_CCM_DATA, slot, key, aes256, random_block(), gap);
    end
  endtask

  task automatic ccm_chain(string name, int slot, int key, logic aes256, int aad_blocks, int payload_blocks, int limit);
    int earlier_errors = errors;
    chain_slot = slot;
    longest_chain = 0;
    chain_steps = 0;
    last_chain_entry = -1;
    watch_chain = 1'b1;
    ccm_record(slot, key, aes256, aad_blocks, payload_blocks);
    drain();
    watch_chain = 1'b0;
`ifdef LANE_PROBES
    if (longest_chain > limit) fail($sformatf("%s: chain of %0d cycles", name, longest_chain));
    record(name, $sformatf("%0d at most over %0d steps, %s", longest_chain, chain_steps, verdict(earlier_errors)));
`else
    record(name, $sformatf("not probed, %s", verdict(earlier_errors)));
`endif
  endtask

  task automatic test_ccm_chain();
    ccm_chain("CCM-AES-256 chain, cycles between MAC blocks", 30, 2, 1'b1, 1, 24, 32);
    ccm_chain("CCM-AES-128 chain, cycles between MAC blocks", 31, 3, 1'b0, 2, 12, 24);
  endtask

  // Records of both key sizes back to back on one slot.
  task automatic test_size_change();
    int earlier_errors = errors;
    ccm_record(50, 1, 1'b1, 1, 3);
    ccm_record(50, 3, 1'b0, 2, 2);
    ccm_record(50, 1, 1'b1, 0, 0);
    send(OP_XTS_TWEAK, 50, 3, 1'b0, random_block());
    send(OP_XTS_DATA, 50, 3, 1'b0, random_block());
    send(OP_XTS_TWEAK, 50, 1, 1'b1, random_block());
    send(OP_XTS_DATA, 50, 1, 1'b1, random_block());
    ccm_record(50, 3, 1'b0, 0, 1);
    drain();
    record("key size change on one slot", verdict(earlier_errors));
  endtask

  task automatic test_key_under_traffic();
    int earlier_errors = errors;
    logic [255:0] new_key = {random_block(), random_block()};
    for (int i = 0; i < 3; i++) send(OP_XTS_TWEAK, 20 + i, 1, 1'b1, random_block());
    send(OP_XTS_TWEAK, 24, 3, 1'b0, random_block());
    for (int n = 0; n < 60; n++) begin
      send(OP_XTS_DATA, 20 + n % 3, n % 3 == 0 ? 1 : 2 * (n % 3), 1'b1, random_block());
      if (n == 20) send(OP_XTS_DATA, 24, 3, 1'b0, random_block());
      if (n == 24) begin
        load_key(3, 1'b1, new_key);
        key_aes256[3] = 1'b1;
        send(OP_XTS_TWEAK, 25, 3, 1'b1, random_block());
        send(OP_XTS_DATA, 25, 3, 1'b1, random_block());
      end
    end
    drain();
    record("key slot loaded under traffic on other slots", verdict(earlier_errors));
  endtask

  // KEY SLOTS LOADED IN TURN
  // Two or three idle key slots are loaded round key by round key in turn, so another slot's
  // write always comes between the odd key of a slot and the even key that completes its
  // SRAM word. XTS and CCM ops on every slot then show what each slot holds.
  typedef struct {
    int slot;
    int round;
    longint cycle;
    bit busy;                                // lane still busy with earlier work at the take
  } key_take_t;

  key_take_t key_takes [$];
  bit watch_key_takes = 1'b0;

  always @(posedge clk) begin
    if (watch_key_takes && req_valid && req_ready && req.op == OP_KEY)
      key_takes.push_back('{int'(req.key), int'(req.flow[3:0]), cycle, busy});
  end

  // Even keys parted from their odd key by another slot's write
  function automatic int split_pairs();
    int count = 0;
    foreach (key_takes[i]) begin
      bit other = 1'b0;
      if (key_takes[i].round == 0 || key_takes[i].round % 2 != 0) continue;
      for (int j = i - 1; j >= 0; j--) begin
        if (key_takes[j].slot == key_takes[i].slot) begin
          if (key_takes[j].round == key_takes[i].round - 1 && other) count++;
          break;
        end
        other = 1'b1;
      end
    end
    return count;
  endfunction

  // XTS and CCM ops on every slot
  task automatic use_key_slots(int slots [$], logic aes256);
    foreach (slots[i]) begin
      send(OP_XTS_TWEAK, 56 + i, slots[(i + 1) % slots.size()], aes256, random_block());
      for (int n = 0; n < 4; n++) send(OP_XTS_DATA, 56 + i, slots[i], aes256, random_block());
    end
    foreach (slots[i]) ccm_record(59 + i, slots[i], aes256, 1, 2);
    drain();
  endtask

  task automatic key_slots_in_turn(int slots [$], logic aes256, bit spaced);
    int earlier_errors = errors;
    int start = responses;
    int last_round = aes256 ? 14 : 10;
    int writes = slots.size() * (last_round + 1);
    int pairs = slots.size() * (last_round / 2);
    int split;
    int overlapped = 0;
    longint longest = 0;
    string slot_list = "";
    string size_name;
    string order_name;
    ice_ref_pkg::schedule_t schedules [8];

    foreach (slots[i]) begin
      schedules[slots[i]] = reference::schedule({random_block(), random_block()}, aes256);
      slot_list = {slot_list, i == 0 ? "" : ", ", $sformatf("%0d", slots[i])};
    end

    // Load in turn
    drain();
    key_takes.delete();
    watch_key_takes = 1'b1;
    for (int r = 0; r <= last_round; r++) begin
      foreach (slots[i]) begin
        send(OP_KEY, r, slots[i], aes256, schedules[slots[i]][r]);
        if (spaced) drain();
      end
    end
    drain();
    watch_key_takes = 1'b0;

    // Stimulus reached the hazard
    split = split_pairs();
    foreach (key_takes[i]) begin
      if (key_takes[i].busy) overlapped++;
      if (i > 0 && key_takes[i].cycle - key_takes[i - 1].cycle > longest) longest = key_takes[i].cycle - key_takes[i - 1].cycle;
    end
    if (key_takes.size() != writes) fail($sformatf("key slots %s: %0d of %0d key writes taken", slot_list, key_takes.size(), writes));
    if (split != pairs) fail($sformatf("key slots %s: %0d of %0d key pairs split by another slot's write", slot_list, split, pairs));
    if (spaced && overlapped != 0) fail($sformatf("key slots %s: %0d spaced writes taken by a busy lane", slot_list, overlapped));
    if (!spaced && overlapped != writes - 1) fail($sformatf("key slots %s: %0d of %0d back-to-back writes taken while the lane held the one before", slot_list, overlapped, writes - 1));

    use_key_slots(slots, aes256);
    // String variables, since a conditional of two literals pads the shorter one
    size_name = aes256 ? "AES-256" : "AES-128";
    order_name = spaced ? "lane idle between writes" : "back to back";
    record($sformatf("%s key slots %s in turn, %s", size_name, slot_list, order_name),
           $sformatf("%0d writes, %0d of %0d pairs split, %0d taken while busy, at most %0d cycles between takes, %0d responses checked, %s",
                     key_takes.size(), split, pairs, overlapped, longest, responses - start, verdict(earlier_errors)));
  endtask

  task automatic test_key_slots();
    int two [$] = '{0, 5};
    int three [$] = '{1, 6, 3};
    int touched [5] = '{0, 1, 3, 5, 6};
    for (int size = 1; size >= 0; size--) begin
      key_slots_in_turn(two, size == 1, 1'b1);
      key_slots_in_turn(two, size == 1, 1'b0);
      key_slots_in_turn(three, size == 1, 1'b1);
      key_slots_in_turn(three, size == 1, 1'b0);
    end

    // Original keys, one slot after the other
    foreach (touched[i])
      for (int r = 0; r <= (key_aes256[touched[i]] ? 14 : 10); r++)
        send(OP_KEY, r, touched[i], key_aes256[touched[i]], loaded_keys[touched[i]][r]);
    drain();
  endtask

  task automatic test_response_stall();
    int earlier_errors = errors;
    int start;
    for (int i = 0; i < 4; i++) send(OP_XTS_TWEAK, 20 + i, i == 0 ? 1 : 2 * i, 1'b1, random_block());
    drain();
    start = responses;
    rsp_ready = 1'b0;
    send_limit = 64;
    for (int n = 0; n < 48; n++) send(OP_XTS_DATA, 20 + n % 4, n % 4 == 0 ? 1 : 2 * (n % 4), 1'b1, random_block());
    repeat (600) begin
      @(posedge clk);
      if (responses != start) fail("response taken while rsp_ready was low");
    end
    @(negedge clk);
    rsp_ready = 1'b1;
    drain();
    send_limit = 16;
    if (responses - start != 48) fail($sformatf("%0d of 48 responses after a long stall", responses - start));
    record("rsp_ready low for 600 cycles", $sformatf("%0d of 48 responses, %s", responses - start, verdict(earlier_errors)));
  endtask

  typedef struct {
    int slot;
    logic [3:0] op;
    int key;
    logic aes256;
    logic [127:0] data;
  } planned_op_t;

  planned_op_t plans [$];

  task automatic plan_record(int index, int key, logic aes256);
    int kind;
    int data_key;
    int aad_blocks;
    int payload_blocks;
    int blocks;
    logic [127:0] nonce;
    kind = $urandom_range(0, 2);
    data_key = 2 + (key % 6);
    aad_blocks = $urandom_range(0, 2);
    payload_blocks = $urandom_range(0, 4);
    blocks = $urandom_range(1, 6);
    nonce = random_block();
    if (kind == 0) begin
      plans.push_back('{index, OP_XTS_TWEAK, key, aes256, random_block()});
      for (int i = 0; i < blocks; i++) plans.push_back('{index, OP_XTS_DATA, data_key, key_aes256[data_key], random_block()});
      return;
    end
    plans.push_back('{index, OP_CCM_A0, key, aes256, {8'h02, nonce[119:24], 24'h0}});
    if (aad_blocks == 0 && payload_blocks == 0) begin
      plans.push_back('{index, OP_CCM_B0_FINAL, key, aes256, random_block()});
      return;
    end
    plans.push_back('{index, OP_CCM_B0, key, aes256, random_block()});
    for (int i = 0; i < aad_blocks; i++) begin
      plans.push_back('{index, (i == aad_blocks - 1 && payload_blocks == 0) ? OP_CCM_AAD_FINAL : OP_CCM_AAD, key, aes256, random_block()});
    end
    for (int i = 0; i < payload_blocks; i++) begin
      plans.push_back('{index, i == payload_blocks - 1 ? OP_CCM_DATA_FINAL : OP_CCM_DATA, key, aes256, random_block()});
    end
  endtask

  // Records of six slots, interleaved op by op as the dispatcher may send them, with the
  // response ready low in about a third of the cycles.
  task automatic test_mixed(int records);
    int earlier_errors = errors;
    int start = responses;
    random_ready = 1'b1;
    plans.delete();
    for (int n = 0; n < records; n++) plan_record(n % 6, 2 + (n % 6), key_aes256[2 + (n % 6)]);
    while (plans.size() != 0) begin
      int slot;
      int found [$];
      planned_op_t item;
      slot = $urandom_range(0, 5);
      found = plans.find_first_index(x) with (x.slot == slot);
      if (found.size() != 0) begin
        item = plans[found[0]];
        plans.delete(found[0]);
        send(item.op, 32 + slot, item.key, item.aes256, item.data);
      end
    end
    drain(20000);
    random_ready = 1'b0;
    @(negedge clk);
    rsp_ready = 1'b1;
    record("mixed XTS and CCM records", $sformatf("%0d records, %0d responses, %s", records, responses - start, verdict(earlier_errors)));
  endtask

  // WRITE BUFFER COLLISIONS
  // Two records go to slots whose context words meet in a write buffer: one slot, or two that
  // differ in one address bit. Their requests alternate with a fixed number of idle cycles
  // between them, so each gap sets the writes of one record at another distance from the
  // reads of the other, through both SRAMs, the buffer and the exit forwarding. Two CCM
  // records on one slot end with a single final op, because a final MAC block writes no
  // context and nothing of the slot may follow it before the next A0.
  typedef enum int {
    RECORD_XTS,
    RECORD_CCM
  } record_kind_e;

  task automatic plan_steps(record_kind_e kind, int slot, logic aes256, logic final_op, ref planned_op_t steps [$]);
    int key = aes256 ? 2 : 3;
    logic [127:0] nonce = random_block();
    if (kind == RECORD_XTS) begin
      steps.push_back('{slot, OP_XTS_TWEAK, key, aes256, random_block()});
      for (int i = 0; i < 3; i++) steps.push_back('{slot, OP_XTS_DATA, key, aes256, random_block()});
    end else begin
      steps.push_back('{slot, OP_CCM_A0, key + 2, aes256, {8'h02, nonce[119:24], 24'h0}});
      steps.push_back('{slot, OP_CCM_B0, key + 2, aes256, random_block()});
      steps.push_back('{slot, OP_CCM_AAD, key + 2, aes256, random_block()});
      steps.push_back('{slot, OP_CCM_DATA, key + 2, aes256, random_block()});
      steps.push_back('{slot, final_op ? OP_CCM_DATA_FINAL : OP_CCM_DATA, key + 2, aes256, random_block()});
    end
  endtask

  task automatic collide(record_kind_e first_kind, record_kind_e second_kind, int first, int second, logic aes256, int gap);
    planned_op_t first_steps [$];
    planned_op_t second_steps [$];
    plan_steps(first_kind, first, aes256, first != second || second_kind != RECORD_CCM, first_steps);
    plan_steps(second_kind, second, aes256, 1'b1, second_steps);
    while (first_steps.size() != 0 || second_steps.size() != 0) begin
      planned_op_t item;
      if (first_steps.size() != 0) begin
        item = first_steps.pop_front();
        send(item.op, item.slot, item.key, item.aes256, item.data, gap);
      end
      if (second_steps.size() != 0) begin
        item = second_steps.pop_front();
        send(item.op, item.slot, item.key, item.aes256, item.data, gap);
      end
    end
    drain();
  endtask

  // Gaps up to 31 cycles reach from the reads of one op to the exit writes of the op before.
  task automatic test_collisions();
    int earlier_errors = errors;
    int gaps [$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 15, 21, 22, 23, 29, 30, 31};
    int pairs = 0;
    int bases [2] = '{21, 42};
    for (int b = 0; b < 2; b++) begin
      for (int bit_index = -1; bit_index < 6; bit_index++) begin
        int first = bases[b];
        int second = bit_index < 0 ? first : first ^ (1 << bit_index);
        foreach (gaps[g]) begin
          collide(RECORD_XTS, RECORD_XTS, first, second, b == 0, gaps[g]);
          collide(RECORD_CCM, RECORD_CCM, first, second, b == 0, gaps[g]);
          collide(RECORD_CCM, RECORD_XTS, first, second, b == 0, gaps[g]);
          pairs += 3;
        end
      end
    end
    record("records meeting in the context write buffers", $sformatf("%0d pairs, %s", pairs, verdict(earlier_errors)));
  endtask

  // MAC CHAIN BETWEEN NEIGHBOURS
  // A MAC block that issues one cycle after the earliest takes the previous MAC of its slot
  // from the buffer rather than from the exit. A0 ops of two neighbouring slots are sent at
  // every offset over two chain steps, so that at some offset their counter writes wait in
  // the buffer ahead of that MAC and push it into a high entry.
  task automatic chain_neighbours(int slot, logic aes256, int offset);
    int key = aes256 ? 4 : 5;
    logic [127:0] nonce = random_block();
    send(OP_CCM_A0, slot, key, aes256, {8'h02, nonce[119:24], 24'h0});
    send(OP_CCM_B0, slot, key, aes256, random_block());
    for (int i = 0; i < 3; i++) send(OP_CCM_DATA, slot, key, aes256, random_block());
    for (int n = 1; n <= 2; n++) begin
      nonce = random_block();
      send(OP_CCM_A0, slot ^ n, key, aes256, {8'h02, nonce[119:24], 24'h0}, n == 1 ? offset : 0);
    end
    send(OP_CCM_DATA_FINAL, slot, key, aes256, random_block());
    for (int n = 1; n <= 2; n++) begin
      send(OP_CCM_B0, slot ^ n, key, aes256, random_block());
      send(OP_CCM_DATA_FINAL, slot ^ n, key, aes256, random_block());
    end
    drain();
  endtask

  task automatic test_chain_neighbours();
    int earlier_errors = errors;
    for (int offset = 0; offset < 64; offset++) chain_neighbours(42, 1'b1, offset);
    for (int offset = 0; offset < 48; offset++) chain_neighbours(22, 1'b0, offset);
    record("MAC chain with A0 ops of neighbouring slots", $sformatf("112 offsets, %s", verdict(earlier_errors)));
  endtask

  // THIRD COUNTER BUFFER ENTRY
  // A B0 leaves the loop in the cycle in which the second of two A0 ops of other slots writes
  // its counter, so that A0 takes the third entry of the ctx0 buffer. Its slot's B0 then runs
  // alone, so that its write reaches a drained buffer, and the tag of a final data op shows
  // which MAC the SRAM kept. The A0 ops are sent at every offset over two loop turns.
  task automatic fill_counter_buffer(logic aes256, int offset);
    int key = aes256 ? 4 : 5;
    logic [127:0] nonce;
    send(OP_CCM_B0, 16, key, aes256, random_block());
    for (int n = 1; n <= 2; n++) begin
      nonce = random_block();
      send(OP_CCM_A0, 16 + n, key, aes256, {8'h02, nonce[119:24], 24'h0}, n == 1 ? offset : 0);
    end
    drain();
    send(OP_CCM_B0, 18, key, aes256, random_block());
    drain();
    send(OP_CCM_DATA_FINAL, 18, key, aes256, random_block());
    drain();
  endtask

  task automatic test_counter_buffer();
    int earlier_errors = errors;
    logic [127:0] nonce = random_block();
    send(OP_CCM_A0, 16, 4, 1'b1, {8'h02, nonce[119:24], 24'h0});
    third_entry_writes = 0;
    watch_third_entry = 1'b1;
    for (int offset = 24; offset < 32; offset++) fill_counter_buffer(1'b1, offset);
    for (int offset = 16; offset < 24; offset++) fill_counter_buffer(1'b0, offset);
    watch_third_entry = 1'b0;
`ifdef LANE_PROBES
    if (third_entry_writes == 0) fail("no write reached the third entry of the ctx0 buffer");
    record("B0 after a write in the third ctx0 buffer entry", $sformatf("16 offsets, %0d writes in that entry, %s", third_entry_writes, verdict(earlier_errors)));
`else
    record("B0 after a write in the third ctx0 buffer entry", $sformatf("16 offsets, not probed, %s", verdict(earlier_errors)));
`endif
  endtask

  // FULL TWEAK BUFFER
  // Two XTS tweaks leave the loop back to back while XTS data ops of two other slots enter,
  // so four tweak writes wait in the buffer behind the reads. CCM tag ops, which read the
  // same SRAM without writing it, then enter at times that read around the drains. The data
  // ops are sent at every offset over a loop turn.
  task automatic fill_tweak_buffer(logic aes256, int offset);
    int key = aes256 ? 2 : 3;
    send(OP_XTS_TWEAK, 8, key, aes256, random_block());
    send(OP_XTS_TWEAK, 9, key, aes256, random_block());
    send(OP_XTS_DATA, 10, key, aes256, random_block(), offset);
    send(OP_XTS_DATA, 11, key, aes256, random_block());
    send(OP_CCM_B0_FINAL, 12, key, aes256, random_block(), 1);
    send(OP_CCM_B0_FINAL, 13, key, aes256, random_block(), 2);
    drain();
  endtask

  task automatic test_tweak_buffer();
    int earlier_errors = errors;
    for (int slot = 10; slot < 14; slot++) send(OP_XTS_TWEAK, slot, 2, 1'b1, random_block());
    drain();
    for (int offset = 16; offset < 40; offset++) fill_tweak_buffer(1'b1, offset);
    for (int offset = 8; offset < 32; offset++) fill_tweak_buffer(1'b0, offset);
    record("tweak writes waiting behind reads", $sformatf("48 offsets, %s", verdict(earlier_errors)));
  endtask

  // BUSY
  // An XTS data op on an idle lane gives the response latency. An op without a response
  // writes its context at the same exit stage, so the write sits in the buffer in the cycle
  // in which that response would appear, and busy, being registered, is high one cycle
  // later. No cycle is given by which busy must fall, so only drain() waits for it.
  int response_latency [2];

  task automatic measure_latency(logic aes256);
    int key = aes256 ? 2 : 3;
    send(OP_XTS_TWEAK, 60, key, aes256, random_block());
    drain();
    send(OP_XTS_DATA, 60, key, aes256, random_block());
    drain();
    response_latency[aes256] = int'(first_response_cycle - taken_cycle);
  endtask

  task automatic lone_op(logic [3:0] op, int slot, int key, logic aes256);
    drain();
    repeat (3) @(posedge clk);
    lone_high = response_latency[aes256] + 1;
    watch_lone = 1'b1;
    send(op, slot, key, aes256, random_block());
    while (send_queue.size() != 0) @(posedge clk);
    @(negedge clk);
    watch_lone = 1'b0;
    drain();
  endtask

  task automatic test_busy();
    int earlier_errors = errors;
    for (int size = 0; size < 2; size++) begin
      logic aes256 = size == 1;
      int key = aes256 ? 2 : 3;
      int slot = aes256 ? 61 : 62;
      measure_latency(aes256);
      lone_op(OP_XTS_TWEAK, slot, key, aes256);
      lone_op(OP_CCM_A0, slot, key, aes256);
      lone_op(OP_CCM_B0, slot, key, aes256);
      lone_op(OP_CCM_AAD, slot, key, aes256);
      lone_op(OP_XTS_TWEAK, slot ^ 2, key, aes256);
    end

    // A response held by a low rsp_ready must keep busy high until it is taken.
    rsp_ready = 1'b0;
    send(OP_XTS_DATA, 61, 2, 1'b1, random_block());
    repeat (120) @(posedge clk);
    @(negedge clk);
    rsp_ready = 1'b1;
    drain(40);
    record("busy around lone ops and a held response", $sformatf("latency %0d and %0d cycles, %s", response_latency[1], response_latency[0], verdict(earlier_errors)));
  endtask

  // RESETS
  longint reset_cycle = -1;                  // first edge that samples rst_n low

  task automatic reset_lane(int cycles);
    @(negedge clk);
    driver_enable = 1'b0;
    req_valid = 1'b0;
    clk_en = 1'b0;
    rst_n = 1'b0;
    reset_cycle = cycle;
    send_queue.delete();
    repeat (3) @(posedge clk);
    model_reset();
    repeat (cycles) begin
      @(posedge clk);
      if (req_ready) fail("req_ready high in reset");
      if (rsp_valid) fail("rsp_valid high in reset");
    end
  endtask

  task automatic test_reset_in_traffic();
    int earlier_errors = errors;
    int taken_at;
    for (int i = 0; i < 4; i++) send(OP_XTS_TWEAK, 20 + i, 1, 1'b1, random_block());
    for (int n = 0; n < 40; n++) send(OP_XTS_DATA, 20 + n % 4, 1, 1'b1, random_block());
    repeat (60) @(posedge clk);

    // Reset with the wake held low.
    reset_lane(4);

    // Request in the first cycle after reset, with its wake a cycle earlier.
    @(negedge clk);
    clk_en = 1'b1;
    rst_n = 1'b1;
    req = '{op: OP_XTS_TWEAK, flow: 6'd40, key: 3'd1, aes256: 1'b1, rob: 9'd0, data: random_block()};
    req_valid = 1'b1;
    taken_at = -1;
    for (int n = 0; n < 10 && taken_at < 0; n++) begin
      @(posedge clk);
      if (req_valid && req_ready) taken_at = n;
    end
    @(negedge clk);
    req_valid = 1'b0;
    driver_enable = 1'b1;
    if (taken_at < 0) fail("first request after reset not taken");
    for (int n = 0; n < 6; n++) send(OP_XTS_DATA, 40, 1, 1'b1, random_block());
    drain();
    load_key(1, 1'b1, FIPS_KEY_256);
    send(OP_XTS_TWEAK, 41, 1, 1'b1, random_block());
    for (int n = 0; n < 6; n++) send(OP_XTS_DATA, 41, 1, 1'b1, random_block());
    drain();
    record("reset in traffic, request in the first cycle after", $sformatf("taken at cycle %0d after reset, %s", taken_at, verdict(earlier_errors)));
  endtask

  // Contexts written before an idle period survive a reset: once busy has fallen no write
  // may be left in a buffer. Only round key 0 is loaded again.
  task automatic test_context_through_reset();
    int earlier_errors = errors;
    logic [127:0] nonce = random_block();
    send(OP_XTS_TWEAK, 44, 2, 1'b1, random_block());
    send(OP_CCM_A0, 46, 3, 1'b0, {8'h02, nonce[119:24], 24'h0});
    send(OP_CCM_B0, 46, 3, 1'b0, random_block());
    drain();
    repeat (20) @(posedge clk);
    reset_lane(6);
    @(negedge clk);
    rst_n = 1'b1;
    driver_enable = 1'b1;
    repeat (4) @(posedge clk);
    send(OP_KEY, 0, 2, 1'b1, loaded_keys[2][0]);
    send(OP_KEY, 0, 3, 1'b0, loaded_keys[3][0]);
    send(OP_XTS_DATA, 44, 2, 1'b1, random_block());
    send(OP_CCM_DATA_FINAL, 46, 3, 1'b0, random_block());
    drain();
    record("contexts kept through a reset after an idle period", verdict(earlier_errors));
  endtask

  // Idle with the wake low: the lane must hold its state and wake for the next request.
  task automatic test_idle_wake();
    int earlier_errors = errors;
    drain();
    repeat (20) begin
      @(posedge clk);
      if (busy) fail("lane busy while idle");
`ifdef LANE_PROBES
      if (dut.gate_enable) fail("clock gate open while idle");
`endif
    end
    send(OP_XTS_DATA, 41, 1, 1'b1, random_block());
    drain();
    record("idle with the gate closed, then a request", verdict(earlier_errors));
  endtask

  // KEY WRITE MET BY A RESET
  // A write still held by the lane when reset takes effect is dropped, since no SRAM is
  // enabled during reset. Reset takes effect one edge after the first edge that samples
  // rst_n low, and a lone write is held up to the cycle before busy falls. Round key 8,
  // which completes the SRAM word of keys 7 and 8, is met by a reset at every offset around
  // its last held cycle, and the data ops after the reset show whether the word was written.
  task automatic key_write_reset(logic [255:0] old_key, ice_ref_pkg::schedule_t new_keys, int offset, int hold, ref int kept, ref int dropped);
    longint write_taken;
    logic keep;
    load_key(6, 1'b1, old_key);
    send(OP_KEY, 7, 6, 1'b1, new_keys[7]);
    drain();
    send(OP_KEY, 8, 6, 1'b1, new_keys[8]);
    while (send_queue.size() != 0) @(negedge clk);
    write_taken = taken_cycle;
    repeat (offset) @(negedge clk);
    reset_lane(4);
    keep = write_taken + hold <= reset_cycle;
    if (keep) begin
      kept++;
    end else begin
      dropped++;
      model_keys[6][7] = loaded_keys[6][7];
      model_keys[6][8] = loaded_keys[6][8];
    end
    @(negedge clk);
    rst_n = 1'b1;
    driver_enable = 1'b1;
    repeat (4) @(posedge clk);
    send(OP_KEY, 0, 6, 1'b1, loaded_keys[6][0]);
    send(OP_XTS_TWEAK, 36, 6, 1'b1, random_block());
    send(OP_XTS_DATA, 36, 6, 1'b1, random_block());
    send(OP_XTS_DATA, 36, 6, 1'b1, random_block());
    drain();
  endtask

  task automatic test_key_write_reset();
    int earlier_errors = errors;
    logic [255:0] old_key = {random_block(), random_block()};
    ice_ref_pkg::schedule_t new_keys = reference::schedule({random_block(), random_block()}, 1'b1);
    int hold;
    int kept = 0;
    int dropped = 0;

    // Cycles from the take of a lone write to the last cycle that holds it
    load_key(6, 1'b1, old_key);
    send(OP_KEY, 7, 6, 1'b1, new_keys[7]);
    drain();
    send(OP_KEY, 8, 6, 1'b1, new_keys[8]);
    drain();
    hold = int'(busy_last_cycle - 1 - taken_cycle);

    for (int offset = 0; offset < hold + 4; offset++) key_write_reset(old_key, new_keys, offset, hold, kept, dropped);
    if (kept == 0 || dropped == 0) fail($sformatf("key write reset sweep: %0d kept, %0d dropped, so it missed the boundary", kept, dropped));
    load_key(6, 1'b1, old_key);
    drain();
    record("round key write met by a reset", $sformatf("held %0d cycles, %0d kept, %0d dropped, %s", hold, kept, dropped, verdict(earlier_errors)));
  endtask

  // TEST ACCESS
  // Sessions run on the 100 MHz scan clock, as the interface asks. Outputs are not judged
  // from the rise of scan_mode to the end of the exit reset, and scan_en and scan_in toggle
  // at random until the guard opens. The probes read the guard, the SRAM pins and the
  // macro models' arrays.
  localparam int ENTRY_CYCLES = 2051;
  localparam int EXIT_CYCLES = 32;
  localparam int SYNC_EDGES = 3;
  real functional_period_ns = 1.0;
  int scrub_writes [3][64];
  int blocked_reads = 0;

  task automatic scan_clock(bit scan);
    @(negedge clk);
    period_ns = scan ? 10.0 : functional_period_ns;
    repeat (2) @(posedge clk);
  endtask

`ifdef LANE_PROBES
  logic [255:0] loaded_words [3][64];
  bit loaded [3][64];                        // written in functional use

  function automatic logic [255:0] sram_word(int sram, int word);
    case (sram)
      0: return dut.u_key_store.u_sram.u_macro.mem[word];
      1: return dut.u_context.u_ctx0.u_sram.u_macro.mem[word];
      default: return dut.u_context.u_ctx1.u_sram.u_macro.mem[word];
    endcase
  endfunction

  function automatic void snapshot_srams();
    for (int sram = 0; sram < 3; sram++)
      for (int word = 0; word < 64; word++) loaded_words[sram][word] = sram_word(sram, word);
  endfunction

  // SRAM pins: while the guard blocks them, each macro is enabled by the scrub alone and
  // each wrapper reads 0. Scrub writes are counted by word.
  logic [2:0] macro_enable;
  logic [2:0] macro_write;
  logic [5:0] macro_address [3];
  logic [2:0] wrapper_enable;
  logic [2:0] wrapper_zero;

  assign macro_enable = {dut.u_context.u_ctx1.u_sram.u_macro.ce_in, dut.u_context.u_ctx0.u_sram.u_macro.ce_in,
                         dut.u_key_store.u_sram.u_macro.ce_in};
  assign macro_write = {dut.u_context.u_ctx1.u_sram.u_macro.we_in, dut.u_context.u_ctx0.u_sram.u_macro.we_in,
                        dut.u_key_store.u_sram.u_macro.we_in};
  assign macro_address = '{dut.u_key_store.u_sram.u_macro.addr_in, dut.u_context.u_ctx0.u_sram.u_macro.addr_in,
                           dut.u_context.u_ctx1.u_sram.u_macro.addr_in};
  assign wrapper_enable = {dut.u_context.u_ctx1.u_sram.enable, dut.u_context.u_ctx0.u_sram.enable,
                           dut.u_key_store.u_sram.enable};
  assign wrapper_zero = {dut.u_context.u_ctx1.u_sram.read_data == '0, dut.u_context.u_ctx0.u_sram.read_data == '0,
                         dut.u_key_store.u_sram.read_data == '0};

  always @(posedge clk) begin
    if (dut.sram_guard.block) begin
      if (wrapper_zero != 3'b111) fail($sformatf("SRAM read data %b not 0 while the guard blocks the SRAMs", ~wrapper_zero));
      if (macro_enable != {3{dut.sram_guard.scrub_enable}}) fail($sformatf("SRAM chip enables %b outside the scrub", macro_enable));
      if (wrapper_enable[0] && !dut.sram_guard.scrub_enable) blocked_reads++;
      for (int sram = 0; sram < 3; sram++)
        if (macro_enable[sram] && macro_write[sram]) scrub_writes[sram][macro_address[sram]]++;
    end else begin
      for (int sram = 0; sram < 3; sram++)
        if (macro_enable[sram] && macro_write[sram]) loaded[sram][macro_address[sram]] = 1'b1;
    end
  end

  // Every word must read 0 after the scrub, whatever the write registers held when it ran.
  task automatic check_scrub(string when, bit against_loaded);
    int missed = 0;
    int kept = 0;
    int compared = 0;
    int nonzero = 0;
    for (int sram = 0; sram < 3; sram++)
      for (int word = 0; word < 64; word++) begin
        if (sram_word(sram, word) !== '0) begin
          nonzero++;
          if (nonzero <= 3) fail($sformatf("%s: word %0d of SRAM %0d reads %h after the scrub", when, word, sram, sram_word(sram, word)));
        end
        if (scrub_writes[sram][word] != 1) begin
          missed++;
          if (missed <= 3) fail($sformatf("%s: word %0d of SRAM %0d written %0d times by the scrub", when, word, sram, scrub_writes[sram][word]));
        end
        // A word that held 0 before the session cannot show whether the zero scrub wrote it.
        if (against_loaded && loaded[sram][word] && loaded_words[sram][word] !== '0) compared++;
        if (against_loaded && loaded[sram][word] && loaded_words[sram][word] !== '0
            && sram_word(sram, word) === loaded_words[sram][word]) begin
          kept++;
          if (kept <= 3) fail($sformatf("%s: word %0d of SRAM %0d kept %h", when, word, sram, loaded_words[sram][word]));
        end
        // The scrub overwrote the word, so it counts as loaded again only once traffic writes it.
        loaded[sram][word] = 1'b0;
        scrub_writes[sram][word] = 0;
      end
    record($sformatf("scrub, %s", when), $sformatf("%0d words not written once, %0d of %0d loaded words kept", missed, kept, compared));
    record($sformatf("scrub zeros, %s", when), $sformatf("%0d of 192 words not 0", nonzero));
  endtask
`endif

  function automatic void clear_scrub_count();
    foreach (scrub_writes[sram, word]) scrub_writes[sram][word] = 0;
  endfunction

  // Raises scan_mode and runs EDGES edges. Until the guard opens, scan_en and scan_in are
  // random and scan_out must be 0. The guard opens at the 2,051st edge.
  task automatic enter_test(int edges, int reset_at = -1);
    @(negedge clk);
    scan_mode = 1'b1;
    session = 1'b1;
    outputs_ignored = 1'b1;
    for (int edge_count = 1; edge_count <= edges; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
`ifdef LANE_PROBES
      // Judged before scan_en changes at this edge.
      if (edge_count >= ENTRY_CYCLES && dut.shift_enable !== scan_en) fail($sformatf("shift enable %b with scan_en %b once open", dut.shift_enable, scan_en));
`endif
      if (edge_count == reset_at) rst_n = 1'b0;
      if (edge_count == reset_at + 20) rst_n = 1'b1;
      if (edge_count < ENTRY_CYCLES) begin
        if (scan_out !== 4'h0) fail($sformatf("scan_out %b at entry edge %0d", scan_out, edge_count));
        scan_en = 1'($urandom);
        scan_in = 4'($urandom);
      end else begin
        scan_en = 1'b0;
        scan_in = '0;
      end
`ifdef LANE_PROBES
      if (dut.u_guard.noscan_open !== (edge_count >= ENTRY_CYCLES)) fail($sformatf("guard open %b after entry edge %0d", dut.u_guard.noscan_open, edge_count));
      if (edge_count >= SYNC_EDGES && edge_count < ENTRY_CYCLES && (dut.shift_enable !== 1'b1 || dut.chain_in !== 4'h0))
        fail($sformatf("shift enable %b and chain inputs %b at entry edge %0d", dut.shift_enable, dut.chain_in, edge_count));
      if (edge_count >= SYNC_EDGES && !dut.sram_guard.block) fail($sformatf("SRAMs not blocked at entry edge %0d", edge_count));
      if (edge_count == ENTRY_CYCLES && dut.u_key_store.u_sram.u_macro.rd_out !== sram_word(0, 0))
        fail("the read port does not hold scrubbed word 0 when the guard opens");
`endif
    end
  endtask

  // Leaves the session: scan_mode low for LOW_EDGES edges, with the reset asserted if
  // CHIP_RESET. Over 40 edges the exit reset alone must hold req_ready low for its 32 cycles.
  task automatic leave_test(bit chip_reset, int low_edges);
    int ready_low = 0;
    @(negedge clk);
    // The wake is held high, as the top holds it through a reset, so that req_ready is high before
    // the exit and can rise after it.
    driver_enable = 1'b0;
    req_valid = 1'b0;
    clk_en = 1'b1;
    repeat (4) @(negedge clk);
    if (chip_reset) rst_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int edge_count = 1; edge_count <= low_edges; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      if (!req_ready) ready_low++;
`ifdef LANE_PROBES
      // The chip's reset holds the exit count at 0, and the lane is in reset either way.
      if (!chip_reset && dut.exit_reset !== (edge_count >= SYNC_EDGES && edge_count < SYNC_EDGES + EXIT_CYCLES))
        fail($sformatf("exit reset %b at exit edge %0d", dut.exit_reset, edge_count));
      if (edge_count > SYNC_EDGES && edge_count <= SYNC_EDGES + EXIT_CYCLES && dut.reset !== 1'b1)
        fail($sformatf("lane out of reset at exit edge %0d", edge_count));
`endif
    end
    if (!chip_reset && low_edges >= 40 && (ready_low != EXIT_CYCLES || !req_ready))
      fail($sformatf("req_ready low for %0d cycles of the exit reset, %0d expected", ready_low, EXIT_CYCLES));
    model_reset();
    rst_n = 1'b1;
    driver_enable = 1'b1;
    session = 1'b0;
  endtask

  task automatic reload_keys();
    for (int k = 0; k < 8; k++)
      for (int r = 0; r <= (key_aes256[k] ? 14 : 10); r++) send(OP_KEY, r, k, key_aes256[k], loaded_keys[k][r]);
  endtask

  // Every context word is written: CCM A0 and B0 on every slot, then XTS tweaks on 0 to 7.
  task automatic write_contexts();
    logic [127:0] nonce;
    for (int n = 0; n < 136; n++) begin
      int slot = n % 64;
      int key = 2 + slot % 6;
      nonce = random_block();
      if (n >= 128) send(OP_XTS_TWEAK, n - 128, key, key_aes256[key], random_block());
      else if (n < 64) send(OP_CCM_A0, slot, key, key_aes256[key], {8'h02, nonce[119:24], 24'h0});
      else send(OP_CCM_B0, slot, key, key_aes256[key], random_block());
    end
    drain();
  endtask

  // Each key slot and slots 0 to 15 of the contexts as they were loaded before the session:
  // round key 0 alone is loaded again first, then every key. No response may match the old
  // words, or with KEPT every response must.
  task automatic check_words_gone(bit contexts, bit kept);
    expect_changed = !kept;
    for (int n = 0; n < 24; n++) begin
      int k = n % 8;
      int key = 2 + n % 6;
      if (n < 8) send(OP_KEY, 0, k, key_aes256[k], loaded_keys[k][0]);
      else if (n < 16) send(OP_XTS_TWEAK, 40 + k, k, key_aes256[k], random_block());
      else send(OP_XTS_DATA, 40 + k, k, key_aes256[k], random_block());
    end
    drain();
    reload_keys();
    for (int slot = 0; slot < 16 && contexts; slot++)
      send(slot < 8 ? OP_XTS_DATA : OP_CCM_DATA_FINAL, slot, 2 + slot % 6, key_aes256[2 + slot % 6], random_block());
    drain();
    expect_changed = 1'b0;
  endtask

  // XTS on slots 20 to 23 and a CCM record on slot 24.
  task automatic lane_traffic();
    logic [3:0] ccm_ops [4] = '{OP_CCM_A0, OP_CCM_B0, OP_CCM_DATA, OP_CCM_DATA_FINAL};
    logic [127:0] nonce;
    for (int n = 0; n < 24; n++) begin
      nonce = random_block();
      if (n < 20) send(n < 4 ? OP_XTS_TWEAK : OP_XTS_DATA, 20 + n % 4, n % 4, key_aes256[n % 4], random_block());
      else send(ccm_ops[n - 20], 24, 4, key_aes256[4], n == 20 ? {8'h02, nonce[119:24], 24'h0} : random_block());
    end
    drain();
  endtask

  // SESSIONS
  // A session as the interface gives it, with ops in test; the exit reset alone, then an entry
  // after it and one while it runs; a chip reset during entry; pulses on scan_mode in functional
  // use. Each kind is one pass through the same steps.
  typedef enum int {
    SESSION_INTERFACE,
    SESSION_EXIT_ALONE,
    SESSION_RESET_IN_ENTRY,
    SESSION_CUT,
    SESSION_PULSES
  } session_e;

  localparam string SESSION_NAMES [5] = '{"session as the interface gives it", "exit reset alone and new entries", "reset during entry", "session left before the scrub", "pulses on scan_mode in functional use"};

  task automatic scan_session(session_e kind);
    int earlier_errors = errors;
    int entries = kind == SESSION_EXIT_ALONE ? 3 : kind == SESSION_PULSES ? 0 : 1;
    int ready_low;
    int exit_high;
    if (kind == SESSION_INTERFACE) write_contexts();
    lane_traffic();
`ifdef LANE_PROBES
    snapshot_srams();
    clear_scrub_count();
`endif
    if (entries != 0) scan_clock(1'b1);

    for (int entry = 0; entry < entries; entry++) begin
      // A session left after 1,900 cycles ends before the scrub, which must not start before
      // every chain has been flushed, so every SRAM word is kept.
      enter_test(kind == SESSION_CUT ? 1900 : ENTRY_CYCLES + 20, kind == SESSION_RESET_IN_ENTRY ? 1000 : -1);
`ifdef LANE_PROBES
      if (kind != SESSION_CUT) check_scrub($sformatf("%s, entry %0d", SESSION_NAMES[kind], entry + 1), entry == 0);
`endif

      // The chip resets the lane in the session, which takes it from the flushed state to a
      // defined one, with round key 0 of every slot cleared.
      reset_lane(4);
      @(negedge clk);
      rst_n = 1'b1;
      outputs_ignored = 1'b0;
      driver_enable = 1'b1;
      repeat (4) @(posedge clk);

      // CAPTURE IN TEST
      // With scan_en low the lane runs a key load and XTS data ops, which read the round-key
      // SRAM and ctx1. Both read as 0, and the load stays in the flops.
      if (kind == SESSION_INTERFACE) begin
        logic [3:0] ops [5] = '{OP_KEY, OP_KEY, OP_KEY, OP_XTS_DATA, OP_XTS_DATA};
        int flows [5] = '{0, 1, 2, 12, 13};
        sram_blocked = 1'b1;
        for (int n = 0; n < 5; n++) send(ops[n], flows[n], 5, key_aes256[5], random_block());
        drain();
        sram_blocked = 1'b0;
`ifdef LANE_PROBES
        if (blocked_reads == 0) fail("no round-key SRAM read was asked for in the session, so the capture case was not reached");
        record("reads asked of the blocked round-key SRAM", $sformatf("%0d", blocked_reads));
`endif
      end
      leave_test(kind != SESSION_EXIT_ALONE || entry == entries - 1, kind == SESSION_EXIT_ALONE && entry == 1 ? 8 : 40);
    end

    // PULSES
    // A pulse between two edges is missed and changes nothing. One across an edge starts an entry
    // that ends with the pulse: the lane flushes for that cycle and is then reset, so req_ready is
    // low for the exit reset. The chip then resets the lane and loads its keys again.
    if (kind == SESSION_PULSES) begin
      for (int n = 0; n < 8; n++) send(OP_XTS_DATA, 20 + n % 4, n % 4, key_aes256[n % 4], random_block());
      repeat (4) @(posedge clk);
      #(functional_period_ns * 0.3ns);
      scan_mode = 1'b1;
      #(functional_period_ns * 0.3ns);
      scan_mode = 1'b0;
`ifdef LANE_PROBES
      @(negedge clk);
      if (dut.u_guard.noscan_mode_first_stage !== 1'b0) fail("the synchronizer took a pulse between two edges");
`endif
      drain();
      driver_enable = 1'b0;
      clk_en = 1'b1;
      @(posedge clk);
      #(functional_period_ns * 0.75ns);
      scan_mode = 1'b1;
      session = 1'b1;
      outputs_ignored = 1'b1;
      #(functional_period_ns * 0.5ns);
      scan_mode = 1'b0;
      ready_low = 0;
      exit_high = 0;
      repeat (60) begin
        @(negedge clk);
        if (!req_ready) ready_low++;
`ifdef LANE_PROBES
        if (dut.exit_reset) exit_high++;
`endif
      end
      // In the netlists the flush cycle itself also shows as req_ready low, since the output flop
      // takes a forced zero, so up to two cycles more are allowed there; the exit reset alone is
      // counted exactly in leave_test and, in the probe build, here.
      if (ready_low < EXIT_CYCLES || ready_low > EXIT_CYCLES + 2)
        fail($sformatf("req_ready low for %0d cycles after a pulse across an edge, %0d to %0d expected", ready_low, EXIT_CYCLES, EXIT_CYCLES + 2));
`ifdef LANE_PROBES
      if (exit_high != EXIT_CYCLES) fail($sformatf("exit reset high for %0d cycles after a pulse across an edge", exit_high));
`endif
      reset_lane(4);
      @(negedge clk);
      rst_n = 1'b1;
      driver_enable = 1'b1;
      session = 1'b0;
      outputs_ignored = 1'b0;
    end

    // AFTER THE SESSION
    scan_clock(1'b0);
    if (kind == SESSION_PULSES) reload_keys();
    else check_words_gone(kind == SESSION_INTERFACE, kind == SESSION_CUT);
    lane_traffic();
    record(SESSION_NAMES[kind], verdict(earlier_errors));
  endtask

  task automatic test_scan();
    session_e kinds [5] = '{SESSION_INTERFACE, SESSION_EXIT_ALONE, SESSION_RESET_IN_ENTRY, SESSION_CUT, SESSION_PULSES};
    functional_period_ns = period_ns;
    foreach (kinds[i]) scan_session(kinds[i]);
  endtask

  // MAIN
  localparam string ALL_TESTS [12] = '{"workload", "fips", "keys", "rates", "ccm", "stall", "mixed", "buffer", "collide", "busy", "resets", "scan"};

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "fips": test_fips();
      "keys": begin
        test_four_keys();
        test_key_under_traffic();
        test_key_slots();
      end
      "keyslots": test_key_slots();
      "rates": test_xts_rate();
      "ccm": begin
        test_ccm_chain();
        test_size_change();
      end
      "stall": test_response_stall();
      "mixed": test_mixed(200);
      "buffer": begin
        test_tweak_buffer();
        test_chain_neighbours();
        test_counter_buffer();
      end
      "collide": test_collisions();
      "busy": test_busy();
      "scan": test_scan();
      "resets": begin
        test_context_through_reset();
        test_reset_in_traffic();
        test_idle_wake();
        test_key_write_reset();
      end
      default: fail($sformatf("no test named %s", name));
    endcase
  endtask

  function automatic real watchdog_us(string name);
    case (name)
      "all": return 2400.0;
      "scan": return 400.0;
      "collide": return 400.0;
      "buffer": return 100.0;
      "keyslots": return 30.0;
      "keys": return 130.0;
      "mixed", "rates", "ccm": return 100.0;
      default: return 50.0;
    endcase
  endfunction

  initial begin
    int seed;
    string names [$];
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";
    fork
      begin
        #(watchdog_us(test_name) * (period_ns > 1.0 ? period_ns : 1.0) * 1.0us);
        $display("BENCH FAIL watchdog: %s did not end in time", test_name);
        $fatal(1, "lane testbench timed out");
      end
    join_none

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    load_keys();

    // One call of run_test, since the simulator copies a task into every place that calls it.
    if (test_name == "all") begin
      foreach (ALL_TESTS[i]) names.push_back(ALL_TESTS[i]);
    end else begin
      names.push_back(test_name);
    end
    foreach (names[i]) run_test(names[i]);

    drain();
    $display("%s: %0d passed, %0d failed", test_name, checks - errors, errors);
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "lane testbench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
