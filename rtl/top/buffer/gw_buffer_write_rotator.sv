// Lane multiplexer in front of one SRAM column: picks the write or read stream that owns
// this SRAM in the next slot
module gw_buffer_write_rotator #(
  parameter int COLUMN = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             checks_enable,

  input  logic [7:0][15:0] write_column,
  input  logic [7:0][7:0]  write_row,
  input  logic [7:0]       write_data_valid,
  input  logic [7:0][127:0] write_data,
  input  logic [7:0][15:0] read_column,
  input  logic [7:0][7:0]  read_row,

  output logic             next_ce,
  output logic             next_we,
  output logic [7:0]       next_addr,
  output logic [127:0]     next_wdata,
  output logic             next_read,
  output logic [2:0]       next_read_port
);

  logic [7:0]  write_hit;
  logic [7:0]  read_hit;
  logic [15:0] hit;

  // stream hits on this column
  for (genvar port = 0; port < 8; port++) begin : g_port
    assign write_hit[port] = write_column[port][COLUMN] & write_data_valid[port];
    assign read_hit[port] = read_column[port][COLUMN];
  end

  assign hit = {read_hit, write_hit};
  assign next_we = |write_hit;
  assign next_read = |read_hit;
  assign next_ce = next_we | next_read;

  // one-hot AND-OR multiplexers
  always_comb begin
    next_addr = '0;
    next_wdata = '0;
    next_read_port = '0;
    for (int port = 0; port < 8; port++) begin
      next_addr = next_addr | ({8{write_hit[port]}} & write_row[port]) | ({8{read_hit[port]}} & read_row[port]);
      next_wdata = next_wdata | ({128{write_hit[port]}} & write_data[port]);
      next_read_port = next_read_port | ({3{read_hit[port]}} & 3'(port));
    end
  end

  // two lanes never address one SRAM in one slot
  assert property (@(posedge clk) disable iff (!rst_n || !checks_enable) (hit & (hit - 16'd1)) == 16'd0);

endmodule
