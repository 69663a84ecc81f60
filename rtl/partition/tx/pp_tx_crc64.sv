// CRC-64 of each flit over bytes 0 to 241, inserted at bytes 242 to 249 of beat 15.
// The CRC runs two bytes behind the beats. Step r covers flit bytes 16r-14 to 16r+1, so
// the last step ends exactly at byte 241. The 14 missing bytes before byte 0 are zeros,
// absorbed by a start value that reaches all ones after them. A 16-byte step from state S
// with first half H and second half L (each read as a 64-bit word, first byte at the
// top) gives S' = Z16 (S ^ H) ^ Z8 L, where Zn advances the register over n zero bytes.
// Z8 L is registered one stage ahead, so the loop holds only the XOR and Z16.
module pp_tx_crc64 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,

  input  logic         in_valid,
  input  logic [3:0]   in_index,
  input  logic [127:0] in_data,

  output logic         out_valid,
  output logic [3:0]   out_index,
  output logic [127:0] out_data
);

  localparam logic [63:0] POLY = gw_pkg::CRC64_POLY;

  typedef logic [64*64-1:0] matrix_t;

  // Register after n zero bytes, starting from the given state. Matrices are flat, row
  // by row, with row i giving the inputs of output bit i.
  function automatic logic [63:0] zero_bytes(input logic [63:0] state, input int bytes);
    logic [63:0] register;
    register = state;
    for (int step = 0; step < 8 * bytes; step++) begin
      register = {register[62:0], 1'b0} ^ (register[63] ? POLY : 64'd0);
    end
    return register;
  endfunction

  function automatic matrix_t zero_matrix(input int bytes);
    matrix_t matrix;
    logic [63:0] column;
    for (int in_bit = 0; in_bit < 64; in_bit++) begin
      column = zero_bytes(64'd1 << in_bit, bytes);
      for (int out_bit = 0; out_bit < 64; out_bit++) begin
        matrix[64*out_bit+in_bit] = column[out_bit];
      end
    end
    return matrix;
  endfunction

  // Start value S with the CRC of 14 zero bytes from S equal to all ones. The shift by
  // one zero byte is invertible, so S is found by stepping back one bit at a time.
  function automatic logic [63:0] start_value();
    logic [63:0] register;
    logic feedback;
    register = '1;
    for (int step = 0; step < 14 * 8; step++) begin
      feedback = register[0];
      register = register ^ (feedback ? POLY : 64'd0);
      register = {feedback, register[63:1]};
    end
    return register;
  endfunction

  localparam matrix_t ZERO8 = zero_matrix(8);
  localparam matrix_t ZERO16 = zero_matrix(16);
  localparam logic [63:0] START = start_value();

  // bytes 2 to 15 of the previous beat
  logic [111:0] previous_bytes;
  logic [127:0] step_bytes;
  logic [63:0]  step_high;
  logic [63:0]  step_low;
  logic [63:0]  low_term;

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      previous_bytes <= in_data[127:16];
    end
  end

  assign step_bytes = {in_data[15:0], (in_index == 4'd0) ? 112'd0 : previous_bytes};

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      step_high[56-8*byte_index +: 8] = step_bytes[8*byte_index +: 8];
      step_low[56-8*byte_index +: 8] = step_bytes[64+8*byte_index +: 8];
    end
  end

  always_comb begin
    for (int out_bit = 0; out_bit < 64; out_bit++) begin
      low_term[out_bit] = ^(step_low & ZERO8[64*out_bit +: 64]);
    end
  end

  // term stage
  logic         term_valid;
  logic [3:0]   term_index;
  logic [127:0] term_data;
  logic [63:0]  term_high;
  logic [63:0]  term_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else if (advance) begin
      term_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      term_index <= in_index;
      term_data <= in_data;
      term_high <= step_high;
      term_low <= low_term;
    end
  end

  // CRC register
  logic [63:0] crc_q;
  logic [63:0] crc_from;
  logic [63:0] crc_shifted;

  assign crc_from = ((term_index == 4'd0) ? START : crc_q) ^ term_high;

  always_comb begin
    for (int out_bit = 0; out_bit < 64; out_bit++) begin
      crc_shifted[out_bit] = ^(crc_from & ZERO16[64*out_bit +: 64]);
    end
  end

  always_ff @(posedge clk) begin
    if (advance && term_valid) begin
      crc_q <= crc_shifted ^ term_low;
    end
  end

  // insertion stage
  logic         done_valid;
  logic [3:0]   done_index;
  logic [127:0] done_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else if (advance) begin
      done_valid <= term_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      done_index <= term_index;
      done_data <= term_data;
    end
  end

  // Byte 242 carries CRC[63:56], so the register goes in byte-reversed.
  logic [63:0] crc_bytes;

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      crc_bytes[8*byte_index +: 8] = crc_q[56-8*byte_index +: 8];
    end
  end

  assign out_valid = done_valid;
  assign out_index = done_index;
  assign out_data = (done_index == 4'd15) ? {done_data[127:80], crc_bytes, done_data[15:0]}
                                          : done_data;

endmodule
