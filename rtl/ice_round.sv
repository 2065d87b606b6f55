// One AES round unit in two pipeline stages, split at the GF(2^4) inversion of the S-box.
module ice_round (
  input  logic clk,
  input  logic input_enable,
  input  logic middle_enable,
  input  logic [127:0] state_in,
  input  logic final_round,                 // second stage skips MixColumns
  input  logic [127:0] round_key,           // second stage
  output logic [127:0] state_out
);

  // S-BOX IN GF((2^4)^2)
  // GF(2^4) uses x^4 + x + 1 and the extension y^2 + y + 8. The rows below map a byte
  // into that field and, on the way back, fold the inverse map into the affine step.
  localparam logic [3:0] LAMBDA = 4'h8;
  localparam logic [7:0] TO_COMPOSITE [8] = '{
    8'b10100001, 8'b00000100, 8'b11111100, 8'b00011000,
    8'b01110000, 8'b11010010, 8'b10101100, 8'b10100000
  };
  localparam logic [7:0] FROM_COMPOSITE [8] = '{
    8'b01000101, 8'b00111111, 8'b01101001, 8'b00100101,
    8'b00111011, 8'b11101110, 8'b11010000, 8'b00000110
  };

  function automatic logic [7:0] bit_matrix(logic [7:0] rows [8], logic [7:0] value);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = ^(rows[i] & value);
    end
    return result;
  endfunction

  function automatic logic [3:0] gf16_multiply(logic [3:0] a, logic [3:0] b);
    logic [6:0] product;
    product = '0;
    for (int i = 0; i < 4; i++) begin
      if (b[i]) begin
        product = product ^ (7'(a) << i);
      end
    end
    for (int i = 6; i >= 4; i--) begin
      if (product[i]) begin
        product = product ^ (7'h13 << (i - 4));
      end
    end
    return product[3:0];
  endfunction

  function automatic logic [3:0] gf16_inverse(logic [3:0] value);
    case (value)
      4'h0: return 4'h0;
      4'h1: return 4'h1;
      4'h2: return 4'h9;
      4'h3: return 4'he;
      4'h4: return 4'hd;
      4'h5: return 4'hb;
      4'h6: return 4'h7;
      4'h7: return 4'h6;
      4'h8: return 4'hf;
      4'h9: return 4'h2;
      4'ha: return 4'hc;
      4'hb: return 4'h5;
      4'hc: return 4'ha;
      4'hd: return 4'h4;
      4'he: return 4'h3;
      default: return 4'h8;
    endcase
  endfunction

  // High nibble, low nibble and the inverse of the norm.
  function automatic logic [11:0] sbox_front(logic [7:0] value);
    logic [7:0] mapped;
    logic [3:0] high;
    logic [3:0] low;
    logic [3:0] norm;
    mapped = bit_matrix(TO_COMPOSITE, value);
    high = mapped[7:4];
    low = mapped[3:0];
    norm = gf16_multiply(gf16_multiply(high, high), LAMBDA) ^ gf16_multiply(high, low) ^ gf16_multiply(low, low);
    return {high, low, gf16_inverse(norm)};
  endfunction

  function automatic logic [7:0] sbox_back(logic [11:0] split);
    logic [3:0] high;
    logic [3:0] low;
    logic [3:0] norm_inverse;
    high = split[11:8];
    low = split[7:4];
    norm_inverse = split[3:0];
    return bit_matrix(FROM_COMPOSITE, {gf16_multiply(high, norm_inverse), gf16_multiply(high ^ low, norm_inverse)}) ^ 8'h63;
  endfunction

  function automatic logic [7:0] xtime(logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  // FIRST STAGE
  logic [127:0] state_q;
  logic [191:0] middle_q;
  logic [191:0] middle_next;

  always_ff @(posedge clk) begin
    if (input_enable) begin
      state_q <= state_in;
    end
  end

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      middle_next[191 - 12 * b -: 12] = sbox_front(state_q[127 - 8 * b -: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (middle_enable) begin
      middle_q <= middle_next;
    end
  end

  // SECOND STAGE
  logic [7:0] substituted [16];
  logic [7:0] shifted [16];
  logic [7:0] mixed [16];

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      substituted[b] = sbox_back(middle_q[191 - 12 * b -: 12]);
    end

    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        shifted[row + 4 * column] = substituted[row + 4 * ((column + row) % 4)];
      end
    end

    for (int column = 0; column < 4; column++) begin
      for (int row = 0; row < 4; row++) begin
        mixed[row + 4 * column] = xtime(shifted[row + 4 * column])
                                ^ xtime(shifted[(row + 1) % 4 + 4 * column])
                                ^ shifted[(row + 1) % 4 + 4 * column]
                                ^ shifted[(row + 2) % 4 + 4 * column]
                                ^ shifted[(row + 3) % 4 + 4 * column];
      end
    end

    for (int b = 0; b < 16; b++) begin
      state_out[127 - 8 * b -: 8] = (final_round ? shifted[b] : mixed[b]) ^ round_key[127 - 8 * b -: 8];
    end
  end

endmodule
