// CRC-64 of flit bytes 0 to 241, one beat a cycle
module pp_rx_crc
  import pp_rx_pkg::*;
(
  input  logic         clk,
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [127:0] beat_data,
  output logic [63:0]  crc_difference,
  output logic         crc_zero
);

  localparam logic [64*192-1:0] BEAT_MASKS = crc_masks(16);
  localparam logic [64*192-1:0] TAIL_MASKS = crc_masks(2);

  logic [63:0] crc_q;
  logic [63:0] crc_start;
  logic [63:0] beat_next;
  logic [63:0] tail_next;
  logic [63:0] stored_crc;

  // Beat 0 starts from all ones, so its state term folds into constants
  assign crc_start = beat_first ? '1 : crc_q;

  for (genvar o = 0; o < 64; o++) begin : g_update
    assign beat_next[o] = ^({beat_data, crc_start} & BEAT_MASKS[192*o +: 192]);
    assign tail_next[o] = ^({beat_data[15:0], crc_q} & TAIL_MASKS[192*o +: 80]);
  end

  // stored CRC, byte 242 = CRC[63:56]
  for (genvar b = 0; b < 8; b++) begin : g_stored
    assign stored_crc[63-8*b -: 8] = beat_data[8*(2+b) +: 8];
  end

  always_ff @(posedge clk) begin
    if (beat_valid && !beat_last) begin
      crc_q <= beat_next;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_last) begin
      crc_difference <= tail_next ^ stored_crc;
      crc_zero <= tail_next == stored_crc;
    end
  end

endmodule
