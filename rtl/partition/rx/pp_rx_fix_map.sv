// Beat records of the last two flits, which map a corrected flit byte to its base_cell and offset.
// A record holds the continuing DWs of the beat and the base_cell, offset and first-base_cell flag of
// the first of them; a DW past them is a NOP or part of a header that starts in the beat.
module pp_rx_fix_map (
  input  logic        clk,

  input  logic        record_write,
  input  logic        record_tag,
  input  logic [3:0]  record_beat,
  input  logic [12:0] record_data,

  input  logic        lookup_tag,
  input  logic [7:0]  lookup_byte,
  output logic        payload_byte,
  output logic [4:0]  payload_cell,
  output logic [5:0]  payload_offset
);

  logic [12:0] records_q [2][15];

  always_ff @(posedge clk) begin
    if (record_write && record_beat != 4'd15) begin
      records_q[record_tag][record_beat] <= record_data;
    end
  end

  logic [12:0] record;
  logic [2:0] continuing;
  logic [4:0] base_cell;
  logic [3:0] first_offset;
  logic first_cell;
  logic [1:0] lane;
  logic [4:0] dword_offset;

  assign record = records_q[lookup_tag][(lookup_byte[7:4] == 4'd15) ? 4'd0 : lookup_byte[7:4]];
  assign continuing = record[12:10];
  assign base_cell = record[9:5];
  assign first_offset = record[4:1];
  assign first_cell = record[0];
  assign lane = lookup_byte[3:2];
  assign dword_offset = 5'(first_offset) + 5'(lane);

  // header DWs are the first four of the TLP's first base_cell
  assign payload_byte = 3'(lane) < continuing && !(first_cell && dword_offset < 5'd4);
  assign payload_cell = base_cell + 5'(dword_offset[4]);
  assign payload_offset = {dword_offset[3:0], lookup_byte[1:0]};

endmodule
