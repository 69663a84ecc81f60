// Lane arbiter for the 16 buffer lanes (4 per quad). Lane i of a quad addresses SRAM
// (i + t) mod 4 in slot t, and every lane counts its slots booked from slot a+4 on, where a is
// the cycle of the decision. A writer books an open lane from slot a+6 on, in its own quad or,
// when that has none, in another. One reader a quad takes any lane whose booking ends by slot
// a+5 and starts right behind it, and each read grant is held back until three cycles
// before its first slot, so the read latency seen from rd_grant stays fixed.
module gw_buffer_lane_arbiter (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [7:0]      wr_req,
  input  logic [7:0][1:0] wr_req_units,
  input  logic [7:0][1:0] wr_req_quad,
  input  logic [7:0]      wr_req_any,
  output logic [7:0]      wr_grant,
  output logic [7:0][9:0] wr_grant_cell,
  output logic [7:0][1:0] wr_grant_rot,
  output logic [7:0][1:0] wr_grant_units,

  input  logic [7:0]      rd_req,
  input  logic [7:0][9:0] rd_req_cell,
  input  logic [7:0][1:0] rd_req_rot,
  input  logic [7:0][1:0] rd_req_units,
  output logic [7:0]      rd_grant,
  output logic [7:0][9:0] rd_grant_cell,
  output logic [7:0][1:0] rd_grant_rot,
  output logic [7:0][1:0] rd_grant_units,
  output logic [7:0][1:0] rd_grant_sram,
  output logic [7:0][1:0] rd_grant_slots,

  input  logic [3:0]      pool_nonempty,
  input  logic [3:0][8:0] pool_count,
  input  logic [3:0][7:0] pool_first_row,
  output logic [3:0]      pool_alloc
);

  logic [1:0]                  phase;
  logic [3:0][3:0][2:0]        lane_busy;
  logic [3:0][3:0]             lane_usable;
  logic [3:0]                  read_pending;

  logic [7:0][1:0]             write_hold;
  logic [7:0]                  write_want;
  logic [7:0][1:0]             write_target;
  logic [3:0][7:0]             write_claim;
  logic [3:0][7:0]             write_pick;
  logic [3:0][7:0]             write_mask;
  logic [3:0][7:0]             write_next_mask;
  logic [3:0][3:0]             lane_join;
  logic [3:0][3:0]             lane_near;
  logic [3:0][3:0]             lane_choice;
  logic [3:0][3:0]             lane_first;
  logic [3:0][1:0]             lane_index;
  logic [3:0]                  quad_open;
  logic [3:0][3:0]             write_lane;
  logic [3:0][1:0]             write_units;
  logic [3:0][7:0]             write_grant_part;
  logic [7:0]                  write_win;

  logic [7:0][2:0]             port_busy;
  logic [7:0][2:0]             grant_line;
  logic [7:0]                  read_want;
  logic [7:0][1:0]             read_quad;
  logic [3:0][7:0]             read_claim;
  logic [3:0][7:0]             read_mask;
  logic [3:0][7:0]             read_pick;
  logic [3:0][7:0]             read_next_mask;
  logic [3:0][1:0]             read_rot;
  logic [3:0][1:0]             read_units;
  logic [3:0][1:0]             read_port_busy;
  logic [3:0][3:0]             read_free;
  logic [3:0][3:0]             read_lane;
  logic [3:0]                  read_open;
  logic [3:0][1:0]             read_start;
  logic [3:0][1:0]             read_sram;
  logic [3:0][1:0]             read_slots;
  logic [7:0]                  read_win;
  logic [7:0]                  read_wait;
  logic [7:0][1:0]             read_port_start;
  logic [7:0][1:0]             read_port_sram;
  logic [7:0][1:0]             read_port_slots;

  logic [3:0][4:0]             coarse_count;
  logic [4:0]                  best01;
  logic [4:0]                  best23;
  logic [4:0]                  best;
  logic [3:0]                  most_free;
  logic [3:0]                  most_free_q;
  logic [3:0][1:0]             from_quad;
  logic [7:0][1:0]             spread_start;
  logic [7:0][1:0]             fallback_quad;

  function automatic logic [1:0] picked_units(input logic [7:0] pick, input logic [7:0][1:0] units);
    picked_units = '0;
    for (int port = 0; port < 8; port++) begin
      picked_units = picked_units | ({2{pick[port]}} & units[port]);
    end
  endfunction

  // slot phase: lane i reaches SRAM (i + phase) mod 4 in slot a+4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // writer target quad
  for (genvar port = 0; port < 8; port++) begin : g_write_port
    assign write_want[port] = wr_req[port] & (write_hold[port] == 2'd0);
    assign write_target[port] = (!wr_req_any[port] && quad_open[wr_req_quad[port]]) ? wr_req_quad[port] : fallback_quad[port];
  end

  // A reader never decides while its last grant is still on the way, because rd_req only drops
  // after that grant. By then its stream has at most two slots left from a+4.
  for (genvar port = 0; port < 8; port++) begin : g_read_port
    assign read_want[port] = rd_req[port] & (grant_line[port] == 3'd0);
    assign read_quad[port] = rd_req_cell[port][9:8];

    assert property (@(posedge clk) disable iff (!rst_n) (grant_line[port] != 3'd0) || (port_busy[port] <= 3'd2));
  end

  for (genvar quad = 0; quad < 4; quad++) begin : g_quad
    logic [3:0][1:0] start;
    logic [3:0][1:0] sram;
    logic [3:0][1:0] offset;
    logic [3:0][1:0] slots;
    logic [3:0][2:0] cost;
    logic [3:0][3:0] beats;
    logic [3:0]      best_lane;

    // Lanes whose booking ends by slot a+5 are usable in both directions. A writer joins right
    // behind a booking when it can, since it starts at a+6 and leaves an idle lane unused for
    // two slots. After a reader of this quad has waited, writers go to other quads.
    for (genvar lane = 0; lane < 4; lane++) begin : g_usable
      assign lane_usable[quad][lane] = lane_busy[quad][lane] <= 3'd2;
      assign lane_join[quad][lane] = lane_busy[quad][lane] == 3'd2;
      assign lane_near[quad][lane] = lane_busy[quad][lane] == 3'd1;
    end

    assign quad_open[quad] = pool_nonempty[quad] & (|lane_usable[quad]) & ~read_pending[quad];
    assign lane_choice[quad] = (|lane_join[quad]) ? lane_join[quad] : ((|lane_near[quad]) ? lane_near[quad] : lane_usable[quad]);
    assign lane_first[quad][0] = lane_choice[quad][0];
    assign lane_first[quad][1] = lane_choice[quad][1] & ~lane_choice[quad][0];
    assign lane_first[quad][2] = lane_choice[quad][2] & ~lane_choice[quad][1] & ~lane_choice[quad][0];
    assign lane_first[quad][3] = lane_choice[quad][3] & ~lane_choice[quad][2] & ~lane_choice[quad][1] & ~lane_choice[quad][0];
    assign lane_index[quad] = {lane_first[quad][3] | lane_first[quad][2], lane_first[quad][3] | lane_first[quad][1]};

    // one writer per quad, round robin
    for (genvar port = 0; port < 8; port++) begin : g_write_claim
      assign write_claim[quad][port] = write_want[port] & (write_target[port] == 2'(quad));
    end

    gw_buffer_round_robin #(
      .WIDTH (8)
    ) u_write_round_robin (
      .request       (write_claim[quad]),
      .priority_mask (write_mask[quad]),
      .grant         (write_pick[quad]),
      .next_mask     (write_next_mask[quad])
    );

    assign pool_alloc[quad] = quad_open[quad] & (|write_claim[quad]);
    assign write_lane[quad] = lane_first[quad] & {4{pool_alloc[quad]}};
    assign write_grant_part[quad] = write_pick[quad] & {8{quad_open[quad]}};
    assign write_units[quad] = picked_units(write_pick[quad], wr_req_units);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_mask[quad] <= '1;
      end else if (pool_alloc[quad]) begin
        write_mask[quad] <= write_next_mask[quad];
      end
    end

    // one reader per quad, round robin
    for (genvar port = 0; port < 8; port++) begin : g_read_claim
      assign read_claim[quad][port] = read_want[port] & (read_quad[port] == 2'(quad));
    end

    gw_buffer_round_robin #(
      .WIDTH (8)
    ) u_read_round_robin (
      .request       (read_claim[quad]),
      .priority_mask (read_mask[quad]),
      .grant         (read_pick[quad]),
      .next_mask     (read_next_mask[quad])
    );

    assign read_rot[quad] = picked_units(read_pick[quad], rd_req_rot);
    assign read_units[quad] = picked_units(read_pick[quad], rd_req_units);

    always_comb begin
      read_port_busy[quad] = '0;
      for (int port = 0; port < 8; port++) begin
        read_port_busy[quad] = read_port_busy[quad] | ({2{read_pick[quad][port]}} & port_busy[port][1:0]);
      end
    end

    // Each lane starts the reader right behind both its own booking and the reader's stream.
    // The cost counts the slots that the lane or the stream then leaves idle, plus the slots
    // a partial cell holds beyond its units when the lane reaches it past unit 0.
    for (genvar lane = 0; lane < 4; lane++) begin : g_cost
      assign start[lane] = (lane_busy[quad][lane][1:0] > read_port_busy[quad]) ? lane_busy[quad][lane][1:0] : read_port_busy[quad];
      assign sram[lane] = 2'(lane) + phase + start[lane];
      assign offset[lane] = sram[lane] - read_rot[quad];
      assign slots[lane] = ((offset[lane] == 2'd0) || (offset[lane] > read_units[quad])) ? read_units[quad] - offset[lane] : 2'd3;
      assign cost[lane] = 3'(start[lane] - lane_busy[quad][lane][1:0]) + 3'(start[lane] - read_port_busy[quad]) + 3'(slots[lane] - read_units[quad]);
    end

    // Cheapest free lane, the lowest on a tie. The reader leaves the writer's lane alone whenever
    // the quad is open, so that it never waits for this cycle's writer decision.
    assign read_free[quad] = lane_usable[quad] & ~(lane_first[quad] & {4{quad_open[quad]}});

    for (genvar lane = 0; lane < 4; lane++) begin : g_best
      for (genvar other = 0; other < 4; other++) begin : g_other
        if (other < lane) begin : g_below
          assign beats[lane][other] = cost[lane] < cost[other];
        end else begin : g_above
          assign beats[lane][other] = cost[lane] <= cost[other];
        end
      end
      assign best_lane[lane] = read_free[quad][lane] & (&(beats[lane] | ~read_free[quad]));
    end

    assign read_open[quad] = (|read_claim[quad]) & (|read_free[quad]);
    assign read_lane[quad] = best_lane & {4{read_open[quad]}};

    always_comb begin
      read_start[quad] = '0;
      read_sram[quad] = '0;
      read_slots[quad] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        read_start[quad] = read_start[quad] | ({2{best_lane[lane]}} & start[lane]);
        read_sram[quad] = read_sram[quad] | ({2{best_lane[lane]}} & sram[lane]);
        read_slots[quad] = read_slots[quad] | ({2{best_lane[lane]}} & slots[lane]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_mask[quad] <= '1;
      end else if (read_open[quad]) begin
        read_mask[quad] <= read_next_mask[quad];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pending[quad] <= 1'b0;
      end else begin
        read_pending[quad] <= |(read_wait & read_claim[quad]);
      end
    end

    // booking, counted from the next cycle's slot a+4
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          lane_busy[quad][lane] <= '0;
        end else if (read_lane[quad][lane]) begin
          lane_busy[quad][lane] <= 3'(read_start[quad]) + 3'(read_slots[quad]);
        end else if (write_lane[quad][lane]) begin
          lane_busy[quad][lane] <= {1'b0, write_units[quad]} + 3'd2;
        end else if (lane_busy[quad][lane] != 3'd0) begin
          lane_busy[quad][lane] <= lane_busy[quad][lane] - 3'd1;
        end
      end
    end

    // a lane is never booked twice in one cycle, and never before its booking ends
    assert property (@(posedge clk) disable iff (!rst_n) (read_lane[quad] & write_lane[quad]) == '0);
    assert property (@(posedge clk) disable iff (!rst_n) (read_lane[quad] & ~lane_usable[quad]) == '0);
  end

  always_comb begin
    write_win = '0;
    read_win = '0;
    read_port_start = '0;
    read_port_sram = '0;
    read_port_slots = '0;
    for (int quad = 0; quad < 4; quad++) begin
      write_win = write_win | write_grant_part[quad];
      for (int port = 0; port < 8; port++) begin
        read_win[port] = read_win[port] | (read_pick[quad][port] & read_open[quad]);
        read_port_start[port] = read_port_start[port] | ({2{read_pick[quad][port]}} & read_start[quad]);
        read_port_sram[port] = read_port_sram[port] | ({2{read_pick[quad][port]}} & read_sram[quad]);
        read_port_slots[port] = read_port_slots[port] | ({2{read_pick[quad][port]}} & read_slots[quad]);
      end
    end
  end

  assign read_wait = read_want & ~read_win;

  // Write spacing: the next decision comes max(units, 2) cycles later. A one-unit cell waits
  // the extra cycle because its request is refreshed only in the cycle after the grant.
  for (genvar port = 0; port < 8; port++) begin : g_write_hold
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_hold[port] <= '0;
      end else if (write_win[port]) begin
        write_hold[port] <= (wr_req_units[port] == 2'd0) ? 2'd1 : wr_req_units[port];
      end else if (write_hold[port] != 2'd0) begin
        write_hold[port] <= write_hold[port] - 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      wr_grant_cell[port] <= {write_target[port], pool_first_row[write_target[port]]};
      wr_grant_rot[port] <= lane_index[write_target[port]] + phase + 2'd2;
      wr_grant_units[port] <= wr_req_units[port];
    end
  end

  // Read grants wait start cycles in a short delay line, and the stream of each port keeps
  // its booked slots so that its next cell starts no earlier than this one ends.
  for (genvar port = 0; port < 8; port++) begin : g_read_grant
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant_line[port] <= '0;
        port_busy[port] <= '0;
      end else begin
        grant_line[port] <= (grant_line[port] >> 1) | ({2'd0, read_win[port]} << read_port_start[port]);
        if (read_win[port]) begin
          port_busy[port] <= 3'(read_port_start[port]) + 3'(read_port_slots[port]);
        end else if (port_busy[port] != 3'd0) begin
          port_busy[port] <= port_busy[port] - 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (read_win[port]) begin
        rd_grant_cell[port] <= rd_req_cell[port];
        rd_grant_rot[port] <= rd_req_rot[port];
        rd_grant_units[port] <= rd_req_units[port];
        rd_grant_sram[port] <= read_port_sram[port];
        rd_grant_slots[port] <= read_port_slots[port];
      end
    end

    assign rd_grant[port] = grant_line[port][0];
  end

  // write grants
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_grant <= '0;
    end else begin
      wr_grant <= write_win;
    end
  end

  // quads with the most free cells, compared in steps of 16 cells so that near ties count as
  // ties, one cycle behind the counts
  for (genvar quad = 0; quad < 4; quad++) begin : g_count
    assign coarse_count[quad] = pool_count[quad][8:4];
    assign most_free[quad] = (coarse_count[quad] == best) & (pool_count[quad] != 9'd0);
  end

  assign best01 = (coarse_count[1] > coarse_count[0]) ? coarse_count[1] : coarse_count[0];
  assign best23 = (coarse_count[3] > coarse_count[2]) ? coarse_count[3] : coarse_count[2];
  assign best = (best23 > best01) ? best23 : best01;

  always_ff @(posedge clk) begin
    most_free_q <= most_free;
  end

  // A new TLP, or a cell whose quad is closed, takes an open quad, one with the most free
  // cells if it can. The search starts at a quad that differs by port and cycle, so that
  // writers falling back together do not all queue for one pool. Each of the four starts is
  // searched once and the ports only select.
  for (genvar from = 0; from < 4; from++) begin : g_from
    logic [3:0] open_turned;
    logic [3:0] best_turned;
    logic [3:0] pick_turned;
    logic [3:0] first_turned;

    for (genvar step = 0; step < 4; step++) begin : g_step
      assign open_turned[step] = quad_open[(from + step) % 4];
      assign best_turned[step] = quad_open[(from + step) % 4] & most_free_q[(from + step) % 4];
    end

    assign pick_turned = (|best_turned) ? best_turned : open_turned;
    assign first_turned[0] = pick_turned[0];
    assign first_turned[1] = pick_turned[1] & ~pick_turned[0];
    assign first_turned[2] = pick_turned[2] & ~pick_turned[1] & ~pick_turned[0];
    assign first_turned[3] = pick_turned[3] & ~pick_turned[2] & ~pick_turned[1] & ~pick_turned[0];
    assign from_quad[from] = 2'(from) + {first_turned[3] | first_turned[2], first_turned[3] | first_turned[1]};
  end

  for (genvar port = 0; port < 8; port++) begin : g_spread
    assign spread_start[port] = 2'(port) + phase + 2'd1;
    assign fallback_quad[port] = (|quad_open) ? from_quad[spread_start[port]] : wr_req_quad[port];
  end

endmodule
