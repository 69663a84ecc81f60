// Shared cell buffer of the switch core: 16 single-port SRAMs in four quads, the lane arbiter,
// the write and read rotators and the four free-cell pools. Cell c sits in quad c[9:8], row
// c[7:0], and unit u of a cell written with rotation r sits in SRAM (r + u) mod 4 of the quad.
// A write granted in cycle g takes unit u from wr_data in cycle g+4+u and writes it in slot
// g+5+u. A read granted in cycle g may start on any SRAM of the cell, and each port's reorder
// buffer returns unit u in cycle g+9+u.
module gw_shared_buffer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              checks_enable,

  input  logic [7:0]        wr_req,
  input  logic [7:0][1:0]   wr_req_units,
  input  logic [7:0][1:0]   wr_req_quad,
  input  logic [7:0]        wr_req_any,
  input  logic [7:0]        wr_next,
  input  logic [7:0][1:0]   wr_next_units,
  output logic [7:0]        wr_grant,
  output logic [7:0][9:0]   wr_grant_cell,
  output logic [7:0][1:0]   wr_grant_rot,
  input  logic [7:0][127:0] wr_data,
  input  logic [7:0]        wr_data_valid,

  input  logic [7:0]        rd_req,
  input  logic [7:0][9:0]   rd_req_cell,
  input  logic [7:0][1:0]   rd_req_rot,
  input  logic [7:0][1:0]   rd_req_units,
  input  logic [7:0]        rd_next_valid,
  input  logic [7:0][1:0]   rd_next_quad,
  input  logic [7:0]        rd_urgent,
  input  logic [7:0]        rd_next_urgent,
  output logic [7:0]        rd_grant,
  output logic [7:0][127:0] rd_data,
  output logic [7:0]        rd_data_valid,

  input  logic [15:0]       free_valid,
  input  logic [15:0][9:0]  free_cell,
  output logic [15:0]       free_ready,

  output logic [3:0][8:0]   free_count,
  output logic [3:0]        pool_empty
);

  logic [7:0][1:0]       write_units;
  logic [7:0][9:0]       read_cell;
  logic [7:0][1:0]       read_rot;
  logic [7:0][1:0]       read_units;
  logic [7:0][1:0]       read_sram;
  logic [7:0][1:0]       read_slots;

  logic [3:0]            pool_nonempty;
  logic [3:0][7:0]       pool_first_row;
  logic [3:0]            pool_alloc;
  logic [3:0][1:0]       apply_valid;
  logic [3:0][1:0][7:0]  apply_row;

  logic [7:0][15:0]      write_column;
  logic [7:0][7:0]       write_row;
  logic [7:0][15:0]      read_column;
  logic [7:0][7:0]       read_row;
  logic [7:0][2:0]       write_unit_wait;
  logic [7:0][2:0]       read_unit_wait;

  logic [15:0]           next_ce;
  logic [15:0]           next_we;
  logic [15:0][7:0]      next_addr;
  logic [15:0][127:0]    next_wdata;
  logic [15:0]           next_read;
  logic [15:0][2:0]      next_read_port;

  logic [15:0]           sram_ce;
  logic [15:0]           sram_we;
  logic [15:0][7:0]      sram_addr;
  logic [15:0][127:0]    sram_wdata;
  logic [15:0][127:0]    sram_rdata;

  logic [15:0][127:0]    column_data;
  logic [15:0]           column_tag_valid;
  logic [15:0][2:0]      column_tag_port;

  // reset copies: lane and free arbiters, each pool, each port's streams and read rotator, and
  // the bank columns of each quad
  logic                  arbiter_rst_n;
  logic [3:0]            pool_rst_n;
  logic [7:0]            port_rst_n;
  logic [3:0]            quad_rst_n;

  gw_reset_pipe #(
    .COPIES (17)
  ) u_reset_pipe (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out ({arbiter_rst_n, quad_rst_n, port_rst_n, pool_rst_n})
  );

  // lanes and grants
  gw_buffer_lane_arbiter u_lane_arbiter (
    .clk            (clk),
    .rst_n          (arbiter_rst_n),
    .checks_enable  (checks_enable),
    .wr_req         (wr_req),
    .wr_req_units   (wr_req_units),
    .wr_req_quad    (wr_req_quad),
    .wr_req_any     (wr_req_any),
    .wr_next        (wr_next),
    .wr_next_units  (wr_next_units),
    .wr_grant       (wr_grant),
    .wr_grant_cell  (wr_grant_cell),
    .wr_grant_rot   (wr_grant_rot),
    .wr_grant_units (write_units),
    .rd_req         (rd_req),
    .rd_req_cell    (rd_req_cell),
    .rd_req_rot     (rd_req_rot),
    .rd_req_units   (rd_req_units),
    .rd_next_valid  (rd_next_valid),
    .rd_next_quad   (rd_next_quad),
    .rd_urgent      (rd_urgent),
    .rd_next_urgent (rd_next_urgent),
    .rd_grant       (rd_grant),
    .rd_grant_cell  (read_cell),
    .rd_grant_rot   (read_rot),
    .rd_grant_units (read_units),
    .rd_grant_sram  (read_sram),
    .rd_grant_slots (read_slots),
    .pool_nonempty  (pool_nonempty),
    .pool_count     (free_count),
    .pool_first_row (pool_first_row),
    .pool_alloc     (pool_alloc)
  );

  // free-cell pools
  gw_buffer_free_arbiter u_free_arbiter (
    .clk         (clk),
    .rst_n       (arbiter_rst_n),
    .checks_enable (checks_enable),
    .free_valid  (free_valid),
    .free_cell   (free_cell),
    .free_ready  (free_ready),
    .apply_valid (apply_valid),
    .apply_row   (apply_row)
  );

  for (genvar quad = 0; quad < 4; quad++) begin : g_pool
    gw_buffer_pool u_pool (
      .clk        (clk),
      .rst_n      (pool_rst_n[quad]),
      .checks_enable (checks_enable),
      .alloc      (pool_alloc[quad]),
      .first_row  (pool_first_row[quad]),
      .free_valid (apply_valid[quad]),
      .free_row   (apply_row[quad]),
      .nonempty   (pool_nonempty[quad]),
      .free_count (free_count[quad])
    );
  end

  assign pool_empty = ~pool_nonempty;

  // stream sequencers: writes wait three cycles more than reads
  for (genvar port = 0; port < 8; port++) begin : g_stream
    gw_buffer_stream #(
      .DELAY (3)
    ) u_write_stream (
      .clk         (clk),
      .rst_n       (port_rst_n[port]),
      .checks_enable (checks_enable),
      .start       (wr_grant[port]),
      .start_cell  (wr_grant_cell[port]),
      .start_rot   (wr_grant_rot[port]),
      .start_sram  (wr_grant_rot[port]),
      .start_units (write_units[port]),
      .start_slots (write_units[port]),
      .slot_column (write_column[port]),
      .slot_row    (write_row[port]),
      .slot_wait   (write_unit_wait[port])
    );

    gw_buffer_stream #(
      .DELAY (1)
    ) u_read_stream (
      .clk         (clk),
      .rst_n       (port_rst_n[port]),
      .checks_enable (checks_enable),
      .start       (rd_grant[port]),
      .start_cell  (read_cell[port]),
      .start_rot   (read_rot[port]),
      .start_sram  (read_sram[port]),
      .start_units (read_units[port]),
      .start_slots (read_slots[port]),
      .slot_column (read_column[port]),
      .slot_row    (read_row[port]),
      .slot_wait   (read_unit_wait[port])
    );

    // write data only ever arrives in a granted slot, and a write stream never skips a unit
    assert property (@(posedge clk) disable iff (!port_rst_n[port] || !checks_enable) !wr_data_valid[port] || (write_column[port] != 16'd0));
    assert property (@(posedge clk) disable iff (!port_rst_n[port] || !checks_enable) (write_column[port] == 16'd0) || (write_unit_wait[port] == 3'd3));
  end

  // write rotator and bank column registers
  for (genvar column = 0; column < 16; column++) begin : g_column
    gw_buffer_write_rotator #(
      .COLUMN (column)
    ) u_write_rotator (
      .clk              (clk),
      .rst_n            (quad_rst_n[column / 4]),
      .checks_enable    (checks_enable),
      .write_column     (write_column),
      .write_row        (write_row),
      .write_data_valid (wr_data_valid),
      .write_data       (wr_data),
      .read_column      (read_column),
      .read_row         (read_row),
      .next_ce          (next_ce[column]),
      .next_we          (next_we[column]),
      .next_addr        (next_addr[column]),
      .next_wdata       (next_wdata[column]),
      .next_read        (next_read[column]),
      .next_read_port   (next_read_port[column])
    );

    gw_buffer_column u_column (
      .clk            (clk),
      .rst_n          (quad_rst_n[column / 4]),
      .next_ce        (next_ce[column]),
      .next_we        (next_we[column]),
      .next_addr      (next_addr[column]),
      .next_wdata     (next_wdata[column]),
      .next_read      (next_read[column]),
      .next_read_port (next_read_port[column]),
      .sram_ce        (sram_ce[column]),
      .sram_we        (sram_we[column]),
      .sram_addr      (sram_addr[column]),
      .sram_wdata     (sram_wdata[column]),
      .sram_rdata     (sram_rdata[column]),
      .read_data      (column_data[column]),
      .read_tag_valid (column_tag_valid[column]),
      .read_tag_port  (column_tag_port[column])
    );
  end

  // read rotator
  for (genvar port = 0; port < 8; port++) begin : g_read
    gw_buffer_read_rotator #(
      .PORT (port)
    ) u_read_rotator (
      .clk              (clk),
      .rst_n            (port_rst_n[port]),
      .checks_enable    (checks_enable),
      .slot_column      (read_column[port]),
      .slot_wait        (read_unit_wait[port]),
      .column_data      (column_data),
      .column_tag_valid (column_tag_valid),
      .column_tag_port  (column_tag_port),
      .rd_data          (rd_data[port]),
      .rd_data_valid    (rd_data_valid[port])
    );
  end

  // buffer SRAMs, quad g = columns 4g to 4g+3

  gw_sram_256x128 u_quad0_sram0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata[0]),
    .rdata (sram_rdata[0])
  );

  gw_sram_256x128 u_quad0_sram1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata[1]),
    .rdata (sram_rdata[1])
  );

  gw_sram_256x128 u_quad0_sram2 (
    .clk   (clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[2]),
    .wdata (sram_wdata[2]),
    .rdata (sram_rdata[2])
  );

  gw_sram_256x128 u_quad0_sram3 (
    .clk   (clk),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr[3]),
    .wdata (sram_wdata[3]),
    .rdata (sram_rdata[3])
  );

  gw_sram_256x128 u_quad1_sram0 (
    .clk   (clk),
    .ce    (sram_ce[4]),
    .we    (sram_we[4]),
    .addr  (sram_addr[4]),
    .wdata (sram_wdata[4]),
    .rdata (sram_rdata[4])
  );

  gw_sram_256x128 u_quad1_sram1 (
    .clk   (clk),
    .ce    (sram_ce[5]),
    .we    (sram_we[5]),
    .addr  (sram_addr[5]),
    .wdata (sram_wdata[5]),
    .rdata (sram_rdata[5])
  );

  gw_sram_256x128 u_quad1_sram2 (
    .clk   (clk),
    .ce    (sram_ce[6]),
    .we    (sram_we[6]),
    .addr  (sram_addr[6]),
    .wdata (sram_wdata[6]),
    .rdata (sram_rdata[6])
  );

  gw_sram_256x128 u_quad1_sram3 (
    .clk   (clk),
    .ce    (sram_ce[7]),
    .we    (sram_we[7]),
    .addr  (sram_addr[7]),
    .wdata (sram_wdata[7]),
    .rdata (sram_rdata[7])
  );

  gw_sram_256x128 u_quad2_sram0 (
    .clk   (clk),
    .ce    (sram_ce[8]),
    .we    (sram_we[8]),
    .addr  (sram_addr[8]),
    .wdata (sram_wdata[8]),
    .rdata (sram_rdata[8])
  );

  gw_sram_256x128 u_quad2_sram1 (
    .clk   (clk),
    .ce    (sram_ce[9]),
    .we    (sram_we[9]),
    .addr  (sram_addr[9]),
    .wdata (sram_wdata[9]),
    .rdata (sram_rdata[9])
  );

  gw_sram_256x128 u_quad2_sram2 (
    .clk   (clk),
    .ce    (sram_ce[10]),
    .we    (sram_we[10]),
    .addr  (sram_addr[10]),
    .wdata (sram_wdata[10]),
    .rdata (sram_rdata[10])
  );

  gw_sram_256x128 u_quad2_sram3 (
    .clk   (clk),
    .ce    (sram_ce[11]),
    .we    (sram_we[11]),
    .addr  (sram_addr[11]),
    .wdata (sram_wdata[11]),
    .rdata (sram_rdata[11])
  );

  gw_sram_256x128 u_quad3_sram0 (
    .clk   (clk),
    .ce    (sram_ce[12]),
    .we    (sram_we[12]),
    .addr  (sram_addr[12]),
    .wdata (sram_wdata[12]),
    .rdata (sram_rdata[12])
  );

  gw_sram_256x128 u_quad3_sram1 (
    .clk   (clk),
    .ce    (sram_ce[13]),
    .we    (sram_we[13]),
    .addr  (sram_addr[13]),
    .wdata (sram_wdata[13]),
    .rdata (sram_rdata[13])
  );

  gw_sram_256x128 u_quad3_sram2 (
    .clk   (clk),
    .ce    (sram_ce[14]),
    .we    (sram_we[14]),
    .addr  (sram_addr[14]),
    .wdata (sram_wdata[14]),
    .rdata (sram_rdata[14])
  );

  gw_sram_256x128 u_quad3_sram3 (
    .clk   (clk),
    .ce    (sram_ce[15]),
    .we    (sram_we[15]),
    .addr  (sram_addr[15]),
    .wdata (sram_wdata[15]),
    .rdata (sram_rdata[15])
  );

endmodule
