// Reference model of Caraway-ICE written from the interface specification.
package ice_ref_pkg;

  typedef logic [127:0] block_t;        // AES order, byte 0 in [127:120]
  typedef logic [14:0][127:0] schedule_t;

  typedef struct packed {
    logic [127:0] data;                 // stream order, byte 0 in [7:0]
    logic [7:0] id;
    logic last;
    logic [1:0] user;
  } beat_t;

  typedef struct packed {
    bit open;
    bit error;
    bit ccm;
    bit aes256;
    logic [1:0] lane;
    logic [2:0] data_key;
    logic [2:0] tweak_key;
    logic [95:0] nonce;
    block_t tweak;
    block_t mac;
    block_t s0;
    int counter;
    int aad_length;
    int aad_beats;
    int aad_seen;
  } record_t;

  localparam logic [1:0] USER_TAG = 2'b01;
  localparam logic [1:0] USER_ERROR = 2'b10;

  // FLOW ENTRY FIELDS
  function automatic logic [16:0] flow_entry(bit enable, bit ccm, bit aes256, int lane, int slot, int data_key,
                                             int tweak_key);
    logic [16:0] entry;
    entry = '0;
    entry[0] = enable;
    entry[1] = ccm;
    entry[2] = aes256;
    entry[4:3] = lane[1:0];
    entry[10:5] = slot[5:0];
    entry[13:11] = data_key[2:0];
    entry[16:14] = tweak_key[2:0];
    return entry;
  endfunction

  // BYTE ORDER
  function automatic block_t swap_bytes(block_t value);
    block_t swapped;
    for (int k = 0; k < 16; k++)
      swapped[8*k +: 8] = value[127 - 8*k -: 8];
    return swapped;
  endfunction

  // GF(2^8)
  function automatic logic [7:0] xtime(logic [7:0] x);
    return {x[6:0], 1'b0} ^ (x[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    product = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product ^= a;
      a = xtime(a);
    end
    return product;
  endfunction

  // S-BOX
  // The table is built from the field inverse and the affine map on first use, so no typed table can hold a typo.
  logic [7:0] sbox_table [256];
  bit sbox_built = 1'b0;

  function automatic logic [7:0] sbox_compute(logic [7:0] x);
    logic [7:0] inverse;
    logic [7:0] power;
    logic [7:0] b;
    inverse = 8'h01;
    power = x;
    for (int i = 1; i < 8; i++) begin
      power = gf_multiply(power, power);
      inverse = gf_multiply(inverse, power);
    end
    b = inverse;
    return b ^ {b[6:0], b[7]} ^ {b[5:0], b[7:6]} ^ {b[4:0], b[7:5]} ^ {b[3:0], b[7:4]} ^ 8'h63;
  endfunction

  function automatic logic [7:0] sbox(logic [7:0] x);
    if (!sbox_built) begin
      for (int i = 0; i < 256; i++)
        sbox_table[i] = sbox_compute(8'(i));
      sbox_built = 1'b1;
    end
    return sbox_table[x];
  endfunction

  // AES ROUND STEPS
  function automatic block_t sub_bytes(block_t state);
    for (int k = 0; k < 16; k++)
      state[8*k +: 8] = sbox(state[8*k +: 8]);
    return state;
  endfunction

  function automatic block_t shift_rows(block_t state);
    block_t shifted;
    for (int c = 0; c < 4; c++)
      for (int r = 0; r < 4; r++)
        shifted[127 - 8*(r + 4*c) -: 8] = state[127 - 8*(r + 4*((c + r) % 4)) -: 8];
    return shifted;
  endfunction

  function automatic block_t mix_columns(block_t state);
    block_t mixed;
    logic [7:0] b0;
    logic [7:0] b1;
    logic [7:0] b2;
    logic [7:0] b3;
    for (int c = 0; c < 4; c++) begin
      b0 = state[127 - 32*c -: 8];
      b1 = state[119 - 32*c -: 8];
      b2 = state[111 - 32*c -: 8];
      b3 = state[103 - 32*c -: 8];
      mixed[127 - 32*c -: 8] = xtime(b0) ^ xtime(b1) ^ b1 ^ b2 ^ b3;
      mixed[119 - 32*c -: 8] = b0 ^ xtime(b1) ^ xtime(b2) ^ b2 ^ b3;
      mixed[111 - 32*c -: 8] = b0 ^ b1 ^ xtime(b2) ^ xtime(b3) ^ b3;
      mixed[103 - 32*c -: 8] = xtime(b0) ^ b0 ^ b1 ^ b2 ^ xtime(b3);
    end
    return mixed;
  endfunction

  // KEY EXPANSION
  function automatic logic [31:0] sub_word(logic [31:0] word);
    return {sbox(word[31:24]), sbox(word[23:16]), sbox(word[15:8]), sbox(word[7:0])};
  endfunction

  // An AES-128 key sits in key[255:128], and round keys past its last stay unknown.
  function automatic schedule_t expand_key(logic [255:0] key, bit aes256);
    logic [31:0] words [60];
    logic [31:0] temp;
    logic [7:0] rcon;
    schedule_t schedule;
    int nk;
    int total;
    nk = aes256 ? 8 : 4;
    total = aes256 ? 60 : 44;
    rcon = 8'h01;
    for (int i = 0; i < nk; i++)
      words[i] = key[255 - 32*i -: 32];
    for (int i = nk; i < total; i++) begin
      temp = words[i-1];
      if (i % nk == 0) begin
        temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'h000000};
        rcon = xtime(rcon);
      end else if (nk > 6 && i % nk == 4) begin
        temp = sub_word(temp);
      end
      words[i] = words[i-nk] ^ temp;
    end
    schedule = 'x;
    for (int r = 0; r < total / 4; r++)
      schedule[r] = {words[4*r], words[4*r+1], words[4*r+2], words[4*r+3]};
    return schedule;
  endfunction

  // CIPHER
  function automatic block_t encrypt(schedule_t schedule, bit aes256, block_t plain);
    block_t state;
    int rounds;
    rounds = aes256 ? 14 : 10;
    state = plain ^ schedule[0];
    for (int r = 1; r <= rounds; r++) begin
      state = shift_rows(sub_bytes(state));
      if (r != rounds)
        state = mix_columns(state);
      state ^= schedule[r];
    end
    return state;
  endfunction

  // XTS
  // The tweak is a little-endian 128-bit number, so doubling shifts towards byte 15 and folds 0x87 into byte 0.
  function automatic block_t gf_double(block_t tweak);
    block_t value;
    value = swap_bytes(tweak);
    value = {value[126:0], 1'b0} ^ (value[127] ? 128'h87 : 128'h0);
    return swap_bytes(value);
  endfunction

  function automatic block_t xts_tweak_block(longint unsigned unit);
    block_t header;
    header = '0;
    for (int k = 0; k < 8; k++)
      header[127 - 8*k -: 8] = unit[8*k +: 8];
    return header;
  endfunction

  // CCM FORMATTING
  function automatic block_t ccm_header(logic [95:0] nonce, logic [15:0] aad_length, logic [15:0] payload_length);
    return {nonce, aad_length, payload_length};
  endfunction

  function automatic block_t ccm_b0(logic [95:0] nonce, logic [15:0] aad_length, logic [15:0] payload_length);
    return {(aad_length != 0) ? 8'h7a : 8'h3a, nonce, 8'h00, payload_length};
  endfunction

  function automatic block_t ccm_counter(logic [95:0] nonce, int index);
    return {8'h02, nonce, index[23:0]};
  endfunction

  function automatic int ccm_aad_beats(int aad_length);
    return (aad_length == 0) ? 0 : (aad_length + 2 + 15) / 16;
  endfunction

  // The beat index counts from 0. The host's bytes in the length field and in the pad are overwritten.
  function automatic block_t ccm_aad_block(block_t beat, int index, int aad_length);
    int valid;
    if (index == 0)
      beat[127:112] = aad_length[15:0];
    valid = aad_length + 2 - 16*index;
    for (int k = 0; k < 16; k++)
      if (k >= valid)
        beat[127 - 8*k -: 8] = 8'h00;
    return beat;
  endfunction

  // Host beats of an AAD string: bytes 0 and 1 of the first beat and the pad are filled with the given junk.
  function automatic void ccm_aad_beats_from_bytes(logic [7:0] aad [$], logic [7:0] junk, ref block_t beats [$]);
    int count;
    block_t beat;
    beats.delete();
    count = ccm_aad_beats(aad.size());
    for (int j = 0; j < count; j++) begin
      for (int k = 0; k < 16; k++) begin
        int position;
        position = 16*j + k - 2;
        beat[127 - 8*k -: 8] = (position >= 0 && position < aad.size()) ? aad[position] : junk ^ 8'(k);
      end
      beats.push_back(beat);
    end
  endfunction

  // INPUT RECORDS
  function automatic beat_t stream_beat(logic [7:0] id, block_t block, logic last);
    beat_t beat;
    beat.data = swap_bytes(block);
    beat.id = id;
    beat.last = last;
    beat.user = 2'b00;
    return beat;
  endfunction

  function automatic void xts_record(logic [7:0] id, longint unsigned unit, block_t plain [$], ref beat_t beats [$]);
    beats.push_back(stream_beat(id, xts_tweak_block(unit), plain.size() == 0));
    foreach (plain[j])
      beats.push_back(stream_beat(id, plain[j], j == plain.size() - 1));
  endfunction

  // The header states the payload length of the blocks given unless payload_length is 0 or more.
  function automatic void ccm_record(logic [7:0] id, logic [95:0] nonce, logic [7:0] aad [$], block_t plain [$],
                                     ref beat_t beats [$], input int payload_length = -1,
                                     input logic [7:0] junk = 8'ha5);
    block_t aad_beats [$];
    int length;
    int total;
    length = (payload_length >= 0) ? payload_length : 16 * plain.size();
    ccm_aad_beats_from_bytes(aad, junk, aad_beats);
    total = 1 + aad_beats.size() + plain.size();
    beats.push_back(stream_beat(id, ccm_header(nonce, 16'(aad.size()), 16'(length)), total == 1));
    foreach (aad_beats[j])
      beats.push_back(stream_beat(id, aad_beats[j], j + 2 == total));
    foreach (plain[j])
      beats.push_back(stream_beat(id, plain[j], 2 + aad_beats.size() + j == total));
  endfunction

  // RECORD MODEL
  class ice_model;
    logic [16:0] entries [256];
    schedule_t keys [4][8];
    record_t records [256];
    beat_t expected [$];
    int payload_beats;
    int tag_beats;
    int error_beats;

    function new();
      for (int flow = 0; flow < 256; flow++)
        entries[flow] = 'x;
      for (int lane = 0; lane < 4; lane++)
        for (int slot = 0; slot < 8; slot++)
          keys[lane][slot] = 'x;
      reset_core();
    endfunction

    // Core reset: enables, in-record bits, records in flight, and round key 0 of every slot to zero.
    function void reset_core();
      for (int flow = 0; flow < 256; flow++) begin
        entries[flow][0] = 1'b0;
        records[flow] = '0;
      end
      for (int lane = 0; lane < 4; lane++)
        for (int slot = 0; slot < 8; slot++)
          keys[lane][slot][0] = '0;
      expected.delete();
    endfunction

    function void write_entry(int flow, logic [16:0] entry);
      entries[flow] = entry;
    endfunction

    function void write_round_key(int lane, int slot, int number, block_t value);
      keys[lane][slot][number] = value;
    endfunction

    function bit in_record(int flow);
      return records[flow].open;
    endfunction

    function void push(logic [7:0] id, block_t value, logic last, logic [1:0] user);
      beat_t beat;
      beat.data = swap_bytes(value);
      beat.id = id;
      beat.last = last;
      beat.user = user;
      expected.push_back(beat);
      if (user == 2'b00)
        payload_beats++;
      else if (user == USER_TAG)
        tag_beats++;
      else
        error_beats++;
    endfunction

    function void close(logic [7:0] id);
      record_t r;
      r = records[id];
      if (r.error)
        push(id, '0, 1'b1, USER_ERROR);
      else if (r.ccm)
        push(id, r.mac ^ r.s0, 1'b1, USER_TAG);
      records[id].open = 1'b0;
    endfunction

    function void header(logic [7:0] id, block_t block, logic last);
      record_t r;
      logic [16:0] entry;
      logic [15:0] aad_length;
      logic [15:0] payload_length;
      schedule_t data_key;
      entry = entries[id];
      r = '0;
      r.open = 1'b1;
      if (entry[0] !== 1'b1) begin
        r.error = 1'b1;
      end else begin
        r.ccm = entry[1];
        r.aes256 = entry[2];
        r.lane = entry[4:3];
        r.data_key = entry[13:11];
        r.tweak_key = entry[16:14];
        if (!r.ccm) begin
          r.tweak = encrypt(keys[r.lane][r.tweak_key], r.aes256, block);
          r.error = last;
        end else begin
          r.nonce = block[127:32];
          aad_length = block[31:16];
          payload_length = block[15:0];
          if (aad_length >= 16'hff00 || payload_length[3:0] != 4'h0) begin
            r.error = 1'b1;
          end else begin
            data_key = keys[r.lane][r.data_key];
            r.aad_length = int'(aad_length);
            r.aad_beats = ccm_aad_beats(int'(aad_length));
            r.mac = encrypt(data_key, r.aes256, ccm_b0(r.nonce, aad_length, payload_length));
            r.s0 = encrypt(data_key, r.aes256, ccm_counter(r.nonce, 0));
            r.counter = 1;
            r.error = last && r.aad_beats > 0;
          end
        end
      end
      records[id] = r;
      if (last)
        close(id);
    endfunction

    function void body(logic [7:0] id, block_t block, logic last);
      record_t r;
      schedule_t data_key;
      block_t stream;
      r = records[id];
      data_key = keys[r.lane][r.data_key];
      if (r.error) begin
      end else if (!r.ccm) begin
        push(id, encrypt(data_key, r.aes256, block ^ r.tweak) ^ r.tweak, last, 2'b00);
        r.tweak = gf_double(r.tweak);
      end else if (r.aad_seen < r.aad_beats) begin
        r.mac = encrypt(data_key, r.aes256, r.mac ^ ccm_aad_block(block, r.aad_seen, r.aad_length));
        r.aad_seen++;
        if (last && r.aad_seen < r.aad_beats)
          r.error = 1'b1;
      end else begin
        stream = encrypt(data_key, r.aes256, ccm_counter(r.nonce, r.counter));
        push(id, block ^ stream, 1'b0, 2'b00);
        r.counter++;
        r.mac = encrypt(data_key, r.aes256, r.mac ^ block);
      end
      records[id] = r;
      if (last)
        close(id);
    endfunction

    // Takes one accepted input beat in stream order and queues the output beats it produces.
    function void take(logic [7:0] id, logic [127:0] data, logic last);
      if (!records[id].open)
        header(id, swap_bytes(data), last);
      else
        body(id, swap_bytes(data), last);
    endfunction
  endclass

endpackage
