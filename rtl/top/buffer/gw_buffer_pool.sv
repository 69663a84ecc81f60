// Free-cell pool of one quad: 256-bit map (1 = free), one allocation and two frees a cycle.
// The allocate takes the first free row, and the next cycle's search already sees it gone. The
// row is cleared from the stored map one cycle late, so the late allocate only has to reach one
// flop. Until then the search runs on the stored map both with and without that row, and the
// noted allocation picks the answer. A free sets its bit at the end of the cycle in which it is
// applied, so an allocate in that same cycle does not see the cell yet.
module gw_buffer_pool (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            checks_enable,

  input  logic            alloc,
  output logic [7:0]      first_row,

  input  logic [1:0]      free_valid,
  input  logic [1:0][7:0] free_row,

  output logic            nonempty,
  output logic [8:0]      free_count
);

  logic [255:0] free_map;
  logic [255:0] taken_row;
  logic [255:0] free_now;
  logic [255:0] free_after;
  logic [255:0] below_kept;
  logic [255:0] below_after;
  logic [255:0] free_below;
  logic [7:0]   first_kept;
  logic [7:0]   first_after;
  logic [255:0] first_free;
  logic [255:0] first_free_q;
  logic [255:0] freed;
  logic [255:0] map_next;
  logic         taken_q;
  logic [7:0]   taken_row_q;
  logic [1:0]   free_number;
  logic [8:0]   count_kept;
  logic [8:0]   count_taken;

  // The map as it stands after the last cycle's allocation. The first free row is kept one-hot
  // in every cycle, so the mask needs no decoder.
  assign taken_row = first_free_q & {256{taken_q}};
  assign free_now = free_map & ~taken_row;
  assign free_after = free_map & ~first_free_q;

  // search without and with the last cycle's allocation
  gw_buffer_find_first u_find_kept (
    .free_map   (free_map),
    .free_below (below_kept),
    .first_row  (first_kept)
  );

  gw_buffer_find_first u_find_after (
    .free_map   (free_after),
    .free_below (below_after),
    .first_row  (first_after)
  );

  assign first_row = taken_q ? first_after : first_kept;
  assign free_below = taken_q ? below_after : below_kept;
  assign first_free = free_now & ~free_below;

  // cells returned this cycle
  always_comb begin
    for (int row = 0; row < 256; row++) begin
      freed[row] = (free_valid[0] & (free_row[0] == 8'(row))) | (free_valid[1] & (free_row[1] == 8'(row)));
    end
  end

  // Map update, the single-cycle allocate loop. The allocation of this cycle is only noted, and
  // it takes effect through free_now from the next cycle on. No free ever names a free row, so
  // the noted row is never freed in the cycle that clears it.
  assign map_next = free_now | freed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      taken_q <= 1'b0;
    end else begin
      free_map <= map_next;
      taken_q <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    first_free_q <= first_free;
    taken_row_q <= first_row;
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
  assert property (@(posedge clk) disable iff (!rst_n || !checks_enable) !alloc || (nonempty && free_now[first_row]));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_enable) !nonempty || ((free_now & free_below) == (free_now & ~(256'd1 << first_row))));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_enable) !free_valid[0] || !free_now[free_row[0]]);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_enable) !free_valid[1] || !free_now[free_row[1]]);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_enable) !(&free_valid) || (free_row[0] != free_row[1]));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_enable) nonempty == (|free_now));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_enable) (freed & taken_row) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_enable) !taken_q || free_map[taken_row_q]);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_enable) !taken_q || (taken_row == (256'd1 << taken_row_q)));

endmodule
