// Directed unit test of the top level: records, errors, back-pressure and the register ring.
`timescale 1ns / 1ps

module ice_top_tb;

  // CLOCKS
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;

  always #0.5 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  // DUT
  logic s_axis_tvalid = 0;
  logic s_axis_tready;
  logic [127:0] s_axis_tdata = 0;
  logic [7:0] s_axis_tid = 0;
  logic s_axis_tlast = 0;
  logic m_axis_tvalid;
  logic m_axis_tready = 0;
  logic [127:0] m_axis_tdata;
  logic [7:0] m_axis_tid;
  logic m_axis_tlast;
  logic [1:0] m_axis_tuser;
  logic ring_in_valid = 0;
  logic [31:0] ring_in_data = 0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [19:0] scan_in = 0;
  logic [19:0] scan_out;

  caraway_ice dut (.*);

  int errors = 0;

  task automatic fail(input string text);
    $display("FAIL %0t: %s", $time, text);
    errors++;
  endtask

  // AES KEY EXPANSION
  logic [7:0] sbox [256];

  function automatic logic [7:0] gmul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] p = 0;
    for (int i = 0; i < 8; i++) begin
      if (b[0]) p ^= a;
      a = a[7] ? ((a << 1) ^ 8'h1b) : (a << 1);
      b = b >> 1;
    end
    return p;
  endfunction

  initial
    for (int x = 0; x < 256; x++) begin
      logic [7:0] inv;
      inv = (x == 0) ? 8'h00 : 8'h01;
      if (x != 0)
        for (int k = 0; k < 254; k++) inv = gmul(inv, 8'(x));
      sbox[x] = inv ^ {inv[6:0], inv[7]} ^ {inv[5:0], inv[7:6]} ^ {inv[4:0], inv[7:5]} ^ {inv[3:0], inv[7:4]} ^ 8'h63;
    end

  function automatic logic [31:0] sub_word(input logic [31:0] w);
    return {sbox[w[31:24]], sbox[w[23:16]], sbox[w[15:8]], sbox[w[7:0]]};
  endfunction

  // Round keys 0 to 14 of a 128-bit (upper half of key) or 256-bit key.
  function automatic void expand_key(input logic [255:0] key, input bit aes256, output logic [127:0] round_key [15]);
    logic [31:0] w [60];
    logic [7:0] rcon;
    int nk;
    int total;
    nk = aes256 ? 8 : 4;
    total = aes256 ? 60 : 44;
    for (int i = 0; i < nk; i++) w[i] = key[255 - 32 * i -: 32];
    rcon = 8'h01;
    for (int i = nk; i < total; i++) begin
      logic [31:0] t;
      t = w[i - 1];
      if (i % nk == 0) begin
        t = sub_word({t[23:0], t[31:24]}) ^ {rcon, 24'h0};
        rcon = gmul(rcon, 8'h02);
      end else if (nk == 8 && i % nk == 4)
        t = sub_word(t);
      w[i] = w[i - nk] ^ t;
    end
    for (int r = 0; r < total / 4; r++)
      round_key[r] = {w[4 * r], w[4 * r + 1], w[4 * r + 2], w[4 * r + 3]};
  endfunction

  // Encryption for the expected records
  function automatic logic [127:0] encrypt(input logic [255:0] key, input bit aes256, input logic [127:0] block);
    logic [127:0] round_key [15];
    logic [7:0] b [16];
    logic [7:0] t [16];
    int rounds;
    expand_key(key, aes256, round_key);
    rounds = aes256 ? 14 : 10;
    block ^= round_key[0];
    for (int r = 1; r <= rounds; r++) begin
      for (int k = 0; k < 16; k++) b[k] = sbox[block[127 - 8 * k -: 8]];
      for (int c = 0; c < 4; c++)
        for (int w = 0; w < 4; w++)
          t[w + 4 * c] = b[w + 4 * ((c + w) % 4)];
      if (r != rounds)
        for (int c = 0; c < 4; c++) begin
          logic [7:0] a0, a1, a2, a3;
          a0 = t[4 * c];
          a1 = t[4 * c + 1];
          a2 = t[4 * c + 2];
          a3 = t[4 * c + 3];
          t[4 * c] = gmul(a0, 2) ^ gmul(a1, 3) ^ a2 ^ a3;
          t[4 * c + 1] = a0 ^ gmul(a1, 2) ^ gmul(a2, 3) ^ a3;
          t[4 * c + 2] = a0 ^ a1 ^ gmul(a2, 2) ^ gmul(a3, 3);
          t[4 * c + 3] = gmul(a0, 3) ^ a1 ^ a2 ^ gmul(a3, 2);
        end
      for (int k = 0; k < 16; k++) block[127 - 8 * k -: 8] = t[k];
      block ^= round_key[r];
    end
    return block;
  endfunction

  // Multiplication by alpha, little-endian as in IEEE Std 1619.
  function automatic logic [127:0] times_alpha(input logic [127:0] tweak);
    logic [7:0] t [16];
    logic carry;
    for (int k = 0; k < 16; k++) t[k] = tweak[127 - 8 * k -: 8];
    carry = t[15][7];
    for (int k = 15; k > 0; k--) t[k] = {t[k][6:0], t[k - 1][7]};
    t[0] = {t[0][6:0], 1'b0} ^ (carry ? 8'h87 : 8'h00);
    for (int k = 0; k < 16; k++) tweak[127 - 8 * k -: 8] = t[k];
    return tweak;
  endfunction

  // REGISTER RING
  localparam logic [15:0] KEY_DATA = 16'h0100;
  localparam logic [15:0] KEY_COMMIT = 16'h0104;
  localparam logic [15:0] TABLE_READ = 16'h0105;
  localparam logic [15:0] STATUS = 16'h0106;
  localparam logic [15:0] READ_DATA = 16'h0107;

  int refused = 0;

  // Each word leaves the node one ring_clk cycle after it arrives.
  task automatic ring_packet(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output bit accepted, output logic [31:0] data_back);
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1;
    ring_in_data = {4'h1, 1'b0, write, 10'h0, address};
    @(posedge ring_clk);
    #0.1;
    ring_in_data = data;
    @(posedge ring_clk);
    if (!ring_out_valid || ring_out_data[31:28] != 4'h1 || ring_out_data[26] != write || ring_out_data[15:0] != address)
      fail("ring command word lost or changed");
    accepted = ring_out_data[27];
    #0.1;
    ring_in_valid = 0;
    ring_in_data = 0;
    @(posedge ring_clk);
    if (!ring_out_valid)
      fail("ring data word lost");
    data_back = ring_out_data;
    if (write && data_back != data)
      fail("ring data word of a write changed");
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    bit accepted;
    logic [31:0] back;
    int tries = 0;
    do begin
      ring_packet(1, address, data, accepted, back);
      if (!accepted) refused++;
      tries++;
    end while (!accepted && tries < 1000);
    if (!accepted) fail($sformatf("ring write to %h never accepted", address));
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    bit accepted;
    ring_packet(0, address, 32'hdead_beef, accepted, data);
    if (!accepted) fail($sformatf("ring read of %h not accepted", address));
  endtask

  // Keys and flow entries as last written, for the full reload after a core reset.
  typedef struct {
    int lane;
    int slot;
    logic [255:0] key;
    bit aes256;
  } key_load_t;

  key_load_t loaded_keys [int];
  logic [31:0] written_flows [int];

  task automatic load_key(input int lane, input int slot, input logic [255:0] key, input bit aes256);
    logic [127:0] round_key [15];
    loaded_keys[8 * lane + slot] = '{lane, slot, key, aes256};
    expand_key(key, aes256, round_key);
    for (int r = 0; r <= (aes256 ? 14 : 10); r++) begin
      for (int j = 0; j < 4; j++)
        ring_write(KEY_DATA + 16'(j), round_key[r][127 - 32 * j -: 32]);
      ring_write(KEY_COMMIT, 32'(lane) | (32'(slot) << 2) | (32'(r) << 5));
    end
  endtask

  task automatic write_flow(input int flow, input logic [31:0] value);
    ring_write(16'(flow), value);
    written_flows[flow] = value;
  endtask

  function automatic logic [31:0] entry(input bit ccm, input bit aes256, input int lane, input int slot,
                                        input int data_key, input int tweak_key);
    return 32'h1 | (32'(ccm) << 1) | (32'(aes256) << 2) | (32'(lane) << 3) | (32'(slot) << 5)
         | (32'(data_key) << 11) | (32'(tweak_key) << 14);
  endfunction

  // STREAMS
  typedef struct {
    logic [127:0] data;                 // AES byte order
    logic [7:0] id;
    logic last;
    logic [1:0] user;
  } beat_t;

  beat_t expected [$];
  int received = 0;
  int output_stalls = 0;
  int ready_percent = 60;

  function automatic logic [127:0] reverse(input logic [127:0] block);
    for (int k = 0; k < 16; k++) reverse[8 * k +: 8] = block[127 - 8 * k -: 8];
  endfunction

  task automatic expect_beat(input logic [127:0] data, input logic [7:0] id, input logic last, input logic [1:0] user);
    beat_t b;
    b.data = data;
    b.id = id;
    b.last = last;
    b.user = user;
    expected.push_back(b);
  endtask

  int gap_percent = 25;
  int sent = 0;

  task automatic send(input logic [127:0] data, input logic [7:0] id, input logic last);
    if ($urandom % 100 < gap_percent)
      repeat (1 + $urandom % 3) @(posedge clk);
    #0.1;
    s_axis_tvalid = 1;
    s_axis_tdata = reverse(data);
    s_axis_tid = id;
    s_axis_tlast = last;
    do @(posedge clk); while (!s_axis_tready);
    #0.1;
    s_axis_tvalid = 0;
    sent++;
  endtask

  // Output checker with random back-pressure
  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      if (expected.size() == 0)
        fail($sformatf("unexpected output beat, tid %0d", m_axis_tid));
      else begin
        beat_t b;
        b = expected.pop_front();
        if (m_axis_tdata !== reverse(b.data) || m_axis_tid !== b.id || m_axis_tlast !== b.last || m_axis_tuser !== b.user)
          fail($sformatf("output beat %0d: got %h tid %0d last %b user %b, expected %h tid %0d last %b user %b",
                         received, reverse(m_axis_tdata), m_axis_tid, m_axis_tlast, m_axis_tuser,
                         b.data, b.id, b.last, b.user));
      end
      received++;
    end
    if (m_axis_tvalid && !m_axis_tready)
      output_stalls++;
    #0.1;
    m_axis_tready = ($urandom % 100) < ready_percent;
  end

  // AXI4-Stream rule: data holds while valid waits for ready
  logic held_valid = 0;
  logic [138:0] held_beat;

  always @(posedge clk) begin
    if (held_valid && (!m_axis_tvalid || {m_axis_tdata, m_axis_tid, m_axis_tlast, m_axis_tuser} !== held_beat))
      fail("output beat changed before it was taken");
    held_valid <= m_axis_tvalid && !m_axis_tready;
    held_beat <= {m_axis_tdata, m_axis_tid, m_axis_tlast, m_axis_tuser};
  end

  task automatic drain(input int limit);
    int cycles = 0;
    while (expected.size() != 0 && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (expected.size() != 0)
      fail($sformatf("%0d output beats missing", expected.size()));
  endtask

  // TEST VECTORS
  // XTS-AES-128: keys 10..1f and 90..9f, data unit 5, plaintext 00..1f.
  localparam logic [127:0] XTS128_TWEAK = 128'h05000000_00000000_00000000_00000000;
  localparam logic [127:0] XTS128_P0 = 128'h00010203_04050607_08090a0b_0c0d0e0f;
  localparam logic [127:0] XTS128_P1 = 128'h10111213_14151617_18191a1b_1c1d1e1f;
  localparam logic [127:0] XTS128_C0 = 128'h4286dbdf_94feb85d_47347f6b_63352e20;
  localparam logic [127:0] XTS128_C1 = 128'ha3a737eb_08c8dc4a_0a080a17_1db1e262;

  // XTS-AES-128, IEEE Std 1619-2007 Annex B, vector 1: zero keys, data unit 0, zero plaintext.
  localparam logic [127:0] IEEE_C0 = 128'h917cf69e_bd68b2ec_9b9fe9a3_eadda692;
  localparam logic [127:0] IEEE_C1 = 128'hcd43d2f5_9598ed85_8c02c265_2fbf922e;

  // XTS-AES-256: keys 00..1f and 40..5f, data unit 0x1234.
  localparam logic [127:0] XTS256_TWEAK = 128'h34120000_00000000_00000000_00000000;
  localparam logic [127:0] XTS256_P [3] = '{128'h030a1118_1f262d34_3b424950_575e656c,
                                            128'h737a8188_8f969da4_abb2b9c0_c7ced5dc,
                                            128'he3eaf1f8_ff060d14_1b222930_373e454c};
  localparam logic [127:0] XTS256_C [3] = '{128'h3d111ae5_339c1440_69167387_0b923757,
                                            128'h61946fcc_e5fb465c_4e06c745_16905dcf,
                                            128'h6d0e0272_5e830c46_b005dcc8_9a46b609};

  // CCM-AES-128: key 40..4f, nonce 10..1b, AAD 80..93 (20 bytes), payload 20..3f.
  localparam logic [127:0] CCM128_C0 = 128'he3b201a9_f5b71a7a_9b1ceaec_cd97e70b;
  localparam logic [127:0] CCM128_C1 = 128'h6176aad9_a4428aa5_541bd1d4_16fa0ce3;
  localparam logic [127:0] CCM128_TAG = 128'h42f7235a_0cc000e9_5e0754e8_b8c8236b;

  // CCM-AES-256: key 60..7f, nonce a0..ab, AAD c0..cd (14 bytes), no payload.
  localparam logic [127:0] CCM256_AAD_TAG = 128'h9075e486_215c025a_4a9cf89c_7005d269;

  // CCM-AES-256: key 60..7f, nonce a0..ab, AAD d0..df (16 bytes), payload 70..7f.
  localparam logic [127:0] CCM256_C0 = 128'he590df08_e8cb4589_af22caec_f1e92409;
  localparam logic [127:0] CCM256_TAG = 128'h089f6587_aa9cc88e_663946ed_042f4f63;

  // CCM-AES-128: key 40..4f, nonce 30..3b, no AAD, no payload; then payload 50..5f.
  localparam logic [127:0] CCM128_EMPTY_TAG = 128'h060a807a_113db68f_319a029f_d206dc7f;
  localparam logic [127:0] CCM128_NOAAD_C0 = 128'h294b9583_b8656bcc_b58fdba2_50b9bc72;
  localparam logic [127:0] CCM128_NOAAD_TAG = 128'h4349d575_ce444b58_f19404c6_d20de527;

  function automatic logic [127:0] ramp(input logic [7:0] first);
    for (int k = 0; k < 16; k++) ramp[127 - 8 * k -: 8] = first + 8'(k);
  endfunction

  // CCM header: 12-byte nonce from a ramp, then a and p.
  function automatic logic [127:0] header(input logic [7:0] nonce, input logic [15:0] a, input logic [15:0] p);
    logic [127:0] block;
    block = ramp(nonce);
    return {block[127:32], a, p};
  endfunction

  // AAD beat: the first bytes from a ramp, the rest filled with a byte the formatter must clear.
  function automatic logic [127:0] aad(input logic [7:0] first, input int count, input int offset, input logic [7:0] fill);
    logic [127:0] block;
    block = {16{fill}};
    for (int k = 0; k < count; k++) block[127 - 8 * (offset + k) -: 8] = first + 8'(k);
    return block;
  endfunction

  task automatic wait_idle();
    logic [31:0] status;
    int tries = 0;
    do begin
      ring_read(STATUS, status);
      tries++;
    end while (status[2] && tries < 100);
    if (status[2]) fail("ring requests never finished");
  endtask

  // INTERLEAVED RECORDS
  // Each flow has its own list of beats, each beat with the outputs it produces.
  typedef struct {
    logic [127:0] data;
    logic last;
    int outputs;
    logic [127:0] out_data [2];
    logic [1:0] out_user [2];
  } input_beat_t;

  typedef struct {
    bit ccm;
    bit aes256;
    logic [255:0] data_key;
    logic [255:0] tweak_key;
  } flow_config_t;

  input_beat_t pending [256][$];
  flow_config_t flow_config [256];

  function automatic input_beat_t plain_beat(input logic [127:0] data, input logic last);
    input_beat_t b;
    b.data = data;
    b.last = last;
    b.outputs = 0;
    return b;
  endfunction

  function automatic logic [127:0] random_block();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic make_xts(input int flow, input int blocks, input bit error_end);
    flow_config_t f;
    logic [127:0] tweak;
    logic [127:0] t;
    input_beat_t b;
    f = flow_config[flow];
    tweak = random_block();
    if (error_end) begin
      b = plain_beat(tweak, 1);
      b.outputs = 1;
      b.out_data[0] = 0;
      b.out_user[0] = 2'b10;
      pending[flow].push_back(b);
      return;
    end
    pending[flow].push_back(plain_beat(tweak, 0));
    t = encrypt(f.tweak_key, f.aes256, tweak);
    for (int j = 0; j < blocks; j++) begin
      logic [127:0] p;
      p = random_block();
      b = plain_beat(p, j == blocks - 1);
      b.outputs = 1;
      b.out_data[0] = encrypt(f.data_key, f.aes256, p ^ t) ^ t;
      b.out_user[0] = 2'b00;
      pending[flow].push_back(b);
      t = times_alpha(t);
    end
  endtask

  // A CCM record with a bytes of AAD and the given payload blocks; cut ends it early in its AAD.
  task automatic make_ccm(input int flow, input int a, input int blocks, input bit cut);
    flow_config_t f;
    logic [95:0] nonce;
    logic [7:0] aad_stream [$];
    logic [127:0] x;
    logic [127:0] s0;
    logic [127:0] block;
    input_beat_t b;
    int aad_beats;
    f = flow_config[flow];
    nonce = {$urandom, $urandom, $urandom};
    aad_beats = (a == 0) ? 0 : (a + 2 + 15) / 16;
    if (cut && aad_beats < 2) cut = 0;

    b = plain_beat({nonce, 16'(a), 16'(16 * blocks)}, aad_beats == 0 && blocks == 0);
    x = encrypt(f.data_key, f.aes256, {(a != 0) ? 8'h7a : 8'h3a, nonce, 8'h00, 16'(16 * blocks)});
    s0 = encrypt(f.data_key, f.aes256, {8'h02, nonce, 24'h0});
    if (b.last) begin
      b.outputs = 1;
      b.out_data[0] = x ^ s0;
      b.out_user[0] = 2'b01;
    end
    pending[flow].push_back(b);

    // Formatted AAD: length, bytes, zero pad; the beats carry garbage where the formatter writes.
    aad_stream.push_back(8'(a >> 8));
    aad_stream.push_back(8'(a));
    for (int k = 0; k < a; k++) aad_stream.push_back(8'($urandom));
    while (aad_stream.size() % 16 != 0) aad_stream.push_back(8'h00);
    for (int j = 0; j < aad_beats; j++) begin
      logic [127:0] beat;
      for (int k = 0; k < 16; k++) begin
        block[127 - 8 * k -: 8] = aad_stream[16 * j + k];
        beat[127 - 8 * k -: 8] = aad_stream[16 * j + k];
        if ((j == 0 && k < 2) || 16 * j + k >= a + 2)
          beat[127 - 8 * k -: 8] = 8'($urandom);
      end
      x = encrypt(f.data_key, f.aes256, x ^ block);
      b = plain_beat(beat, 0);
      if (cut && j == 0) begin
        b.last = 1;
        b.outputs = 1;
        b.out_data[0] = 0;
        b.out_user[0] = 2'b10;
        pending[flow].push_back(b);
        return;
      end
      if (j == aad_beats - 1 && blocks == 0) begin
        b.last = 1;
        b.outputs = 1;
        b.out_data[0] = x ^ s0;
        b.out_user[0] = 2'b01;
      end
      pending[flow].push_back(b);
    end

    for (int j = 0; j < blocks; j++) begin
      logic [127:0] p;
      p = random_block();
      b = plain_beat(p, j == blocks - 1);
      b.outputs = 1;
      b.out_data[0] = p ^ encrypt(f.data_key, f.aes256, {8'h02, nonce, 24'(j + 1)});
      b.out_user[0] = 2'b00;
      x = encrypt(f.data_key, f.aes256, x ^ p);
      if (j == blocks - 1) begin
        b.outputs = 2;
        b.out_data[1] = x ^ s0;
        b.out_user[1] = 2'b01;
      end
      pending[flow].push_back(b);
    end
  endtask

  task automatic send_pending(input int flow);
    input_beat_t b;
    b = pending[flow].pop_front();
    for (int k = 0; k < b.outputs; k++)
      expect_beat(b.out_data[k], 8'(flow), b.last && k == b.outputs - 1, b.out_user[k]);
    send(b.data, 8'(flow), b.last);
  endtask

  // SEQUENCE
  logic [31:0] value;
  int edges;

  initial begin
    // Reset release: the port may open on the fourth clk edge after rst_n rises.
    #30.3;
    ring_rst_n = 1;
    rst_n = 1;
    edges = 0;
    while (!s_axis_tready && edges < 20) begin
      @(posedge clk);
      #0.01;
      edges++;
    end
    if (edges != 4)
      fail($sformatf("s_axis_tready rose %0d edges after rst_n, expected 4", edges));
    repeat (20) @(posedge ring_clk);

    // Both resets leave lost and reset_seen set until software clears them.
    ring_read(STATUS, value);
    if (value != 32'h21)
      fail($sformatf("STATUS after reset %h", value));
    ring_write(STATUS, 32'h21);
    ring_read(STATUS, value);
    if (value != 32'h0)
      fail($sformatf("STATUS %h after clearing lost and reset_seen", value));

    // Error record on a flow that was never written
    send(128'h0, 8'd9, 0);
    send(128'h1, 8'd9, 1);
    expect_beat(128'h0, 8'd9, 1, 2'b10);
    drain(200);

    // Keys
    load_key(1, 0, {ramp(8'h10), 128'h0}, 0);
    load_key(1, 1, {ramp(8'h90), 128'h0}, 0);
    load_key(2, 0, {ramp(8'h00), ramp(8'h10)}, 1);
    load_key(2, 1, {ramp(8'h40), ramp(8'h50)}, 1);
    load_key(0, 2, {ramp(8'h40), 128'h0}, 0);
    load_key(3, 3, {ramp(8'h60), ramp(8'h70)}, 1);
    load_key(3, 4, 256'h0, 0);

    // Flow table
    write_flow(5, entry(0, 0, 1, 3, 0, 1));
    write_flow(6, entry(0, 1, 2, 4, 0, 1));
    write_flow(7, entry(1, 0, 0, 5, 2, 0));
    write_flow(8, entry(1, 1, 3, 6, 3, 0));
    write_flow(10, entry(1, 0, 0, 7, 2, 0));
    write_flow(11, entry(0, 0, 3, 8, 4, 4));
    wait_idle();

    ring_write(TABLE_READ, 32'h5);
    wait_idle();
    ring_read(STATUS, value);
    if (!value[4])
      fail("read_valid not set after TABLE_READ");
    ring_read(READ_DATA, value);
    if (value != entry(0, 0, 1, 3, 0, 1))
      fail($sformatf("READ_DATA %h", value));
    ring_write(TABLE_READ, 32'h8);
    wait_idle();
    ring_read(READ_DATA, value);
    if (value != (entry(1, 1, 3, 6, 3, 0) & ~32'h1c000))
      fail($sformatf("READ_DATA of a CCM flow %h", value));

    // Records interleaved beat by beat over four lanes
    send(XTS128_TWEAK, 8'd5, 0);
    send(XTS256_TWEAK, 8'd6, 0);
    send(header(8'h10, 16'd20, 16'd32), 8'd7, 0);
    send(header(8'ha0, 16'd14, 16'd0), 8'd8, 0);
    send(XTS128_P0, 8'd5, 0);
    expect_beat(XTS128_C0, 8'd5, 0, 2'b00);
    send(XTS256_P[0], 8'd6, 0);
    expect_beat(XTS256_C[0], 8'd6, 0, 2'b00);
    send(aad(8'h80, 14, 2, 8'hee), 8'd7, 0);
    send(aad(8'hc0, 14, 2, 8'h55), 8'd8, 1);
    expect_beat(CCM256_AAD_TAG, 8'd8, 1, 2'b01);
    send(XTS128_P1, 8'd5, 1);
    expect_beat(XTS128_C1, 8'd5, 1, 2'b00);
    send(aad(8'h8e, 6, 0, 8'hcc), 8'd7, 0);
    send(XTS256_P[1], 8'd6, 0);
    expect_beat(XTS256_C[1], 8'd6, 0, 2'b00);
    send(ramp(8'h20), 8'd7, 0);
    expect_beat(CCM128_C0, 8'd7, 0, 2'b00);
    send(XTS256_P[2], 8'd6, 1);
    expect_beat(XTS256_C[2], 8'd6, 1, 2'b00);
    send(ramp(8'h30), 8'd7, 1);
    expect_beat(CCM128_C1, 8'd7, 0, 2'b00);
    expect_beat(CCM128_TAG, 8'd7, 1, 2'b01);
    drain(3000);

    // Tag-only records, AAD that fills its beat, and error records among them
    send(header(8'h30, 16'd0, 16'd0), 8'd10, 1);
    expect_beat(CCM128_EMPTY_TAG, 8'd10, 1, 2'b01);
    send(XTS128_TWEAK, 8'd5, 1);
    expect_beat(128'h0, 8'd5, 1, 2'b10);
    send(header(8'h30, 16'd0, 16'd15), 8'd10, 0);
    send(ramp(8'h00), 8'd10, 1);
    expect_beat(128'h0, 8'd10, 1, 2'b10);
    send(header(8'ha0, 16'd16, 16'd16), 8'd8, 0);
    send(aad(8'hd0, 14, 2, 8'h00), 8'd8, 0);
    send(aad(8'hde, 2, 0, 8'h77), 8'd8, 0);
    send(header(8'h30, 16'd0, 16'd16), 8'd10, 0);
    send(ramp(8'h70), 8'd8, 1);
    expect_beat(CCM256_C0, 8'd8, 0, 2'b00);
    expect_beat(CCM256_TAG, 8'd8, 1, 2'b01);
    send(ramp(8'h50), 8'd10, 1);
    expect_beat(CCM128_NOAAD_C0, 8'd10, 0, 2'b00);
    expect_beat(CCM128_NOAAD_TAG, 8'd10, 1, 2'b01);
    send(header(8'ha0, 16'd20, 16'd0), 8'd8, 0);
    send(aad(8'hc0, 14, 2, 8'h00), 8'd8, 1);
    expect_beat(128'h0, 8'd8, 1, 2'b10);
    drain(3000);

    // IEEE 1619 vector on lane 3 with zero keys, under heavy output back-pressure
    ready_percent = 15;
    send(128'h0, 8'd11, 0);
    send(128'h0, 8'd11, 0);
    expect_beat(IEEE_C0, 8'd11, 0, 2'b00);
    send(128'h0, 8'd11, 1);
    expect_beat(IEEE_C1, 8'd11, 1, 2'b00);
    drain(3000);
    ready_percent = 60;

    // Table write to a flow in mid-record: refused, entry kept, record finishes on the old entry
    send(XTS256_TWEAK, 8'd6, 0);
    send(XTS256_P[0], 8'd6, 0);
    expect_beat(XTS256_C[0], 8'd6, 0, 2'b00);
    ring_write(16'h0006, entry(0, 0, 0, 9, 5, 5));
    wait_idle();
    ring_read(STATUS, value);
    if (!value[1])
      fail("flow_busy not set by a table write in mid-record");
    ring_write(TABLE_READ, 32'h6);
    wait_idle();
    ring_read(READ_DATA, value);
    if (value != entry(0, 1, 2, 4, 0, 1))
      fail($sformatf("entry changed by a refused write: %h", value));
    send(XTS256_P[1], 8'd6, 1);
    expect_beat(XTS256_C[1], 8'd6, 1, 2'b00);
    drain(3000);
    ring_write(STATUS, 32'h2);
    ring_read(STATUS, value);
    if (value[1:0] != 2'b00)
      fail($sformatf("STATUS not cleared: %h", value));

    // Disable a flow: its next record is an error record
    write_flow(5, 32'h0);
    wait_idle();
    send(XTS128_TWEAK, 8'd5, 0);
    send(XTS128_P0, 8'd5, 0);
    send(XTS128_P1, 8'd5, 1);
    expect_beat(128'h0, 8'd5, 1, 2'b10);
    drain(1000);

    // Interleaved XTS and CCM records on sixteen flows, four a lane
    begin
      logic [255:0] lane_data_key [4];
      logic [255:0] lane_tweak_key [4];
      int lane_data_slot [4];
      int lane_tweak_slot [4];
      bit lane_aes256 [4];
      int lengths [7];
      int total;
      int start_beats;
      longint start_time;

      lane_data_key[0] = {ramp(8'h40), 128'h0};
      lane_data_key[1] = {ramp(8'h10), 128'h0};
      lane_data_key[2] = {ramp(8'h00), ramp(8'h10)};
      lane_data_key[3] = {ramp(8'h60), ramp(8'h70)};
      lane_tweak_key[0] = {ramp(8'h40), 128'h0};
      lane_tweak_key[1] = {ramp(8'h90), 128'h0};
      lane_tweak_key[2] = {ramp(8'h40), ramp(8'h50)};
      lane_tweak_key[3] = {ramp(8'h60), ramp(8'h70)};
      lane_data_slot = '{2, 0, 0, 3};
      lane_tweak_slot = '{2, 1, 1, 3};
      lane_aes256 = '{0, 0, 1, 1};
      lengths = '{0, 1, 14, 15, 16, 30, 40};

      for (int index = 0; index < 16; index++) begin
        int lane;
        int flow;
        flow = 32 + index;
        lane = index % 4;
        flow_config[flow].ccm = (index / 4) % 2;
        flow_config[flow].aes256 = lane_aes256[lane];
        flow_config[flow].data_key = lane_data_key[lane];
        flow_config[flow].tweak_key = lane_tweak_key[lane];
        write_flow(flow, entry(flow_config[flow].ccm, lane_aes256[lane], lane, 20 + index / 4,
                               lane_data_slot[lane], lane_tweak_slot[lane]));
      end
      wait_idle();

      // Phase 0 and 1 mix XTS and CCM records; phase 2 sends XTS records of eight blocks alone.
      for (int phase = 0; phase < 3; phase++) begin
        int start_sent;
        total = 0;
        for (int flow = 32; flow < 48; flow++)
          for (int r = 0; r < 10; r++) begin
            if (phase == 2) begin
              if (!flow_config[flow].ccm)
                make_xts(flow, 8, 0);
            end else if (flow_config[flow].ccm)
              make_ccm(flow, lengths[$urandom % 7], $urandom % 5, $urandom % 10 == 0);
            else
              make_xts(flow, 1 + $urandom % 8, $urandom % 12 == 0);
          end
        for (int flow = 32; flow < 48; flow++)
          total += pending[flow].size();
        gap_percent = 0;
        ready_percent = (phase == 1) ? 50 : 100;
        start_beats = received;
        start_sent = sent;
        start_time = $time;
        while (total != 0) begin
          int flow;
          do flow = 32 + $urandom % 16; while (pending[flow].size() == 0);
          send_pending(flow);
          total--;
        end
        drain(20000);
        $display("interleaved phase %0d: %0d input and %0d output beats in %0d cycles, tready %0d%%",
                 phase, sent - start_sent, received - start_beats, $time - start_time, ready_percent);
      end

      // Phase 3 takes the XTS flows in turn, so that every lane always has work.
      begin
        int start_sent;
        int order [8];
        order = '{32, 33, 34, 35, 40, 41, 42, 43};
        for (int k = 0; k < 8; k++)
          for (int r = 0; r < 10; r++)
            make_xts(order[k], 8, 0);
        start_beats = received;
        start_sent = sent;
        start_time = $time;
        for (int r = 0; r < 90; r++)
          for (int k = 0; k < 8; k++)
            send_pending(order[k]);
        drain(20000);
        $display("interleaved phase 3: %0d input and %0d output beats in %0d cycles, lanes in turn",
                 sent - start_sent, received - start_beats, $time - start_time);
      end
      gap_percent = 25;
      ready_percent = 60;
    end

    // Core reset in mid-traffic: ports close, ring writes are refused, enables are cleared
    begin
      bit accepted;
      logic [31:0] back;
      for (int flow = 32; flow < 48; flow++)
        if (!flow_config[flow].ccm)
          make_xts(flow, 8, 0);
      gap_percent = 0;
      for (int k = 0; k < 40; k++) begin
        int flow;
        do flow = 32 + $urandom % 16; while (pending[flow].size() == 0);
        send_pending(flow);
      end
      #0.3;
      rst_n = 0;
      repeat (3) @(posedge clk);
      #0.1;
      for (int k = 0; k < 20; k++) begin
        if (s_axis_tready || m_axis_tvalid)
          fail("a stream port is open during core reset");
        @(posedge clk);
        #0.1;
      end
      ring_packet(1, 16'h0005, entry(0, 0, 1, 3, 0, 1), accepted, back);
      if (accepted)
        fail("ring write accepted during core reset");
      ring_read(STATUS, value);
      if (!value[3])
        fail("STATUS.core_reset not set during core reset");
      if (!value[5])
        fail("STATUS.reset_seen not set during core reset");
      expected.delete();
      for (int flow = 32; flow < 48; flow++)
        pending[flow].delete();
      @(posedge clk);
      #0.3;
      rst_n = 1;
      edges = 0;
      while (!s_axis_tready && edges < 20) begin
        @(posedge clk);
        #0.01;
        edges++;
      end
      if (edges != 4)
        fail($sformatf("s_axis_tready rose %0d edges after rst_n, expected 4", edges));

      // A beat in the first open cycle starts an error record, since the enables are clear.
      #0.09;
      s_axis_tvalid = 1;
      s_axis_tdata = reverse(XTS128_TWEAK);
      s_axis_tid = 8'd5;
      s_axis_tlast = 1;
      @(posedge clk);
      if (!s_axis_tready)
        fail("first beat after reset not taken");
      #0.1;
      s_axis_tvalid = 0;
      expect_beat(128'h0, 8'd5, 1, 2'b10);
      drain(1000);

      // No request was in flight and READ_DATA still holds flow 6, so STATUS shows reset_seen and read_valid.
      ring_read(STATUS, value);
      if (value != 32'h30)
        fail($sformatf("STATUS after the core reset %h", value));
      ring_write(STATUS, 32'h21);
      ring_read(STATUS, value);
      if (value != 32'h10)
        fail($sformatf("STATUS %h after clearing reset_seen", value));

      // Full reload: every key slot in use, then every flow
      foreach (loaded_keys[k])
        load_key(loaded_keys[k].lane, loaded_keys[k].slot, loaded_keys[k].key, loaded_keys[k].aes256);
      foreach (written_flows[flow])
        write_flow(flow, written_flows[flow]);
      write_flow(5, entry(0, 0, 1, 3, 0, 1));
      wait_idle();
      send(XTS128_TWEAK, 8'd5, 0);
      send(XTS128_P0, 8'd5, 0);
      expect_beat(XTS128_C0, 8'd5, 0, 2'b00);
      send(XTS128_P1, 8'd5, 1);
      expect_beat(XTS128_C1, 8'd5, 1, 2'b00);
      drain(1000);
    end

    // Ring reset alone: the ring is silent, its registers clear, the core keeps its state
    begin
      bit accepted;
      logic [31:0] back;
      ring_write(TABLE_READ, 32'h5);
      wait_idle();
      @(posedge ring_clk);
      #0.3;
      ring_rst_n = 0;
      repeat (3) @(posedge ring_clk);
      #0.1;
      ring_in_valid = 1;
      ring_in_data = {4'h1, 1'b0, 1'b0, 10'h0, STATUS};
      for (int k = 0; k < 4; k++) begin
        @(posedge ring_clk);
        if (ring_out_valid)
          fail("ring word passed during ring reset");
      end
      #0.1;
      ring_in_valid = 0;
      @(posedge ring_clk);
      #0.3;
      ring_rst_n = 1;
      repeat (3) @(posedge ring_clk);
      ring_packet(1, 16'h0006, entry(0, 1, 2, 4, 0, 1), accepted, back);
      if (!accepted)
        fail("first ring write after ring reset refused");
      wait_idle();
      ring_read(STATUS, value);
      if (value != 32'h21)
        fail($sformatf("STATUS after ring reset %h", value));
      ring_write(STATUS, 32'h21);
      ring_read(STATUS, value);
      if (value != 32'h0)
        fail($sformatf("STATUS %h after clearing lost and reset_seen", value));
      send(XTS128_TWEAK, 8'd5, 0);
      send(XTS128_P0, 8'd5, 1);
      expect_beat(XTS128_C0, 8'd5, 1, 2'b00);
      drain(1000);
    end

    $display("top unit test: %0d output beats, %0d output stalls, %0d refused ring writes", received, output_stalls, refused);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
