// Published figures, and CCM figures of an independent implementation, that check the reference model.
package ice_vector_pkg;
  import ice_ref_pkg::*;

  // FIPS 197, APPENDIX C.1 AND C.3
  localparam block_t FIPS_PLAIN = 128'h00112233445566778899aabbccddeeff;
  localparam logic [255:0] FIPS_C1_KEY = {128'h000102030405060708090a0b0c0d0e0f, 128'h0};
  localparam block_t FIPS_C1_CIPHER = 128'h69c4e0d86a7b0430d8cdb78070b4c55a;
  localparam logic [255:0] FIPS_C3_KEY = 256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f;
  localparam block_t FIPS_C3_CIPHER = 128'h8ea2b7ca516745bfeafc49904b496089;

  // FIPS 197, APPENDIX A.1 AND A.3
  localparam logic [255:0] FIPS_A1_KEY = {128'h2b7e151628aed2a6abf7158809cf4f3c, 128'h0};
  localparam block_t FIPS_A1_ROUND_10 = 128'hd014f9a8c9ee2589e13f0cc8b6630ca6;
  localparam logic [255:0] FIPS_A3_KEY = 256'h603deb1015ca71be2b73aef0857d77811f352c073b6108d72d9810a30914dff4;
  localparam block_t FIPS_A3_ROUND_14 = 128'hfe4890d1e6188d0b046df344706c631e;

  // IEEE STD 1619-2007, ANNEX B, XTS-AES-128 VECTORS 1 AND 2
  localparam logic [255:0] XTS1_KEY1 = 256'h0;
  localparam logic [255:0] XTS1_KEY2 = 256'h0;
  localparam longint unsigned XTS1_UNIT = 0;
  localparam block_t XTS1_CIPHER [2] = '{
    128'h917cf69ebd68b2ec9b9fe9a3eadda692,
    128'hcd43d2f59598ed858c02c2652fbf922e
  };
  localparam logic [255:0] XTS2_KEY1 = {128'h11111111111111111111111111111111, 128'h0};
  localparam logic [255:0] XTS2_KEY2 = {128'h22222222222222222222222222222222, 128'h0};
  localparam longint unsigned XTS2_UNIT = 64'h3333333333;
  localparam block_t XTS2_PLAIN = 128'h44444444444444444444444444444444;
  localparam block_t XTS2_CIPHER [2] = '{
    128'hc454185e6a16936e39334038acef838b,
    128'hfb186fff7480adc4289382ecd6d394f0
  };

  // IEEE STD 1619-2007, ANNEX B, XTS-AES-256 VECTOR 10
  // The plaintext is bytes 0 to 255 twice.
  localparam logic [255:0] XTS10_KEY1 = 256'h2718281828459045235360287471352662497757247093699959574966967627;
  localparam logic [255:0] XTS10_KEY2 = 256'h3141592653589793238462643383279502884197169399375105820974944592;
  localparam longint unsigned XTS10_UNIT = 64'hff;
  localparam block_t XTS10_CIPHER [32] = '{
    128'h1c3b3a102f770386e4836c99e370cf9b,
    128'hea00803f5e482357a4ae12d414a3e63b,
    128'h5d31e276f8fe4a8d66b317f9ac683f44,
    128'h680a86ac35adfc3345befecb4bb188fd,
    128'h5776926c49a3095eb108fd1098baec70,
    128'haaa66999a72a82f27d848b21d4a741b0,
    128'hc5cd4d5fff9dac89aeba122961d03a75,
    128'h7123e9870f8acf1000020887891429ca,
    128'h2a3e7a7d7df7b10355165c8b9a6d0a7d,
    128'he8b062c4500dc4cd120c0f7418dae3d0,
    128'hb5781c34803fa75421c790dfe1de1834,
    128'hf280d7667b327f6c8cd7557e12ac3a0f,
    128'h93ec05c52e0493ef31a12d3d9260f79a,
    128'h289d6a379bc70c50841473d1a8cc81ec,
    128'h583e9645e07b8d9670655ba5bbcfecc6,
    128'hdc3966380ad8fecb17b6ba02469a020a,
    128'h84e18e8f84252070c13e9f1f289be54f,
    128'hbc481457778f616015e1327a02b140f1,
    128'h505eb309326d68378f8374595c849d84,
    128'hf4c333ec4423885143cb47bd71c5edae,
    128'h9be69a2ffeceb1bec9de244fbe15992b,
    128'h11b77c040f12bd8f6a975a44a0f90c29,
    128'ha9abc3d4d893927284c58754cce29452,
    128'h9f8614dcd2aba991925fedc4ae74ffac,
    128'h6e333b93eb4aff0479da9a410e4450e0,
    128'hdd7ae4c6e2910900575da401fc07059f,
    128'h645e8b7e9bfdef33943054ff84011493,
    128'hc27b3429eaedb4ed5376441a77ed4385,
    128'h1ad77f16f541dfd269d50d6a5f14fb0a,
    128'hab1cbb4c1550be97f7ab4066193c4caa,
    128'h773dad38014bd2092fa755c824bb5e54,
    128'hc4f36ffda9fcea70b9c6e693e148c151
  };

  // SP 800-38C, APPENDIX C, EXAMPLE 3
  // The example's tag is 8 bytes, so only its 24 bytes of ciphertext are reachable. The payload is padded to 32 bytes.
  localparam logic [255:0] CCM3_KEY = {128'h404142434445464748494a4b4c4d4e4f, 128'h0};
  localparam logic [95:0] CCM3_NONCE = 96'h101112131415161718191a1b;
  localparam logic [191:0] CCM3_CIPHER = 192'he3b201a9f5b71a7a9b1ceaeccd97e70b6176aad9a4428aa5;

  // INDEPENDENT CCM FIGURES
  // Computed with the CCM of the OpenSSL library (12-byte nonce, 16-byte tag), since no published example uses them.
  // Record A is example 3 with its payload padded to bytes 20h to 3fh.
  localparam block_t CCMA_CIPHER [2] = '{
    128'he3b201a9f5b71a7a9b1ceaeccd97e70b,
    128'h6176aad9a4428aa5541bd1d416fa0ce3
  };
  localparam block_t CCMA_TAG = 128'hade8fa74a57ab5103a216a892901ab72;
  localparam logic [255:0] CCMB_KEY = FIPS_A3_KEY;
  localparam logic [95:0] CCMB_NONCE = 96'hcafebabefacedbaddecaf888;
  localparam block_t CCMB_TAG = 128'h2e4471aaa06e253714ae7a7ca72303b0;
  localparam logic [255:0] CCMC_KEY = FIPS_C3_KEY;
  localparam logic [95:0] CCMC_NONCE = 96'ha0a1a2a3a4a5a6a7a8a9aaab;
  localparam block_t CCMC_CIPHER [3] = '{
    128'haf558093543920a38291e2e9ab427c1e,
    128'he41561966a6bae9f277b1f5d660a44d4,
    128'h0e5f4b036a8a2bf7a265e9519f0133b8
  };
  localparam block_t CCMC_TAG = 128'h1de3dde073be297e7c5d972144c90b68;

  // BYTE STRINGS
  function automatic void counting_bytes(int first, int count, ref logic [7:0] bytes [$]);
    bytes.delete();
    for (int i = 0; i < count; i++)
      bytes.push_back(8'(first + i));
  endfunction

  function automatic void counting_blocks(int first, int count, ref block_t blocks [$]);
    blocks.delete();
    for (int j = 0; j < count; j++)
      for (int k = 0; k < 16; k++)
        blocks[j][127 - 8*k -: 8] = 8'(first + 16*j + k);
  endfunction

  function automatic void ccm_a_input(ref logic [7:0] aad [$], ref block_t plain [$]);
    counting_bytes('h00, 20, aad);
    counting_blocks('h20, 2, plain);
  endfunction

  function automatic void ccm_c_input(ref logic [7:0] aad [$], ref block_t plain [$]);
    counting_bytes('h80, 30, aad);
    counting_blocks('hc0, 3, plain);
  endfunction

  function automatic void xts10_plain(ref block_t plain [$]);
    counting_blocks(0, 32, plain);
    for (int j = 16; j < 32; j++)
      plain[j] = plain[j - 16];
  endfunction

  // MODEL CHECK
  function automatic int compare(string name, logic [127:0] got, logic [127:0] want);
    if (got !== want) begin
      $display("BENCH FAIL model %s: %h, expected %h", name, got, want);
      return 1;
    end
    return 0;
  endfunction

  function automatic ice_model keyed_model(logic [255:0] key1, logic [255:0] key2, bit aes256);
    ice_model model;
    schedule_t schedule1;
    schedule_t schedule2;
    model = new();
    schedule1 = expand_key(key1, aes256);
    schedule2 = expand_key(key2, aes256);
    for (int r = 0; r < 15; r++) begin
      model.write_round_key(0, 0, r, schedule1[r]);
      model.write_round_key(0, 1, r, schedule2[r]);
    end
    return model;
  endfunction

  // Runs one record through a fresh model and compares its output beats with the figures.
  function automatic int check_record(string name, ice_model model, logic [16:0] entry, beat_t beats [$],
                                      block_t cipher [$], bit with_tag, block_t tag);
    int errors;
    beat_t out;
    errors = 0;
    model.write_entry(int'(beats[0].id), entry);
    foreach (beats[i])
      model.take(beats[i].id, beats[i].data, beats[i].last);
    if (model.expected.size() != cipher.size() + (with_tag ? 1 : 0)) begin
      $display("BENCH FAIL model %s: %0d output beats", name, model.expected.size());
      return 1;
    end
    foreach (cipher[j]) begin
      out = model.expected.pop_front();
      errors += compare($sformatf("%s block %0d", name, j), swap_bytes(out.data), cipher[j]);
      errors += compare($sformatf("%s block %0d flags", name, j), 128'({out.last, out.user}),
                        128'({!with_tag && j == cipher.size() - 1, 2'b00}));
    end
    if (with_tag) begin
      out = model.expected.pop_front();
      errors += compare($sformatf("%s tag", name), swap_bytes(out.data), tag);
      errors += compare($sformatf("%s tag flags", name), 128'({out.last, out.user}), 128'({1'b1, USER_TAG}));
    end
    if (errors == 0)
      $display("model %s matches", name);
    return errors;
  endfunction

  function automatic int check_model();
    int errors;
    schedule_t schedule;
    ice_model model;
    beat_t beats [$];
    block_t plain [$];
    block_t cipher [$];
    logic [7:0] aad [$];
    block_t first;
    block_t second;
    errors = 0;

    // AES
    schedule = expand_key(FIPS_A1_KEY, 1'b0);
    errors += compare("FIPS 197 A.1 round key 10", schedule[10], FIPS_A1_ROUND_10);
    schedule = expand_key(FIPS_A3_KEY, 1'b1);
    errors += compare("FIPS 197 A.3 round key 14", schedule[14], FIPS_A3_ROUND_14);
    errors += compare("FIPS 197 C.1", encrypt(expand_key(FIPS_C1_KEY, 1'b0), 1'b0, FIPS_PLAIN), FIPS_C1_CIPHER);
    errors += compare("FIPS 197 C.3", encrypt(expand_key(FIPS_C3_KEY, 1'b1), 1'b1, FIPS_PLAIN), FIPS_C3_CIPHER);

    // XTS
    plain = '{128'h0, 128'h0};
    xts_record(8'd7, XTS1_UNIT, plain, beats);
    cipher.delete();
    foreach (XTS1_CIPHER[j])
      cipher.push_back(XTS1_CIPHER[j]);
    errors += check_record("IEEE 1619 vector 1", keyed_model(XTS1_KEY1, XTS1_KEY2, 1'b0),
                           flow_entry(1, 0, 0, 0, 0, 0, 1), beats, cipher, 1'b0, '0);
    beats.delete();
    plain = '{XTS2_PLAIN, XTS2_PLAIN};
    xts_record(8'd7, XTS2_UNIT, plain, beats);
    cipher.delete();
    foreach (XTS2_CIPHER[j])
      cipher.push_back(XTS2_CIPHER[j]);
    errors += check_record("IEEE 1619 vector 2", keyed_model(XTS2_KEY1, XTS2_KEY2, 1'b0),
                           flow_entry(1, 0, 0, 0, 0, 0, 1), beats, cipher, 1'b0, '0);
    beats.delete();
    xts10_plain(plain);
    xts_record(8'd7, XTS10_UNIT, plain, beats);
    cipher.delete();
    foreach (XTS10_CIPHER[j])
      cipher.push_back(XTS10_CIPHER[j]);
    errors += check_record("IEEE 1619 vector 10", keyed_model(XTS10_KEY1, XTS10_KEY2, 1'b1),
                           flow_entry(1, 0, 1, 0, 0, 0, 1), beats, cipher, 1'b0, '0);

    // CCM
    beats.delete();
    ccm_a_input(aad, plain);
    ccm_record(8'd9, CCM3_NONCE, aad, plain, beats);
    model = keyed_model(CCM3_KEY, CCM3_KEY, 1'b0);
    model.write_entry(9, flow_entry(1, 1, 0, 0, 0, 0, 0));
    foreach (beats[i])
      model.take(beats[i].id, beats[i].data, beats[i].last);
    first = swap_bytes(model.expected[0].data);
    second = swap_bytes(model.expected[1].data);
    errors += compare("SP 800-38C example 3 bytes 0 to 15", first, CCM3_CIPHER[191:64]);
    errors += compare("SP 800-38C example 3 bytes 16 to 23", 128'(second[127:64]), 128'(CCM3_CIPHER[63:0]));
    cipher.delete();
    foreach (CCMA_CIPHER[j])
      cipher.push_back(CCMA_CIPHER[j]);
    errors += check_record("CCM record A", keyed_model(CCM3_KEY, CCM3_KEY, 1'b0),
                           flow_entry(1, 1, 0, 0, 0, 0, 0), beats, cipher, 1'b1, CCMA_TAG);
    beats.delete();
    aad.delete();
    plain.delete();
    ccm_record(8'd9, CCMB_NONCE, aad, plain, beats);
    cipher.delete();
    errors += check_record("CCM record B", keyed_model(CCMB_KEY, CCMB_KEY, 1'b1),
                           flow_entry(1, 1, 1, 0, 0, 0, 0), beats, cipher, 1'b1, CCMB_TAG);
    beats.delete();
    ccm_c_input(aad, plain);
    ccm_record(8'd9, CCMC_NONCE, aad, plain, beats);
    cipher.delete();
    foreach (CCMC_CIPHER[j])
      cipher.push_back(CCMC_CIPHER[j]);
    errors += check_record("CCM record C", keyed_model(CCMC_KEY, CCMC_KEY, 1'b1),
                           flow_entry(1, 1, 1, 0, 0, 0, 0), beats, cipher, 1'b1, CCMC_TAG);
    return errors;
  endfunction

endpackage
