// FEC check bytes of each flit (three interleaved two-check Reed-Solomon codewords).
// Byte m of beat b lies in codeword (b + m) mod 3, at offset m / 3 from the first byte of
// that codeword in the beat. Each beat is reduced to one offset-weighted sum per residue
// of m, and each codeword takes its residue in Horner form, acc = (acc + sum) / alpha^n
// with n the codeword's byte count in the beat (6 or 5). After beat 15, alpha^length
// times acc is the weighted syndrome, so that factor goes into the check byte constants.
module pp_tx_fec_encoder (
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

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'd0;
    shifted = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? gw_pkg::GF_POLY_LOW : 8'd0);
    end
    return product;
  endfunction

  function automatic logic [7:0] alpha_power(input int exponent);
    logic [7:0] value;
    value = 8'd1;
    for (int step = 0; step < exponent % 255; step++) begin
      value = gf_mul(value, 8'd2);
    end
    return value;
  endfunction

  function automatic logic [7:0] gf_inverse(input logic [7:0] a);
    logic [7:0] inverse;
    inverse = 8'd0;
    for (int candidate = 1; candidate < 256; candidate++) begin
      if (gf_mul(a, 8'(candidate)) == 8'd1) begin
        inverse = 8'(candidate);
      end
    end
    return inverse;
  endfunction

  function automatic logic [47:0] offset_table();
    logic [47:0] table_value;
    for (int offset = 0; offset < 6; offset++) begin
      table_value[8*offset +: 8] = alpha_power(offset);
    end
    return table_value;
  endfunction

  localparam logic [47:0] OFFSET_POWER = offset_table();
  localparam logic [7:0] STEP_SIX = gf_inverse(alpha_power(6));
  localparam logic [7:0] STEP_FIVE = gf_inverse(alpha_power(5));

  // Check bytes of codeword k sit at positions p and p+1 (p = 84 for k = 0, 83 otherwise)
  // of its L positions (86 for k = 0, 85 otherwise). With T1 = alpha^L acc:
  // c_p = T1 / (alpha^p (1 + alpha)) + T0 alpha / (1 + alpha), c_p+1 = T0 + c_p.
  localparam logic [7:0] INVERSE_THREE = gf_inverse(8'h03);
  localparam logic [7:0] LOW_SCALE_0 = gf_mul(alpha_power(86 - 84), INVERSE_THREE);
  localparam logic [7:0] LOW_SCALE_12 = gf_mul(alpha_power(85 - 83), INVERSE_THREE);
  localparam logic [7:0] PARITY_SCALE = gf_mul(8'h02, INVERSE_THREE);

  // Residue sums of the incoming beat. The check byte places of beat 15 count as zero.
  logic [127:0] in_bytes;
  logic [2:0][7:0] in_parity;
  logic [2:0][7:0] in_weighted;

  assign in_bytes = (in_index == 4'd15) ? {48'd0, in_data[79:0]} : in_data;

  always_comb begin
    in_parity = '0;
    in_weighted = '0;
    for (int m = 0; m < 16; m++) begin
      in_parity[m % 3] = in_parity[m % 3] ^ in_bytes[8*m +: 8];
      in_weighted[m % 3] = in_weighted[m % 3] ^ gf_mul(in_bytes[8*m +: 8], OFFSET_POWER[8*(m / 3) +: 8]);
    end
  end

  // sum stage
  logic            sum_valid;
  logic [3:0]      sum_index;
  logic [127:0]    sum_data;
  logic [2:0][7:0] sum_parity;
  logic [2:0][7:0] sum_weighted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else if (advance) begin
      sum_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      sum_index <= in_index;
      sum_data <= in_data;
      sum_parity <= in_parity;
      sum_weighted <= in_weighted;
    end
  end

  // codeword accumulators
  logic [1:0] beat_residue;
  logic [2:0][7:0] term_parity;
  logic [2:0][7:0] term_weighted;
  logic [2:0][7:0] parity_q;
  logic [2:0][7:0] weighted_q;
  logic [2:0][7:0] weighted_from;

  assign beat_residue = 2'(sum_index % 4'd3);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      weighted_from[k] = (sum_index == 4'd0) ? 8'd0 : weighted_q[k];
      case ((k + 3 - int'(beat_residue)) % 3)
        0: begin
          term_parity[k] = sum_parity[0];
          term_weighted[k] = gf_mul(weighted_from[k] ^ sum_weighted[0], STEP_SIX);
        end
        1: begin
          term_parity[k] = sum_parity[1];
          term_weighted[k] = gf_mul(weighted_from[k] ^ sum_weighted[1], STEP_FIVE);
        end
        default: begin
          term_parity[k] = sum_parity[2];
          term_weighted[k] = gf_mul(weighted_from[k] ^ sum_weighted[2], STEP_FIVE);
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (advance && sum_valid) begin
      weighted_q <= term_weighted;
      if (sum_index == 4'd0) begin
        parity_q <= term_parity;
      end else begin
        parity_q <= parity_q ^ term_parity;
      end
    end
  end

  // check byte stage
  logic         check_valid;
  logic [3:0]   check_index;
  logic [127:0] check_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else if (advance) begin
      check_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      check_index <= sum_index;
      check_data <= sum_data;
    end
  end

  logic [2:0][7:0] check_low;
  logic [2:0][7:0] check_high;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      check_low[k] = gf_mul(weighted_q[k], (k == 0) ? LOW_SCALE_0 : LOW_SCALE_12)
                   ^ gf_mul(parity_q[k], PARITY_SCALE);
      check_high[k] = parity_q[k] ^ check_low[k];
    end
  end

  // bytes 250 to 255 hold codewords 1, 2, 0 low, then 1, 2, 0 high
  assign out_valid = check_valid;
  assign out_index = check_index;
  assign out_data = (check_index == 4'd15) ? {check_high[0], check_high[2], check_high[1],
                                              check_low[0], check_low[2], check_low[1],
                                              check_data[79:0]}
                                           : check_data;

endmodule
