// CCM block formatting: B0, A0 and the AAD length prefix and pad.
module ice_ccm_format (
  input  logic [127:0] block_in,        // AES byte order, byte 0 in bits 127:120
  input  logic counter_block,           // header beat, build A0
  input  logic first_block,             // header beat, build B0
  input  logic aad_block,
  input  logic aad_first,
  input  logic aad_last,
  input  logic [15:0] aad_length,       // on the first AAD beat, the AAD length a
  output logic [127:0] block_out
);

  // HEADER FIELDS
  logic [95:0] nonce;
  logic [15:0] aad_bytes;
  logic [15:0] payload_bytes;
  logic [7:0] b0_flags;

  assign nonce = block_in[127:32];
  assign aad_bytes = block_in[31:16];
  assign payload_bytes = block_in[15:0];

  // Flags for a 16-byte tag and a 3-byte length field, plus Adata.
  assign b0_flags = (aad_bytes != 16'h0) ? 8'h7a : 8'h3a;

  // AAD PAD
  // Bytes from the end of the AAD onward are cleared on the last AAD beat.
  logic [4:0] valid_bytes;
  logic [127:0] keep_mask;

  assign valid_bytes = aad_first ? aad_length[4:0] + 5'd2 : aad_length[4:0];

  always_comb
    for (int k = 0; k < 16; k++)
      keep_mask[127 - 8 * k -: 8] = {8{~aad_last | (5'(k) < valid_bytes)}};

  // OUTPUT BLOCK
  always_comb begin
    block_out = block_in;
    if (counter_block)
      block_out = {8'h02, nonce, 24'h0};
    else if (first_block)
      block_out = {b0_flags, nonce, 8'h00, payload_bytes};
    else if (aad_block) begin
      block_out = block_in & keep_mask;
      if (aad_first)
        block_out[127:112] = aad_length;
    end
  end

endmodule
