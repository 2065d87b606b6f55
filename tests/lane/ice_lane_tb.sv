`timescale 1ns / 1ps

module ice_lane_tb;

  import ice_pkg::*;

  // CLOCK AND DEVICE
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
  logic rsp_tag;
  logic [127:0] rsp_data;
  logic [3:0] scan_out;

  always #0.5 clk = !clk;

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
    .rsp_tag(rsp_tag),
    .rsp_data(rsp_data),
    .scan_en(1'b0),
    .scan_in(4'h0),
    .scan_out(scan_out)
  );

  int errors = 0;
  int checks = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // AES MODEL
  logic [7:0] sbox [256];

  function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product ^= a;
      a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  initial begin
    for (int x = 0; x < 256; x++) begin
      logic [7:0] inverse;
      logic [7:0] s;
      inverse = '0;
      for (int y = 1; y < 256; y++) begin
        if (gf_multiply(8'(x), 8'(y)) == 8'h01) inverse = 8'(y);
      end
      s = inverse ^ {inverse[6:0], inverse[7]} ^ {inverse[5:0], inverse[7:6]}
        ^ {inverse[4:0], inverse[7:5]} ^ {inverse[3:0], inverse[7:4]} ^ 8'h63;
      sbox[x] = s;
    end
  end

  function automatic logic [127:0] aes_encrypt(logic [127:0] block, logic [127:0] round_keys [15], int rounds);
    logic [7:0] state [16];
    logic [7:0] next [16];
    logic [127:0] result;
    for (int b = 0; b < 16; b++) state[b] = block[127 - 8 * b -: 8] ^ round_keys[0][127 - 8 * b -: 8];
    for (int round = 1; round <= rounds; round++) begin
      for (int b = 0; b < 16; b++) state[b] = sbox[state[b]];
      for (int row = 0; row < 4; row++)
        for (int column = 0; column < 4; column++)
          next[row + 4 * column] = state[row + 4 * ((column + row) % 4)];
      state = next;
      if (round != rounds) begin
        for (int column = 0; column < 4; column++)
          for (int row = 0; row < 4; row++)
            next[row + 4 * column] = gf_multiply(state[row + 4 * column], 8'h02)
                                   ^ gf_multiply(state[(row + 1) % 4 + 4 * column], 8'h03)
                                   ^ state[(row + 2) % 4 + 4 * column]
                                   ^ state[(row + 3) % 4 + 4 * column];
        state = next;
      end
      for (int b = 0; b < 16; b++) state[b] ^= round_keys[round][127 - 8 * b -: 8];
    end
    for (int b = 0; b < 16; b++) result[127 - 8 * b -: 8] = state[b];
    return result;
  endfunction

  // FIPS 197, Section 5.2
  task automatic expand_key(logic [255:0] key, logic aes256, output logic [127:0] round_keys [15]);
    logic [31:0] words [60];
    logic [7:0] rcon = 8'h01;
    int nk = aes256 ? 8 : 4;
    int total = aes256 ? 60 : 44;
    for (int i = 0; i < nk; i++) words[i] = key[255 - 32 * i -: 32];
    for (int i = nk; i < total; i++) begin
      logic [31:0] t = words[i - 1];
      if (i % nk == 0) begin
        t = {sbox[t[23:16]], sbox[t[15:8]], sbox[t[7:0]], sbox[t[31:24]]} ^ {rcon, 24'h0};
        rcon = gf_multiply(rcon, 8'h02);
      end else if (nk == 8 && i % nk == 4) begin
        t = {sbox[t[31:24]], sbox[t[23:16]], sbox[t[15:8]], sbox[t[7:0]]};
      end
      words[i] = words[i - nk] ^ t;
    end
    for (int r = 0; r < 15; r++) round_keys[r] = (4 * r + 3 < total) ? {words[4 * r], words[4 * r + 1], words[4 * r + 2], words[4 * r + 3]} : '0;
  endtask

  function automatic logic [127:0] multiply_alpha(logic [127:0] tweak);
    logic [127:0] little;
    logic [127:0] result;
    for (int b = 0; b < 16; b++) little[8 * b +: 8] = tweak[127 - 8 * b -: 8];
    little = {little[126:0], 1'b0} ^ (tweak[7] ? 128'h87 : 128'h0);
    for (int b = 0; b < 16; b++) result[127 - 8 * b -: 8] = little[8 * b +: 8];
    return result;
  endfunction

  // LANE MODEL, UPDATED IN REQUEST ORDER
  logic [127:0] model_keys [8][15];
  logic [127:0] model_mac [64];
  logic [127:0] model_counter [64];
  logic [127:0] model_tweak [64];
  logic [128:0] expected [int];              // {tag, data} by reorder index
  int responses = 0;

  function automatic logic [127:0] model_encrypt(lane_req_t request, logic [127:0] block);
    return aes_encrypt(block, model_keys[request.key], request.aes256 ? 14 : 10);
  endfunction

  function automatic logic [127:0] next_counter(logic [127:0] counter);
    return {counter[127:24], counter[23:0] + 24'd1};
  endfunction

  task automatic expect_response(int rob, logic tag, logic [127:0] data);
    if (expected.exists(rob)) fail($sformatf("reorder index %0d used twice", rob));
    expected[rob] = {tag, data};
  endtask

  task automatic model_request(lane_req_t request);
    int slot = request.flow;
    logic [127:0] result;
    case (request.op)
      OP_KEY: model_keys[request.key][request.flow[3:0]] = request.data;
      OP_XTS_TWEAK: model_tweak[slot] = model_encrypt(request, request.data);
      OP_XTS_DATA: begin
        result = model_encrypt(request, request.data ^ model_tweak[slot]) ^ model_tweak[slot];
        expect_response(request.rob, 1'b0, result);
        model_tweak[slot] = multiply_alpha(model_tweak[slot]);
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

  task automatic model_reset();
    for (int k = 0; k < 8; k++) model_keys[k][0] = '0;
    expected.delete();
  endtask

  // REQUEST DRIVER
  // The wake is raised one cycle before the first request and held while the lane is busy.
  lane_req_t send_queue [$];
  bit driver_enable = 1'b1;
  int send_limit = 16;

  always @(negedge clk) begin
    if (driver_enable) begin
      if (send_queue.size() != 0 || busy) begin
        clk_en <= 1'b1;
      end else begin
        clk_en <= 1'b0;
      end
      if (send_queue.size() != 0 && clk_en) begin
        req_valid <= 1'b1;
        req <= send_queue[0];
      end else begin
        req_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (req_valid && req_ready) begin
      model_request(req);
      if (send_queue.size() != 0) void'(send_queue.pop_front());
    end
  end

  int next_rob = 0;

  task automatic send(logic [3:0] op, int flow, int key, logic aes256, logic [127:0] data);
    lane_req_t request;
    request.op = op;
    request.flow = 6'(flow);
    request.key = 3'(key);
    request.aes256 = aes256;
    request.rob = 9'(next_rob);
    request.data = data;
    if (op == OP_XTS_DATA || op == OP_CCM_DATA || op == OP_CCM_B0_FINAL || op == OP_CCM_AAD_FINAL) next_rob = (next_rob + 1) % 512;
    if (op == OP_CCM_DATA_FINAL) next_rob = (next_rob + 2) % 512;
    while (send_queue.size() >= send_limit) @(posedge clk);
    send_queue.push_back(request);
  endtask

  task automatic load_key(int slot, logic aes256, logic [255:0] key);
    logic [127:0] round_keys [15];
    expand_key(key, aes256, round_keys);
    for (int r = 0; r <= (aes256 ? 14 : 10); r++) send(OP_KEY, r, slot, aes256, round_keys[r]);
  endtask

  // RESPONSE MONITOR
  // The top ignores the lane while both are in reset, so neither does the monitor.
  logic in_reset = 1'b1;

  always @(posedge clk) in_reset <= !rst_n;

  always @(posedge clk) begin
    if (!in_reset && $isunknown({busy, req_ready, rsp_valid})) fail("lane control output unknown out of reset");
  end

  always @(posedge clk) begin
    if (rsp_valid && rsp_ready && !in_reset) begin
      checks++;
      responses++;
      if (!expected.exists(int'(rsp_rob))) begin
        fail($sformatf("unexpected response at %0d", rsp_rob));
      end else begin
        if (expected[int'(rsp_rob)] !== {rsp_tag, rsp_data}) begin
          fail($sformatf("response %0d: got %0b %h, expected %h", rsp_rob, rsp_tag, rsp_data, expected[int'(rsp_rob)]));
        end
        expected.delete(int'(rsp_rob));
      end
    end
  end

  // RESPONSE READY PATTERNS
  bit random_ready = 1'b0;
  bit sparse_stall = 1'b0;

  always @(negedge clk) begin
    if (random_ready) rsp_ready <= $urandom_range(0, 2) != 0;
    else if (sparse_stall) rsp_ready <= cycle % 50 != 0;
  end

  task automatic drain(int limit = 4000);
    int start = int'(cycle);
    while (send_queue.size() != 0 || expected.size() != 0 || busy) begin
      @(posedge clk);
      if (int'(cycle) - start > limit) begin
        fail($sformatf("lane did not drain: %0d requests, %0d responses outstanding", send_queue.size(), expected.size()));
        expected.delete();
        send_queue.delete();
        break;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  // STRUCTURAL MONITORS
  int most_keys_in_loop = 0;
  logic watch_chain = 1'b0;
  int chain_slot = 0;
  longint last_chain_entry = -1;
  int longest_chain = 0;
  int chain_steps = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (busy && !dut.gate_enable) fail("clock gate closed while busy");
      if (!dut.busy && (dut.u_key_store.u_sram.u_macro.ce_in || dut.u_context.u_ctx0.u_sram.u_macro.ce_in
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

  // RESULTS TABLE
  string result_names [$];
  string result_values [$];

  task automatic record(string name, string value);
    result_names.push_back(name);
    result_values.push_back(value);
    $display("RESULT %s: %s", name, value);
  endtask

  // TESTS
  localparam logic [255:0] FIPS_KEY_128 = {128'h000102030405060708090a0b0c0d0e0f, 128'h0};
  localparam logic [255:0] FIPS_KEY_256 = 256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f;
  localparam logic [127:0] FIPS_PLAINTEXT = 128'h00112233445566778899aabbccddeeff;
  localparam logic [127:0] FIPS_CIPHER_128 = 128'h69c4e0d86a7b0430d8cdb78070b4c55a;
  localparam logic [127:0] FIPS_CIPHER_256 = 128'h8ea2b7ca516745bfeafc49904b496089;

  logic [255:0] random_keys [8];
  logic key_aes256 [8];

  function automatic logic [127:0] random_block();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // AES through the CTR half of a CCM data op: A0 is the block less one, so A1 is the block.
  task automatic test_fips();
    int rob128;
    int rob256;
    logic [127:0] round_keys [15];
    expand_key(FIPS_KEY_128, 1'b0, round_keys);
    if (aes_encrypt(FIPS_PLAINTEXT, round_keys, 10) !== FIPS_CIPHER_128) fail("model disagrees with FIPS 197 C.1");
    expand_key(FIPS_KEY_256, 1'b1, round_keys);
    if (aes_encrypt(FIPS_PLAINTEXT, round_keys, 14) !== FIPS_CIPHER_256) fail("model disagrees with FIPS 197 C.3");

    load_key(0, 1'b0, FIPS_KEY_128);
    load_key(1, 1'b1, FIPS_KEY_256);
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
    record("FIPS 197 C.1 and C.3 through the lane", errors == 0 ? "pass" : "FAIL");
  endtask

  task automatic load_random_keys();
    for (int k = 2; k < 8; k++) begin
      random_keys[k] = {random_block(), random_block()};
      key_aes256[k] = k % 2 == 0;
      load_key(k, key_aes256[k], random_keys[k]);
    end
    key_aes256[0] = 1'b0;
    key_aes256[1] = 1'b1;
    drain();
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
    if (most_keys_in_loop < 4) fail($sformatf("at most %0d key slots in the loop at once", most_keys_in_loop));
    record("four key slots in the loop at once", $sformatf("%0d key slots, %s", most_keys_in_loop, errors == earlier_errors ? "pass" : "FAIL"));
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
    overall = real'(times[blocks - 1] - times[0]) / real'(blocks - 1);
    steady = real'(times[blocks - 1] - times[blocks - 353]) / 352.0;
    if (steady > limit + 0.001) fail($sformatf("%s at %0.3f cycles a block", name, steady));
    record(name, $sformatf("%0.3f steady, %0.3f overall, %s", steady, overall, errors == earlier_errors ? "pass" : "FAIL"));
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

  task automatic ccm_record(int slot, int key, logic aes256, int aad_blocks, int payload_blocks);
    logic [127:0] nonce = random_block();
    send(OP_CCM_A0, slot, key, aes256, {8'h02, nonce[119:24], 24'h0});
    if (aad_blocks == 0 && payload_blocks == 0) begin
      send(OP_CCM_B0_FINAL, slot, key, aes256, random_block());
      return;
    end
    send(OP_CCM_B0, slot, key, aes256, random_block());
    for (int i = 0; i < aad_blocks; i++) begin
      send((i == aad_blocks - 1 && payload_blocks == 0) ? OP_CCM_AAD_FINAL : OP_CCM_AAD, slot, key, aes256, random_block());
    end
    for (int i = 0; i < payload_blocks; i++) begin
      send(i == payload_blocks - 1 ? OP_CCM_DATA_FINAL : OP_CCM_DATA, slot, key, aes256, random_block());
    end
  endtask

  task automatic test_ccm_chain();
    int earlier_errors = errors;
    chain_slot = 30;
    longest_chain = 0;
    chain_steps = 0;
    last_chain_entry = -1;
    watch_chain = 1'b1;
    ccm_record(30, 1, 1'b1, 1, 24);
    drain();
    watch_chain = 1'b0;
    if (longest_chain > 32) fail($sformatf("CCM chain of %0d cycles", longest_chain));
    record("CCM-AES-256 chain, cycles between MAC blocks", $sformatf("%0d at most over %0d steps, %s", longest_chain, chain_steps, errors == earlier_errors ? "pass" : "FAIL"));

    earlier_errors = errors;
    chain_slot = 31;
    longest_chain = 0;
    chain_steps = 0;
    last_chain_entry = -1;
    watch_chain = 1'b1;
    ccm_record(31, 3, 1'b0, 2, 12);
    drain();
    watch_chain = 1'b0;
    record("CCM-AES-128 chain, cycles between MAC blocks", $sformatf("%0d at most over %0d steps, %s", longest_chain, chain_steps, errors == earlier_errors ? "pass" : "FAIL"));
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
    record("mixed XTS and CCM records", $sformatf("%0d records, %0d responses, %s", records, responses - start, errors == earlier_errors ? "pass" : "FAIL"));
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
    record("key size change on one slot", errors == earlier_errors ? "pass" : "FAIL");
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
    record("key slot loaded under traffic on other slots", errors == earlier_errors ? "pass" : "FAIL");
  endtask

  task automatic test_response_stall();
    int earlier_errors = errors;
    int start = responses;
    int most = 0;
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
    record("rsp_ready low for 600 cycles", $sformatf("%0d of 48 responses, %s", responses - start, errors == earlier_errors ? "pass" : "FAIL"));
  endtask

  task automatic test_reset_in_traffic();
    int earlier_errors = errors;
    int taken_at;
    for (int i = 0; i < 4; i++) send(OP_XTS_TWEAK, 20 + i, 1, 1'b1, random_block());
    for (int n = 0; n < 40; n++) send(OP_XTS_DATA, 20 + n % 4, 1, 1'b1, random_block());
    repeat (60) @(posedge clk);

    // Reset with the wake held low.
    @(negedge clk);
    driver_enable = 1'b0;
    req_valid = 1'b0;
    clk_en = 1'b0;
    rst_n = 1'b0;
    send_queue.delete();
    repeat (3) @(posedge clk);
    model_reset();
    repeat (4) begin
      @(posedge clk);
      if (req_ready) fail("req_ready high in reset");
      if (rsp_valid) fail("rsp_valid high in reset");
    end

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
    record("reset in traffic, request in the first cycle after", $sformatf("taken at cycle %0d after reset, %s", taken_at, errors == earlier_errors ? "pass" : "FAIL"));
  endtask

  // Idle with the wake low: the lane must hold its state and wake for the next request.
  task automatic test_idle_wake();
    int earlier_errors = errors;
    drain();
    repeat (20) @(posedge clk);
    if (dut.gate_enable) fail("clock gate open while idle");
    send(OP_XTS_DATA, 41, 1, 1'b1, random_block());
    drain();
    record("idle with the gate closed, then a request", errors == earlier_errors ? "pass" : "FAIL");
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    test_fips();
    load_random_keys();
    test_four_keys();
    test_xts_rate();
    test_ccm_chain();
    test_size_change();
    test_key_under_traffic();
    test_response_stall();
    test_mixed(200);
    test_reset_in_traffic();
    test_idle_wake();

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) $fatal(1, "lane testbench failed");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "lane testbench timed out");
  end

endmodule
