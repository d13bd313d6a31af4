// Reference functions of the specification, shared by the channel and top benches
package mee_tb_pkg;

  // Request, status and event codes
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_BAD = 2'd2;
  localparam logic [1:0] OP_REKEY = 2'd3;

  localparam logic [1:0] PT_OK = 2'd0;
  localparam logic [1:0] PT_CORRECTED = 2'd1;
  localparam logic [1:0] PT_POISON = 2'd2;

  localparam logic [1:0] CT_DATA = 2'd0;
  localparam logic [1:0] CT_COUNTER = 2'd1;
  localparam logic [1:0] CT_REFUSED = 2'd2;

  localparam logic CTR_FETCH = 1'b0;
  localparam logic CTR_WRITEBACK = 1'b1;

  localparam logic [3:0] EVT_READ_HIT = 4'd1;
  localparam logic [3:0] EVT_READ_MISS = 4'd2;
  localparam logic [3:0] EVT_WRITE_HIT = 4'd3;
  localparam logic [3:0] EVT_WRITE_MISS = 4'd4;
  localparam logic [3:0] EVT_CORRECTED = 4'd5;
  localparam logic [3:0] EVT_POISON = 4'd6;
  localparam logic [3:0] EVT_REFUSED = 4'd7;
  localparam logic [3:0] EVT_REKEY = 4'd8;
  localparam logic [3:0] EVT_WRITEBACK = 4'd9;
  localparam logic [3:0] EVT_BAD_OP = 4'd10;

  // Counter-hit data pads are due within this many cycles of acceptance
  localparam int PAD_BOUND = 32;

  // Lines that the read buffer and the write buffer each hold
  localparam int BUFFER_LINES = 4;

  typedef logic [10:0][127:0] round_keys_t;
  typedef logic [639:0] burst_t;

  typedef struct packed {
    logic [1:0]   status;
    logic [511:0] data;
  } read_result_t;

  // AES-128 (FIPS-197), byte 0 in bits 127 to 120

  logic [7:0] sbox_table [256];
  bit sbox_built = 0;

  function automatic logic [7:0] gf8_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product ^= a;
      end
      a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  function automatic void build_sbox();
    for (int x = 0; x < 256; x++) begin
      logic [7:0] inverse = 8'h00;
      logic [7:0] affine;
      // x^254 is the inverse, and 0 maps to 0
      if (x != 0) begin
        logic [7:0] power = 8'h01;
        logic [7:0] base = 8'(x);
        int exponent = 254;
        while (exponent > 0) begin
          if (exponent[0]) begin
            power = gf8_mul(power, base);
          end
          base = gf8_mul(base, base);
          exponent = exponent >> 1;
        end
        inverse = power;
      end
      affine = inverse ^ {inverse[6:0], inverse[7]} ^ {inverse[5:0], inverse[7:6]}
               ^ {inverse[4:0], inverse[7:5]} ^ {inverse[3:0], inverse[7:4]} ^ 8'h63;
      sbox_table[x] = affine;
    end
    sbox_built = 1;
  endfunction

  function automatic logic [31:0] sub_word(logic [31:0] word);
    return {sbox_table[word[31:24]], sbox_table[word[23:16]], sbox_table[word[15:8]], sbox_table[word[7:0]]};
  endfunction

  function automatic round_keys_t aes_expand(logic [127:0] key);
    logic [31:0] w [44];
    logic [7:0] rcon = 8'h01;
    round_keys_t keys;
    if (!sbox_built) begin
      build_sbox();
    end
    for (int i = 0; i < 4; i++) begin
      w[i] = key[127 - 32 * i -: 32];
    end
    for (int i = 4; i < 44; i++) begin
      logic [31:0] temp = w[i - 1];
      if (i % 4 == 0) begin
        temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'h000000};
        rcon = {rcon[6:0], 1'b0} ^ (rcon[7] ? 8'h1b : 8'h00);
      end
      w[i] = w[i - 4] ^ temp;
    end
    for (int r = 0; r < 11; r++) begin
      keys[r] = {w[4 * r], w[4 * r + 1], w[4 * r + 2], w[4 * r + 3]};
    end
    return keys;
  endfunction

  // Word n of the rk_ bus: round keys first, then H low and high
  function automatic logic [31:0] key_word(round_keys_t keys, logic [63:0] hash_key, int n);
    if (n == 44) begin
      return hash_key[31:0];
    end
    if (n == 45) begin
      return hash_key[63:32];
    end
    return keys[n / 4][127 - 32 * (n % 4) -: 32];
  endfunction

  function automatic logic [127:0] aes_encrypt(round_keys_t keys, logic [127:0] block);
    logic [7:0] state [16];
    logic [7:0] shifted [16];
    if (!sbox_built) begin
      build_sbox();
    end
    block ^= keys[0];
    for (int i = 0; i < 16; i++) begin
      state[i] = block[127 - 8 * i -: 8];
    end
    for (int round = 1; round <= 10; round++) begin
      // SubBytes and ShiftRows; byte i is row i % 4 of column i / 4
      for (int i = 0; i < 16; i++) begin
        int row = i % 4;
        int column = i / 4;
        shifted[i] = sbox_table[state[row + 4 * ((column + row) % 4)]];
      end
      // MixColumns
      for (int column = 0; column < 4; column++) begin
        logic [7:0] a0 = shifted[4 * column];
        logic [7:0] a1 = shifted[4 * column + 1];
        logic [7:0] a2 = shifted[4 * column + 2];
        logic [7:0] a3 = shifted[4 * column + 3];
        if (round == 10) begin
          state[4 * column] = a0;
          state[4 * column + 1] = a1;
          state[4 * column + 2] = a2;
          state[4 * column + 3] = a3;
        end else begin
          state[4 * column] = gf8_mul(a0, 2) ^ gf8_mul(a1, 3) ^ a2 ^ a3;
          state[4 * column + 1] = a0 ^ gf8_mul(a1, 2) ^ gf8_mul(a2, 3) ^ a3;
          state[4 * column + 2] = a0 ^ a1 ^ gf8_mul(a2, 2) ^ gf8_mul(a3, 3);
          state[4 * column + 3] = gf8_mul(a0, 3) ^ a1 ^ a2 ^ gf8_mul(a3, 2);
        end
      end
      // AddRoundKey
      for (int i = 0; i < 16; i++) begin
        state[i] ^= keys[round][127 - 8 * i -: 8];
      end
    end
    for (int i = 0; i < 16; i++) begin
      block[127 - 8 * i -: 8] = state[i];
    end
    return block;
  endfunction

  // Pads and MAC

  function automatic logic [127:0] aes_input(logic [2:0] chan_id, logic [63:0] major, logic [6:0] minor,
                                             logic [33:0] addr, logic [2:0] block);
    return {17'h0, chan_id, major, minor, addr, block};
  endfunction

  function automatic logic [63:0] gf64_mul(logic [63:0] a, logic [63:0] b);
    logic [63:0] product = 64'h0;
    for (int i = 63; i >= 0; i--) begin
      product = {product[62:0], 1'b0} ^ (product[63] ? 64'h1b : 64'h0);
      if (b[i]) begin
        product ^= a;
      end
    end
    return product;
  endfunction

  function automatic logic [63:0] mac_hash(logic [511:0] cipher, logic [63:0] hash_key);
    logic [63:0] sum = 64'h0;
    for (int w = 0; w < 8; w++) begin
      sum = gf64_mul(sum ^ cipher[64 * w +: 64], hash_key);
    end
    return sum;
  endfunction

  // Four data pads in bits 511 to 0, the MAC pad M in bits 639 to 512
  function automatic logic [639:0] line_pads(round_keys_t keys, logic [2:0] chan_id, logic [63:0] major,
                                             logic [6:0] minor, logic [33:0] addr);
    logic [639:0] pads;
    for (int j = 0; j < 5; j++) begin
      pads[128 * j +: 128] = aes_encrypt(keys, aes_input(chan_id, major, minor, addr, 3'(j)));
    end
    return pads;
  endfunction

  // Burst layout

  function automatic logic [319:0] make_beat(logic [255:0] data, logic [31:0] device8);
    logic [31:0] parity = device8;
    for (int d = 0; d < 8; d++) begin
      parity ^= data[32 * d +: 32];
    end
    return {parity, device8, data};
  endfunction

  function automatic burst_t make_burst(logic [511:0] cipher, logic [63:0] tag);
    return {make_beat(cipher[511:256], tag[63:32]), make_beat(cipher[255:0], tag[31:0])};
  endfunction

  function automatic logic [511:0] burst_cipher(burst_t burst);
    return {burst[575:320], burst[255:0]};
  endfunction

  function automatic logic [63:0] burst_tag(burst_t burst);
    return {burst[607:576], burst[287:256]};
  endfunction

  function automatic burst_t counter_burst(logic [511:0] block);
    return {make_beat(block[511:256], 32'h0), make_beat(block[255:0], 32'h0)};
  endfunction

  function automatic burst_t encrypt_line(round_keys_t keys, logic [63:0] hash_key, logic [2:0] chan_id,
                                          logic [63:0] major, logic [6:0] minor, logic [33:0] addr,
                                          logic [511:0] plain, logic poison);
    logic [639:0] pads = line_pads(keys, chan_id, major, minor, addr);
    logic [511:0] cipher = plain ^ pads[511:0];
    logic [63:0] tag = mac_hash(cipher, hash_key) ^ (poison ? pads[639:576] : pads[575:512]);
    return make_burst(cipher, tag);
  endfunction

  // Device d of both beats rebuilt from the other nine
  function automatic burst_t rebuild_device(burst_t burst, int device);
    for (int b = 0; b < 2; b++) begin
      logic [31:0] sum = 32'h0;
      for (int d = 0; d < 10; d++) begin
        if (d != device) begin
          sum ^= burst[320 * b + 32 * d +: 32];
        end
      end
      burst[320 * b + 32 * device +: 32] = sum;
    end
    return burst;
  endfunction

  function automatic read_result_t verify_line(round_keys_t keys, logic [63:0] hash_key, logic [2:0] chan_id,
                                               logic [63:0] major, logic [6:0] minor, logic [33:0] addr,
                                               burst_t burst);
    logic [639:0] pads = line_pads(keys, chan_id, major, minor, addr);
    read_result_t result;
    int match_count = 0;
    logic [511:0] corrected = '0;
    if (burst_tag(burst) == (mac_hash(burst_cipher(burst), hash_key) ^ pads[575:512])) begin
      result.status = PT_OK;
      result.data = burst_cipher(burst) ^ pads[511:0];
      return result;
    end
    for (int e = 0; e < 9; e++) begin
      burst_t trial = rebuild_device(burst, e);
      if (burst_tag(trial) == (mac_hash(burst_cipher(trial), hash_key) ^ pads[575:512])) begin
        match_count++;
        corrected = burst_cipher(trial) ^ pads[511:0];
      end
    end
    if (match_count == 1) begin
      result.status = PT_CORRECTED;
      result.data = corrected;
    end else begin
      result.status = PT_POISON;
      result.data = '0;
    end
    return result;
  endfunction

  // Counter block fields

  function automatic logic [6:0] block_minor(logic [511:0] block, logic [5:0] line);
    return block[64 + 7 * line +: 7];
  endfunction

  function automatic logic [511:0] set_minor(logic [511:0] block, logic [5:0] line, logic [6:0] minor);
    block[64 + 7 * line +: 7] = minor;
    return block;
  endfunction

  // Random wide values

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32 * i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  // Comparison against the model's vector files

  function automatic int check_vectors();
    logic [127:0] aes_words [3 * 64];
    logic [31:0] rk_words [52 * 16];
    logic [127:0] line_words [16 * 256];
    int errors = 0;
    int cases = 0;

    for (int i = 0; i < 3 * 64; i++) begin
      aes_words[i] = '1;
    end
    for (int i = 0; i < 52 * 16; i++) begin
      rk_words[i] = '1;
    end
    for (int i = 0; i < 16 * 256; i++) begin
      line_words[i] = '1;
    end
    $readmemh("tests/cases/aes_vectors.hex", aes_words);
    $readmemh("tests/cases/rk_words.hex", rk_words);
    $readmemh("tests/cases/line_vectors.hex", line_words);

    // AES blocks
    for (int n = 0; n < 64; n++) begin
      logic [127:0] output_block;
      if (aes_words[3 * n] === '1 && aes_words[3 * n + 2] === '1) begin
        break;
      end
      output_block = aes_encrypt(aes_expand(aes_words[3 * n]), aes_words[3 * n + 1]);
      if (output_block !== aes_words[3 * n + 2]) begin
        $display("BENCH FAIL: AES vector %0d gives %h, expected %h", n, output_block, aes_words[3 * n + 2]);
        errors++;
      end
      cases++;
    end
    if (cases < 2) begin
      $display("BENCH FAIL: only %0d AES vectors read", cases);
      errors++;
    end

    // Key loads
    cases = 0;
    for (int n = 0; n < 16; n++) begin
      logic [127:0] key;
      logic [63:0] hash_key;
      round_keys_t keys;
      if (rk_words[52 * n] === '1 && rk_words[52 * n + 51] === '1) begin
        break;
      end
      key = {rk_words[52 * n + 3], rk_words[52 * n + 2], rk_words[52 * n + 1], rk_words[52 * n]};
      hash_key = {rk_words[52 * n + 5], rk_words[52 * n + 4]};
      keys = aes_expand(key);
      for (int k = 0; k < 46; k++) begin
        if (key_word(keys, hash_key, k) !== rk_words[52 * n + 6 + k]) begin
          $display("BENCH FAIL: key load %0d word %0d is %h, expected %h", n, k,
                   key_word(keys, hash_key, k), rk_words[52 * n + 6 + k]);
          errors++;
        end
      end
      cases++;
    end
    if (cases < 1) begin
      $display("BENCH FAIL: no key-load vectors read");
      errors++;
    end

    // Whole lines
    cases = 0;
    for (int n = 0; n < 256; n++) begin
      int base = 16 * n;
      round_keys_t keys;
      logic [63:0] hash_key;
      logic [2:0] chan_id;
      logic [63:0] major;
      logic [6:0] minor;
      logic [33:0] addr;
      logic poison;
      logic [511:0] plain;
      burst_t expected;
      burst_t burst;
      logic [639:0] pads;
      read_result_t result;
      if (line_words[base] === '1 && line_words[base + 15] === '1) begin
        break;
      end
      keys = aes_expand(line_words[base]);
      hash_key = line_words[base + 1][63:0];
      chan_id = line_words[base + 2][66:64];
      major = line_words[base + 2][63:0];
      poison = line_words[base + 3][41];
      minor = line_words[base + 3][40:34];
      addr = line_words[base + 3][33:0];
      plain = {line_words[base + 7], line_words[base + 6], line_words[base + 5], line_words[base + 4]};
      expected = {line_words[base + 13][63:0], line_words[base + 12], line_words[base + 11],
                  line_words[base + 10][63:0], line_words[base + 9], line_words[base + 8]};
      pads = line_pads(keys, chan_id, major, minor, addr);
      burst = encrypt_line(keys, hash_key, chan_id, major, minor, addr, plain, poison);
      if (burst !== expected) begin
        $display("BENCH FAIL: line vector %0d ciphertext differs", n);
        errors++;
      end
      if (pads[639:512] !== line_words[base + 14] || burst_tag(burst) !== line_words[base + 15][63:0]) begin
        $display("BENCH FAIL: line vector %0d MAC pad or tag differs", n);
        errors++;
      end
      result = verify_line(keys, hash_key, chan_id, major, minor, addr, expected);
      if (poison ? (result.status !== PT_POISON || result.data !== '0)
                 : (result.status !== PT_OK || result.data !== plain)) begin
        $display("BENCH FAIL: line vector %0d reads back with status %0d", n, result.status);
        errors++;
      end
      cases++;
    end
    if (cases < 1) begin
      $display("BENCH FAIL: no line vectors read");
      errors++;
    end
    return errors;
  endfunction

endpackage
