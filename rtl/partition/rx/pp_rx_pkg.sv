// Receive path sizes and the constant tables of its CRC and FEC logic
package pp_rx_pkg;

  localparam int ENTRY_BITS = 141;
  localparam int VERDICT_BITS = 106;

  localparam logic [63:0] CRC_POLY = 64'h42F0_E1EB_A9EA_3693;
  localparam logic [7:0] GF_POLY_LOW = 8'h1D;

  // The CRC covers flit bytes 0 to 241, so the last two bytes sit in beat 15
  localparam int CRC_LAST_BYTE = 241;

  // Positions of codeword k run 0..85 for k = 0 and 0..84 otherwise
  localparam int CODEWORD_LAST_0 = 85;
  localparam int CODEWORD_LAST_12 = 84;

  // S1 is accumulated scaled by alpha^-80, the weight of beat 15
  localparam int S1_SCALE_LOG = 80;

  // Extraction state between beats. The flags of remaining are kept beside it, so that the
  // next beat does not have to compare an 11-bit count first.
  typedef struct packed {
    logic [10:0] remaining;
    logic        closed;
    logic        within3;
    logic        within4;
    logic [1:0]  fill;
    logic [1:0]  position;
    logic [4:0]  cell_seq;
    logic        first_cell;
  } extract_state_t;

  // carry modes of the datapath stage
  localparam logic [1:0] CARRY_HOLD = 2'd0;
  localparam logic [1:0] CARRY_NEW = 2'd1;
  localparam logic [1:0] CARRY_SHIFT = 2'd2;
  localparam logic [1:0] CARRY_MERGE = 2'd3;

  // CRC update as XOR masks
  // Row o holds output bit o as the XOR of {data, state} under the mask, with the state in
  // bits 63:0 and data byte l in bits 64+8l+7 : 64+8l. Bytes are taken in lane order, most
  // significant bit first, exactly as the serial register does.
  function automatic logic [64*192-1:0] crc_masks(input int byte_count);
    logic [191:0] state [64];
    logic [191:0] feedback;
    logic [64*192-1:0] rows;
    for (int i = 0; i < 64; i++) begin
      state[i] = 192'(1) << i;
    end
    for (int lane = 0; lane < byte_count; lane++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = state[63] ^ (192'(1) << (64 + 8 * lane + bit_index));
        for (int i = 63; i > 0; i--) begin
          state[i] = state[i-1] ^ (CRC_POLY[i] ? feedback : 192'(0));
        end
        state[0] = CRC_POLY[0] ? feedback : 192'(0);
      end
    end
    for (int i = 0; i < 64; i++) begin
      rows[192*i +: 192] = state[i];
    end
    return rows;
  endfunction

  function automatic logic [63:0] crc_times_x(input logic [63:0] value);
    return {value[62:0], 1'b0} ^ (value[63] ? CRC_POLY : 64'(0));
  endfunction

  // x^(64+t) mod G for t = 0..6, the reduction of a byte-by-word product
  function automatic logic [7*64-1:0] crc_reduction();
    logic [63:0] power;
    logic [7*64-1:0] table_bits;
    power = CRC_POLY;
    for (int t = 0; t < 7; t++) begin
      table_bits[64*t +: 64] = power;
      power = crc_times_x(power);
    end
    return table_bits;
  endfunction

  // CRC weight of flit byte j = 3i + k, addressed by {k, i}: x^(64 + 8*(241 - j)) mod G.
  // Bytes past 241 are not covered and read as zero.
  function automatic logic [512*64-1:0] crc_position_table();
    logic [63:0] power [242];
    logic [512*64-1:0] table_bits;
    int j;
    power[0] = CRC_POLY;
    for (int n = 1; n < 242; n++) begin
      power[n] = power[n-1];
      for (int step = 0; step < 8; step++) begin
        power[n] = crc_times_x(power[n]);
      end
    end
    for (int entry = 0; entry < 512; entry++) begin
      table_bits[64*entry +: 64] = 64'h0;
    end
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < 128; i++) begin
        j = 3 * i + k;
        if (j <= CRC_LAST_BYTE) begin
          table_bits[64*(128*k+i) +: 64] = power[CRC_LAST_BYTE-j];
        end
      end
    end
    return table_bits;
  endfunction

  // GF(2^8) with polynomial 0x11D
  function automatic logic [7:0] gf_times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? GF_POLY_LOW : 8'h00);
  endfunction

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index]) begin
        product = product ^ shifted;
      end
      shifted = gf_times_alpha(shifted);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_alpha_power(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int step = 0; step < exponent % 255; step++) begin
      value = gf_times_alpha(value);
    end
    return value;
  endfunction

  // Multiply by a constant as XOR masks: row o selects the input bits of output bit o
  function automatic logic [63:0] gf_constant_masks(input logic [7:0] constant);
    logic [7:0] column;
    logic [63:0] rows;
    rows = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      column = gf_multiply(constant, 8'(1) << bit_index);
      for (int o = 0; o < 8; o++) begin
        rows[8*o+bit_index] = column[o];
      end
    end
    return rows;
  endfunction

  // Discrete log of every nonzero element plus a constant offset, modulo 255, with three times
  // that log (modulo 765) in bits 17:8, so that the decoder finds the flit byte 3i + k as fast
  // as the position i. Entry 0 is never used and reads as zero.
  function automatic logic [256*18-1:0] gf_log_table(input int offset);
    logic [256*18-1:0] table_bits;
    logic [7:0] value;
    int log_value;
    for (int entry = 0; entry < 256; entry++) begin
      table_bits[18*entry +: 18] = 18'h0;
    end
    value = 8'h01;
    for (int exponent = 0; exponent < 255; exponent++) begin
      log_value = (exponent + offset) % 255;
      table_bits[18*value +: 18] = {10'(3 * log_value), 8'(log_value)};
      value = gf_times_alpha(value);
    end
    return table_bits;
  endfunction

  // Syndrome weights of one beat after it is shifted by (beat mod 3) into an 18-byte window.
  // Window byte m belongs to codeword m mod 3 with weight alpha^(m/3). Row 8k+o gives bit o
  // of the S1 partial of codeword k.
  function automatic logic [24*144-1:0] fec_s1_masks();
    logic [24*144-1:0] rows;
    logic [63:0] constant_rows;
    rows = '0;
    for (int m = 0; m < 18; m++) begin
      constant_rows = gf_constant_masks(gf_alpha_power(m / 3));
      for (int o = 0; o < 8; o++) begin
        rows[144*(8*(m%3)+o) + 8*m +: 8] = constant_rows[8*o +: 8];
      end
    end
    return rows;
  endfunction

endpackage
