// FEC decoder and corrected-flit CRC, one codeword a cycle over a four-stage pipeline.
// Stage 1 looks up the logs of S0 and of the scaled S1, stage 2 finds the error position
// i = log S1 - log S0 and the flit byte j = 3i + k from the tripled logs, stage 3 reads the CRC
// weight of the byte and maps the byte to its cell, and stage 4 multiplies the weight by the
// error value and adds it to the CRC difference. The CRC of the corrected flit matches when
// the difference ends at zero. Codeword 0 enters in the cycle after the last beat; the fixes
// are ready in byte order five cycles later and the CRC one cycle after that.
module pp_rx_fec_decode
  import pp_rx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        start_tag,
  input  logic [23:0] s0,
  input  logic [23:0] s1_scaled,
  input  logic [63:0] crc_difference,
  input  logic [47:0] dlp,

  output logic        lookup_tag,
  output logic [7:0]  lookup_byte,
  input  logic        payload_byte,
  input  logic [4:0]  payload_cell,
  input  logic [5:0]  payload_offset,

  output logic        fixes_ready,
  output logic [2:0]  fix_tlp,
  output logic [2:0]  fix_payload,
  output logic [14:0] fix_cell,
  output logic [17:0] fix_offset,
  output logic [23:0] fix_value,
  output logic        fec_failed,
  output logic [47:0] dlp_fixed,

  output logic        done,
  output logic [63:0] crc_remainder
);

  localparam logic [256*18-1:0] LOG_S0 = gf_log_table(0);
  localparam logic [256*18-1:0] LOG_S1 = gf_log_table(S1_SCALE_LOG);
  localparam logic [512*64-1:0] CRC_WEIGHT = crc_position_table();
  localparam logic [7*64-1:0] CRC_REDUCTION = crc_reduction();

  // issue
  logic issue_active_q;
  logic [1:0] issue_k_q;
  logic [15:0] captured_q [2];
  logic [7:0] issue_s0;
  logic [7:0] issue_s1;
  logic issue;
  logic [1:0] issue_k;

  // issue_k_q rests at 0, so codeword 0 is read from the live syndromes without waiting for
  // the start strobe, which fans out widely
  assign issue = start || issue_active_q;
  assign issue_k = issue_k_q;
  assign issue_s0 = (issue_k_q == 2'd0) ? s0[7:0] : captured_q[issue_k_q[1]][7:0];
  assign issue_s1 = (issue_k_q == 2'd0) ? s1_scaled[7:0] : captured_q[issue_k_q[1]][15:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_active_q <= 1'b0;
      issue_k_q <= 2'd0;
    end else if (start) begin
      issue_active_q <= 1'b1;
      issue_k_q <= 2'd1;
    end else if (issue_active_q) begin
      issue_active_q <= issue_k_q != 2'd2;
      issue_k_q <= (issue_k_q == 2'd2) ? 2'd0 : issue_k_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      captured_q[0] <= {s1_scaled[15:8], s0[15:8]};
      captured_q[1] <= {s1_scaled[23:16], s0[23:16]};
      lookup_tag <= start_tag;
    end
  end

  // stage 1: logs
  logic l1_valid;
  logic [1:0] l1_k;
  logic [17:0] l1_log0;
  logic [17:0] l1_log1;
  logic l1_zero0;
  logic l1_zero1;
  logic [7:0] l1_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    l1_k <= issue_k;
    l1_log0 <= LOG_S0[18*issue_s0 +: 18];
    l1_log1 <= LOG_S1[18*issue_s1 +: 18];
    l1_zero0 <= issue_s0 == 8'h00;
    l1_zero1 <= issue_s1 == 8'h00;
    l1_value <= issue_s0;
  end

  // stage 2: error position and flit byte
  logic [8:0] difference;
  logic [7:0] position;
  logic below3;
  logic [7:0] position3;
  logic single;
  logic l2_valid;
  logic [1:0] l2_k;
  logic [15:0] l2_weight_line;
  logic [23:0] l2_weight_group;
  logic [7:0] l2_byte;
  logic [7:0] l2_value;
  logic l2_single;

  assign difference = {1'b0, l1_log1[7:0]} - {1'b0, l1_log0[7:0]};
  assign position = difference[8] ? difference[7:0] + 8'd255 : difference[7:0];
  // only bytes below 256 matter, so the byte is formed modulo 256
  assign below3 = l1_log1[17:8] < l1_log0[17:8];
  assign position3 = l1_log1[15:8] - l1_log0[15:8] + (below3 ? 8'(765) : 8'd0);
  assign single = !l1_zero0 && !l1_zero1
               && position <= ((l1_k == 2'd0) ? 8'(CODEWORD_LAST_0) : 8'(CODEWORD_LAST_12));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
      fec_failed <= 1'b0;
    end else begin
      l2_valid <= l1_valid;
      if (start) begin
        fec_failed <= 1'b0;
      end else if (l1_valid && !single && !(l1_zero0 && l1_zero1)) begin
        fec_failed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    l2_k <= l1_k;
    for (int line = 0; line < 16; line++) begin
      l2_weight_line[line] <= position[3:0] == 4'(line);
    end
    for (int g = 0; g < 24; g++) begin
      l2_weight_group[g] <= {l1_k, position[6:4]} == 5'(g);
    end
    l2_byte <= position3 + 8'(l1_k);
    l2_value <= l1_value;
    l2_single <= single;
  end

  // stage 3: CRC weight, cell of the byte, and DLP bytes 236 to 241 fixed before use. The
  // weight table is read as an AND-OR of two one-hot decodes made one stage early, {k, i[6:4]}
  // and i[3:0], so that synthesis keeps it as logic after the address registers.
  logic [63:0] weight;

  for (genvar o = 0; o < 64; o++) begin : g_weight
    logic [23:0] piece;
    for (genvar g = 0; g < 24; g++) begin : g_piece
      logic [15:0] column;
      for (genvar line = 0; line < 16; line++) begin : g_line
        assign column[line] = CRC_WEIGHT[64*(16*g+line)+o];
      end
      assign piece[g] = |(column & l2_weight_line);
    end
    assign weight[o] = |(piece & l2_weight_group);
  end

  logic l3_valid;
  logic [1:0] l3_k;
  logic [7:0] l3_byte;
  logic [7:0] l3_value;
  logic l3_single;
  logic [63:0] l3_weight;

  assign lookup_byte = l2_byte;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l3_valid <= 1'b0;
    end else begin
      l3_valid <= l2_valid;
    end
  end

  always_ff @(posedge clk) begin
    l3_k <= l2_k;
    l3_byte <= l2_byte;
    l3_value <= l2_value;
    l3_single <= l2_single;
    l3_weight <= weight;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      dlp_fixed <= dlp;
    end else if (l2_valid && l2_single && l2_byte >= 8'd236 && l2_byte <= 8'd241) begin
      dlp_fixed <= dlp_fixed ^ (48'(l2_value) << (8 * (l2_byte - 8'd236)));
    end
  end

  // fixes of the three codewords; the sort by byte waits for the last byte index
  logic [20:0] fix_q [3];
  logic [7:0] fix_byte_q [2];
  logic [2:0] order_q;

  always_ff @(posedge clk) begin
    if (l2_valid) begin
      fix_q[l2_k] <= {l2_single && l2_byte < 8'd236, payload_byte, payload_cell, payload_offset, l2_value};
    end
    if (l2_valid && l2_k != 2'd2) begin
      fix_byte_q[l2_k[0]] <= l2_byte;
    end
  end

  // order_q = {byte 0 after byte 1, byte 0 after byte 2, byte 1 after byte 2}
  always_ff @(posedge clk) begin
    if (l2_valid && l2_k == 2'd2) begin
      order_q <= {fix_byte_q[0] > fix_byte_q[1], fix_byte_q[0] > l2_byte, fix_byte_q[1] > l2_byte};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fixes_ready <= 1'b0;
    end else begin
      fixes_ready <= l2_valid && l2_k == 2'd2;
    end
  end

  logic [20:0] sorted [3];

  always_comb begin
    case (order_q)
      3'b100: begin sorted[0] = fix_q[1]; sorted[1] = fix_q[0]; sorted[2] = fix_q[2]; end
      3'b011: begin sorted[0] = fix_q[2]; sorted[1] = fix_q[0]; sorted[2] = fix_q[1]; end
      3'b001: begin sorted[0] = fix_q[0]; sorted[1] = fix_q[2]; sorted[2] = fix_q[1]; end
      3'b110: begin sorted[0] = fix_q[1]; sorted[1] = fix_q[2]; sorted[2] = fix_q[0]; end
      3'b111: begin sorted[0] = fix_q[2]; sorted[1] = fix_q[1]; sorted[2] = fix_q[0]; end
      default: begin sorted[0] = fix_q[0]; sorted[1] = fix_q[1]; sorted[2] = fix_q[2]; end
    endcase
  end

  for (genvar n = 0; n < 3; n++) begin : g_sorted
    assign fix_tlp[n] = sorted[n][20];
    assign fix_payload[n] = sorted[n][19];
    assign fix_cell[5*n +: 5] = sorted[n][18:14];
    assign fix_offset[6*n +: 6] = sorted[n][13:8];
    assign fix_value[8*n +: 8] = sorted[n][7:0];
  end

  // stage 4: error value times weight, reduced modulo G
  logic [63:0] product;
  logic [6:0] overflow;
  logic [63:0] stored_fix;

  for (genvar o = 0; o < 64; o++) begin : g_low
    logic [7:0] terms;
    logic [6:0] reduction_select;
    for (genvar b = 0; b < 8; b++) begin : g_term
      if (o >= b) begin : g_in
        assign terms[b] = l3_value[b] && l3_weight[o-b];
      end else begin : g_out
        assign terms[b] = 1'b0;
      end
    end
    for (genvar t = 0; t < 7; t++) begin : g_select
      assign reduction_select[t] = CRC_REDUCTION[64*t+o];
    end
    assign product[o] = ^terms ^ ^(overflow & reduction_select);
  end

  for (genvar t = 0; t < 7; t++) begin : g_high
    logic [7:0] terms;
    for (genvar b = 0; b < 8; b++) begin : g_term
      if (b > t) begin : g_in
        assign terms[b] = l3_value[b] && l3_weight[64+t-b];
      end else begin : g_out
        assign terms[b] = 1'b0;
      end
    end
    assign overflow[t] = ^terms;
  end

  // a corrected CRC byte changes the stored CRC instead, byte 242 being CRC[63:56]
  assign stored_fix = (l3_byte >= 8'd242 && l3_byte <= 8'd249)
                    ? 64'(l3_value) << (8 * (8'd249 - l3_byte)) : 64'h0;

  always_ff @(posedge clk) begin
    if (start) begin
      crc_remainder <= crc_difference;
    end else if (l3_valid && l3_single) begin
      if (l3_byte <= 8'(CRC_LAST_BYTE)) begin
        crc_remainder <= crc_remainder ^ product;
      end else begin
        crc_remainder <= crc_remainder ^ stored_fix;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= l3_valid && l3_k == 2'd2;
    end
  end

endmodule
