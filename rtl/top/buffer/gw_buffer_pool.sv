// Free-cell pool of one quad: 256-bit map (1 = free), one allocation and two frees a cycle.
// The allocate takes the first free row and clears its bit in the same cycle, so the next
// cycle's search already sees it gone. A free sets its bit at the end of the cycle in which
// it is applied, so an allocate in that same cycle does not see the cell yet.
module gw_buffer_pool (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            alloc,
  output logic [7:0]      first_row,

  input  logic [1:0]      free_valid,
  input  logic [1:0][7:0] free_row,

  output logic            nonempty,
  output logic [8:0]      free_count
);

  logic [255:0] free_map;
  logic [255:0] first_onehot;
  logic [255:0] freed;
  logic [255:0] map_kept;
  logic [255:0] map_taken;
  logic [1:0]   free_number;
  logic [8:0]   count_kept;
  logic [8:0]   count_taken;

  gw_buffer_find_first u_find_first (
    .free_map     (free_map),
    .first_onehot (first_onehot),
    .first_row    (first_row)
  );

  // cells returned this cycle
  always_comb begin
    for (int row = 0; row < 256; row++) begin
      freed[row] = (free_valid[0] & (free_row[0] == 8'(row))) | (free_valid[1] & (free_row[1] == 8'(row)));
    end
  end

  // Map update, the single-cycle allocate loop. Both outcomes are prepared and the late
  // allocate only selects, so it passes one multiplexer after its buffer tree.
  assign map_kept = free_map | freed;
  assign map_taken = (free_map & ~first_onehot) | freed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else if (alloc) begin
      free_map <= map_taken;
    end else begin
      free_map <= map_kept;
    end
  end

  // counter, both outcomes prepared before the late allocate
  assign free_number = 2'(free_valid[0]) + 2'(free_valid[1]);
  assign count_kept = free_count + 9'(free_number);
  assign count_taken = count_kept - 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 9'd256;
      nonempty <= 1'b1;
    end else if (alloc) begin
      free_count <= count_taken;
      nonempty <= count_taken != 9'd0;
    end else begin
      free_count <= count_kept;
      nonempty <= count_kept != 9'd0;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) !alloc || (nonempty && (|(free_map & first_onehot))));
  assert property (@(posedge clk) disable iff (!rst_n) !alloc || free_map[first_row]);
  assert property (@(posedge clk) disable iff (!rst_n) !free_valid[0] || !free_map[free_row[0]]);
  assert property (@(posedge clk) disable iff (!rst_n) !free_valid[1] || !free_map[free_row[1]]);
  assert property (@(posedge clk) disable iff (!rst_n) !(&free_valid) || (free_row[0] != free_row[1]));
  assert property (@(posedge clk) disable iff (!rst_n) nonempty == (|free_map));

endmodule
