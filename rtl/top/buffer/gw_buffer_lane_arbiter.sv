// Lane arbiter for the 16 buffer lanes (4 per quad). Lane i of a quad addresses SRAM
// (i + t) mod 4 in slot t, and every lane counts its slots booked from slot a+4 on, where a is
// the cycle of the decision. A writer books an open lane from slot a+6 on, in its own quad or,
// when that has none, in another, and writers that would meet in one quad are steered apart a
// cycle ahead. One reader a quad takes any lane whose booking ends by slot
// a+5 and starts right behind it, and each read grant is held back until three cycles before
// its first slot, so the read latency seen from rd_grant stays fixed. A reader that goes on to
// its next cell keeps the one lane of that quad that ends with its stream from the writers, and
// a reader inside a TLP whose link is running low holds its quad against writers and other
// readers.
module gw_buffer_lane_arbiter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            checks_enable,

  input  logic [7:0]      wr_req,
  input  logic [7:0][1:0] wr_req_units,
  input  logic [7:0][1:0] wr_req_quad,
  input  logic [7:0]      wr_req_any,
  input  logic [7:0]      wr_next,
  input  logic [7:0][1:0] wr_next_units,
  output logic [7:0]      wr_grant,
  output logic [7:0][9:0] wr_grant_cell,
  output logic [7:0][1:0] wr_grant_rot,
  output logic [7:0][1:0] wr_grant_units,

  input  logic [7:0]      rd_req,
  input  logic [7:0][9:0] rd_req_cell,
  input  logic [7:0][1:0] rd_req_rot,
  input  logic [7:0][1:0] rd_req_units,
  input  logic [7:0]      rd_next_valid,
  input  logic [7:0][1:0] rd_next_quad,
  input  logic [7:0]      rd_urgent,
  input  logic [7:0]      rd_next_urgent,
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
  logic [3:0][3:0]             lane_join;
  logic [3:0][3:0]             lane_near;
  logic [3:0]                  read_coming_next;
  logic [7:0][3:0]             read_coming_port;
  logic [3:0]                  urgent_coming_next;
  logic [7:0][3:0]             urgent_coming_port;
  logic [3:0]                  urgent_held;
  logic [3:0]                  urgent_held_next;
  logic [3:0]                  single_join_next;
  logic [3:0]                  writer_closed;
  logic [3:0]                  writer_closed_next;

  logic [7:0][1:0]             write_hold;
  logic [7:0][1:0]             request_units;
  logic [7:0]                  request_any;
  logic [7:0]                  write_want;
  logic [7:0][3:0]             write_target;
  logic [7:0][1:0]             write_quad;
  logic [3:0][7:0]             write_claim;
  logic [3:0][7:0]             write_pick;
  logic [3:0][7:0]             write_mask;
  logic [3:0][7:0]             write_next_mask;
  logic [3:0][2:0][3:0]        lane_choice;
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
  logic [3:0][3:0]             read_free;
  logic [7:0][3:0]             read_best;
  logic [7:0][1:0]             read_start;
  logic [7:0][1:0]             read_sram;
  logic [7:0][1:0]             read_slots;
  logic [7:0][2:0]             read_booked;
  logic [3:0][7:0][2:0]        read_lane_booked_port;
  logic [3:0][7:0][2:0]        read_lane_ends_port;
  logic [3:0][7:0]             read_claim;
  logic [3:0][7:0]             read_pick;
  logic [3:0][7:0]             read_mask;
  logic [3:0][7:0]             read_next_mask;
  logic [3:0]                  read_open;
  logic [3:0][3:0]             read_lane;
  logic [3:0][3:0][2:0]        read_lane_booked;
  logic [3:0][3:0][2:0]        read_lane_ends;
  logic [7:0]                  read_win;
  logic [7:0]                  read_wait;

  logic [3:0][4:0]             coarse_count;
  logic [4:0]                  best01;
  logic [4:0]                  best23;
  logic [4:0]                  best;
  logic [3:0]                  most_free;
  logic [7:0][1:0]             spread_start;
  logic [7:0][1:0]             spread_quad;
  logic [7:0][1:0]             spread_ahead;
  logic [7:0][3:0]             any_quad;
  logic [3:0][3:0]             from_quad;
  logic [7:0][3:0]             fallback_start_q;
  logic [7:0][3:0]             fallback_start_next;
  logic [7:0][3:0]             fallback_quad;

  logic [7:0][3:0]             quad_after;
  logic [7:0]                  ahead_want;
  logic [7:0][1:0]             ahead_quad;
  logic [3:0][7:0]             ahead_claim;
  logic [3:0][7:0]             ahead_last;
  logic [3:0]                  ahead_claimed;
  logic [3:0]                  ahead_crowded;
  logic [3:0]                  retry_claimed;
  logic [3:0]                  spare_quad;
  logic [3:0][3:0]             steer_choice;
  logic [7:0]                  steer_next;
  logic [7:0][3:0]             steer_quad_next;

  // slot phase: lane i reaches SRAM (i + phase) mod 4 in slot a+4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Writers. A lane whose booking ends by slot a+5 is open to a writer, which starts at a+6,
  // so it joins right behind a booking when it can and leaves idle lanes to readers. After a
  // reader of a quad has waited, or while one comes for the only lane that ends at a+5, writers
  // go to other quads.
  for (genvar quad = 0; quad < 4; quad++) begin : g_write_quad
    assign quad_open[quad] = pool_nonempty[quad] & (|lane_usable[quad]) & ~writer_closed[quad];

    // writer lane: the first of the lanes ending at a+5, else at a+4, else any open lane
    for (genvar tier = 0; tier < 3; tier++) begin : g_tier
      logic [3:0] lanes;

      assign lanes = (tier == 0) ? lane_join[quad] : ((tier == 1) ? lane_near[quad] : lane_usable[quad]);
      assign lane_choice[quad][tier][0] = lanes[0];
      assign lane_choice[quad][tier][1] = lanes[1] & ~lanes[0];
      assign lane_choice[quad][tier][2] = lanes[2] & ~lanes[1] & ~lanes[0];
      assign lane_choice[quad][tier][3] = lanes[3] & ~lanes[2] & ~lanes[1] & ~lanes[0];
    end

    assign lane_first[quad] = (|lane_join[quad]) ? lane_choice[quad][0] : ((|lane_near[quad]) ? lane_choice[quad][1] : lane_choice[quad][2]);
    assign lane_index[quad] = {lane_first[quad][3] | lane_first[quad][2], lane_first[quad][3] | lane_first[quad][1]};

    // one writer per quad, round robin
    for (genvar port = 0; port < 8; port++) begin : g_write_claim
      assign write_claim[quad][port] = write_want[port] & write_target[port][quad];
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

    always_comb begin
      write_units[quad] = '0;
      for (int port = 0; port < 8; port++) begin
        write_units[quad] = write_units[quad] | ({2{write_pick[quad][port]}} & request_units[port]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_mask[quad] <= '1;
      end else if (pool_alloc[quad]) begin
        write_mask[quad] <= write_next_mask[quad];
      end
    end
  end

  // In the cycle after a one-unit cell is granted, wr_req still shows that cell, and the
  // writer's next cell comes from wr_next instead. The engine shows wr_next only for the first
  // cell of a TLP, so it always takes the new-TLP quad.
  for (genvar port = 0; port < 8; port++) begin : g_write_port
    logic [3:0] preferred;

    assign write_want[port] = (wr_grant[port] ? wr_next[port] : wr_req[port]) & (write_hold[port] == 2'd0);
    assign request_units[port] = wr_grant[port] ? wr_next_units[port] : wr_req_units[port];
    assign request_any[port] = wr_grant[port] | wr_req_any[port];

    // target quad, one-hot
    assign preferred = request_any[port] ? any_quad[port] : quad_after[port];
    assign write_target[port] = (|(preferred & quad_open)) ? preferred : fallback_quad[port];
    assign write_quad[port] = {write_target[port][3] | write_target[port][2], write_target[port][3] | write_target[port][1]};
  end

  always_comb begin
    write_win = '0;
    for (int quad = 0; quad < 4; quad++) begin
      write_win = write_win | write_grant_part[quad];
    end
  end

  // write spacing: the next decision comes as many cycles later as the cell has units
  for (genvar port = 0; port < 8; port++) begin : g_write_hold
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_hold[port] <= '0;
      end else if (write_win[port]) begin
        write_hold[port] <= request_units[port];
      end else if (write_hold[port] != 2'd0) begin
        write_hold[port] <= write_hold[port] - 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      wr_grant_cell[port] <= {write_quad[port], pool_first_row[write_quad[port]]};
      wr_grant_rot[port] <= lane_index[write_quad[port]] + phase + 2'd2;
      wr_grant_units[port] <= request_units[port];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_grant <= '0;
    end else begin
      wr_grant <= write_win;
    end
  end

  // Readers leave the writer's lane alone whenever a writer could take it, so that they never
  // wait for this cycle's writer decision.
  for (genvar quad = 0; quad < 4; quad++) begin : g_read_free
    assign read_free[quad] = lane_usable[quad] & ~(lane_first[quad] & {4{pool_nonempty[quad] & ~writer_closed[quad]}});
  end

  // Readers. Each port chooses its lane before the round robin picks one port a quad: a lane
  // whose booking ends with the port's stream, or by then when the port asks late, else the
  // lowest free one. A reader never decides while its last grant is still on the way, because
  // rd_req only drops after it. To keep the request off the long paths, the choice is made for
  // all four quads and the booking for all three starts, and the request only selects.
  for (genvar port = 0; port < 8; port++) begin : g_read_port
    logic [3:0][3:0]      quad_best;
    logic [3:0][2:0]      start_pick;
    logic [3:0][2:0][1:0] cand_sram;
    logic [3:0][2:0][1:0] cand_offset;
    logic [3:0][2:0][1:0] cand_slots;
    logic [3:0][2:0][2:0] cand_booked;
    logic [3:0][1:0]      start;
    logic [3:0][1:0]      sram;
    logic [3:0][1:0]      slots;
    logic [3:0][2:0]      booked;
    logic [3:0][2:0]      quad_busy;

    assign read_want[port] = rd_req[port] & (grant_line[port] == 3'd0);
    assign read_quad[port] = rd_req_cell[port][9:8];

    for (genvar quad = 0; quad < 4; quad++) begin : g_quad
      logic [3:0] fit;
      logic [3:0] choice;

      for (genvar lane = 0; lane < 4; lane++) begin : g_fit
        assign fit[lane] = read_free[quad][lane] & ((port_busy[port][1:0] == 2'd2) ? (lane_busy[quad][lane][1:0] == 2'd2)
                                                                                    : (lane_busy[quad][lane][1:0] <= port_busy[port][1:0]));
      end

      assign choice = (|fit) ? fit : read_free[quad];
      assign quad_best[quad][0] = choice[0];
      assign quad_best[quad][1] = choice[1] & ~choice[0];
      assign quad_best[quad][2] = choice[2] & ~choice[1] & ~choice[0];
      assign quad_best[quad][3] = choice[3] & ~choice[2] & ~choice[1] & ~choice[0];
    end

    assign read_best[port] = quad_best[read_quad[port]];
    assign quad_busy = lane_busy[read_quad[port]];

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane

      // A lane that reaches the cell past unit 0 holds on until it has passed every SRAM of
      // the cell, at most four slots. The stream and the lane are then both booked through
      // slot a+4+start+slots.
      for (genvar delay = 0; delay < 3; delay++) begin : g_start
        assign cand_sram[lane][delay] = 2'(lane) + phase + 2'(delay);
        assign cand_offset[lane][delay] = cand_sram[lane][delay] - rd_req_rot[port];
        assign cand_slots[lane][delay] = ((cand_offset[lane][delay] == 2'd0) || (cand_offset[lane][delay] > rd_req_units[port])) ? rd_req_units[port] - cand_offset[lane][delay] : 2'd3;
        assign cand_booked[lane][delay] = 3'(delay) + 3'(cand_slots[lane][delay]);
      end

      // start behind the lane's booking or the stream, whichever ends later
      assign start_pick[lane][0] = (quad_busy[lane][1:0] == 2'd0) & (port_busy[port][1:0] == 2'd0);
      assign start_pick[lane][2] = (quad_busy[lane][1:0] == 2'd2) | (port_busy[port][1:0] == 2'd2);
      assign start_pick[lane][1] = ~start_pick[lane][0] & ~start_pick[lane][2];

      always_comb begin
        start[lane] = '0;
        sram[lane] = '0;
        slots[lane] = '0;
        booked[lane] = '0;
        for (int delay = 0; delay < 3; delay++) begin
          start[lane] = start[lane] | ({2{start_pick[lane][delay]}} & 2'(delay));
          sram[lane] = sram[lane] | ({2{start_pick[lane][delay]}} & cand_sram[lane][delay]);
          slots[lane] = slots[lane] | ({2{start_pick[lane][delay]}} & cand_slots[lane][delay]);
          booked[lane] = booked[lane] | ({3{start_pick[lane][delay]}} & cand_booked[lane][delay]);
        end
      end

      assign read_lane_booked_port[lane][port] = booked[lane];
      assign read_lane_ends_port[lane][port] = {booked[lane] == 3'd1, booked[lane] == 3'd2, booked[lane] <= 3'd2};
    end

    always_comb begin
      read_start[port] = '0;
      read_sram[port] = '0;
      read_slots[port] = '0;
      read_booked[port] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        read_start[port] = read_start[port] | ({2{read_best[port][lane]}} & start[lane]);
        read_sram[port] = read_sram[port] | ({2{read_best[port][lane]}} & sram[lane]);
        read_slots[port] = read_slots[port] | ({2{read_best[port][lane]}} & slots[lane]);
        read_booked[port] = read_booked[port] | ({3{read_best[port][lane]}} & booked[lane]);
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n || !checks_enable) (grant_line[port] != 3'd0) || (port_busy[port] <= 3'd2));
  end

  // one reader per quad, round robin, and only urgent readers while the quad is held for them
  for (genvar quad = 0; quad < 4; quad++) begin : g_read_quad
    for (genvar port = 0; port < 8; port++) begin : g_read_claim
      assign read_claim[quad][port] = read_want[port] & (read_quad[port] == 2'(quad)) & (rd_urgent[port] | ~urgent_held[quad]);
    end

    gw_buffer_round_robin #(
      .WIDTH (8)
    ) u_read_round_robin (
      .request       (read_claim[quad]),
      .priority_mask (read_mask[quad]),
      .grant         (read_pick[quad]),
      .next_mask     (read_next_mask[quad])
    );

    assign read_open[quad] = (|read_claim[quad]) & (|read_free[quad]);

    // The new booking of every lane only waits for the round robin, and the lane choice only
    // enables it.
    always_comb begin
      read_lane[quad] = '0;
      for (int port = 0; port < 8; port++) begin
        read_lane[quad] = read_lane[quad] | ({4{read_pick[quad][port] & read_open[quad]}} & read_best[port]);
      end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      always_comb begin
        read_lane_booked[quad][lane] = '0;
        read_lane_ends[quad][lane] = '0;
        for (int port = 0; port < 8; port++) begin
          read_lane_booked[quad][lane] = read_lane_booked[quad][lane] | ({3{read_pick[quad][port]}} & read_lane_booked_port[lane][port]);
          read_lane_ends[quad][lane] = read_lane_ends[quad][lane] | ({3{read_pick[quad][port]}} & read_lane_ends_port[lane][port]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_mask[quad] <= '1;
      end else if (read_open[quad]) begin
        read_mask[quad] <= read_next_mask[quad];
      end
    end
  end

  always_comb begin
    read_win = '0;
    for (int quad = 0; quad < 4; quad++) begin
      read_win = read_win | (read_pick[quad] & {8{read_open[quad]}});
    end
  end

  assign read_wait = read_want & ~read_win;

  // Readers that go on. A reader whose grant goes out now asks for its next cell in the next
  // cycle, with its stream ending at a+5, so it needs a lane that ends there too. Where that
  // quad has only one such lane, the writers yield it for that cycle, because it is also the
  // writer's lane and the reader would otherwise start late.
  for (genvar port = 0; port < 8; port++) begin : g_coming
    assign read_coming_port[port] = {4{grant_line[port][0] & rd_next_valid[port]}} & 4'(4'd1 << rd_next_quad[port]);
  end

  always_comb begin
    read_coming_next = '0;
    for (int port = 0; port < 8; port++) begin
      read_coming_next = read_coming_next | read_coming_port[port];
    end
  end

  // Urgent readers. One that goes on, or one that has waited, holds its quad for the next
  // cycle: the quad takes no writer whatever its lanes, and no reader that is not urgent. The
  // hold is registered, so the round robin gains one AND term and the allocate none.
  for (genvar port = 0; port < 8; port++) begin : g_urgent_coming
    assign urgent_coming_port[port] = {4{grant_line[port][0] & rd_next_urgent[port]}} & 4'(4'd1 << rd_next_quad[port]);
  end

  always_comb begin
    urgent_coming_next = '0;
    for (int port = 0; port < 8; port++) begin
      urgent_coming_next = urgent_coming_next | urgent_coming_port[port];
    end
  end

  for (genvar quad = 0; quad < 4; quad++) begin : g_single_join
    logic [3:0] joins_next;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign joins_next[lane] = lane_busy[quad][lane] == 3'd3;
    end

    assign single_join_next[quad] = (joins_next != '0) && ((joins_next & (joins_next - 4'd1)) == '0);
  end

  // A quad is closed to writers for a cycle when it yields to such a reader, or after one of
  // its readers has waited. The flag is registered, so neither decision gains logic, and the
  // quad-open AND has a single term for it.
  for (genvar quad = 0; quad < 4; quad++) begin : g_closed
    assign urgent_held_next[quad] = urgent_coming_next[quad] | (|(read_wait & read_claim[quad] & rd_urgent));
    assign writer_closed_next[quad] = (read_coming_next[quad] & single_join_next[quad])
                                    | urgent_coming_next[quad]
                                    | (|(read_wait & read_claim[quad]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer_closed <= '0;
      urgent_held <= '0;
    end else begin
      writer_closed <= writer_closed_next;
      urgent_held <= urgent_held_next;
    end
  end

  // a quad closed to writers allocates no cell
  for (genvar quad = 0; quad < 4; quad++) begin : g_yield_check
    assert property (@(posedge clk) disable iff (!rst_n || !checks_enable) !(writer_closed[quad] && pool_alloc[quad]));
  end

  // Booking, counted from the next cycle's slot a+4. The flags for a booking that ends by a+5,
  // at a+5 or at a+4 are kept in their own flops, so that both decisions start from registers.
  for (genvar quad = 0; quad < 4; quad++) begin : g_booking
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          lane_busy[quad][lane] <= '0;
          lane_usable[quad][lane] <= 1'b1;
          lane_join[quad][lane] <= 1'b0;
          lane_near[quad][lane] <= 1'b0;
        end else if (read_lane[quad][lane]) begin
          lane_busy[quad][lane] <= read_lane_booked[quad][lane];
          {lane_near[quad][lane], lane_join[quad][lane], lane_usable[quad][lane]} <= read_lane_ends[quad][lane];
        end else if (write_lane[quad][lane]) begin
          lane_busy[quad][lane] <= {1'b0, write_units[quad]} + 3'd2;
          lane_usable[quad][lane] <= write_units[quad] == 2'd0;
          lane_join[quad][lane] <= write_units[quad] == 2'd0;
          lane_near[quad][lane] <= 1'b0;
        end else if (lane_busy[quad][lane] != 3'd0) begin
          lane_busy[quad][lane] <= lane_busy[quad][lane] - 3'd1;
          lane_usable[quad][lane] <= lane_busy[quad][lane] <= 3'd3;
          lane_join[quad][lane] <= lane_busy[quad][lane] == 3'd3;
          lane_near[quad][lane] <= lane_busy[quad][lane] == 3'd2;
        end
      end

      assert property (@(posedge clk) disable iff (!rst_n || !checks_enable) {lane_near[quad][lane], lane_join[quad][lane], lane_usable[quad][lane]} == {lane_busy[quad][lane] == 3'd1, lane_busy[quad][lane] == 3'd2, lane_busy[quad][lane] <= 3'd2});
    end

    // a lane is never booked twice in one cycle, and never before its booking ends
    assert property (@(posedge clk) disable iff (!rst_n || !checks_enable) (read_lane[quad] & write_lane[quad]) == '0);
    assert property (@(posedge clk) disable iff (!rst_n || !checks_enable) (read_lane[quad] & ~lane_usable[quad]) == '0);
  end

  // Read grants wait start cycles in a short delay line, and the stream of each port keeps
  // its booked slots so that its next cell starts no earlier than this one ends.
  for (genvar port = 0; port < 8; port++) begin : g_read_grant
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant_line[port] <= '0;
        port_busy[port] <= '0;
      end else begin
        grant_line[port] <= (grant_line[port] >> 1) | ({3{read_win[port]}} & (3'd1 << read_start[port]));
        if (read_win[port]) begin
          port_busy[port] <= read_booked[port];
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
        rd_grant_sram[port] <= read_sram[port];
        rd_grant_slots[port] <= read_slots[port];
      end
    end

    assign rd_grant[port] = grant_line[port][0];
  end

  // quads with the most free cells, compared in steps of 16 cells so that near ties count as
  // ties
  for (genvar quad = 0; quad < 4; quad++) begin : g_count
    assign coarse_count[quad] = pool_count[quad][8:4];
    assign most_free[quad] = (coarse_count[quad] == best) & (pool_count[quad] != 9'd0);
  end

  assign best01 = (coarse_count[1] > coarse_count[0]) ? coarse_count[1] : coarse_count[0];
  assign best23 = (coarse_count[3] > coarse_count[2]) ? coarse_count[3] : coarse_count[2];
  assign best = (best23 > best01) ? best23 : best01;

  // A new TLP takes one of those quads, searched from a start that differs by port and cycle,
  // so that TLPs starting together do not all queue for one pool. Prepared two cycles ahead,
  // so that the steering below starts from a register too.
  for (genvar port = 0; port < 8; port++) begin : g_spread
    assign spread_start[port] = 2'(port) + phase + 2'd2;

    always_comb begin
      spread_quad[port] = spread_start[port];
      for (int step = 3; step >= 0; step--) begin
        if (most_free[2'(spread_start[port] + 2'(step))]) begin
          spread_quad[port] = 2'(spread_start[port] + 2'(step));
        end
      end
    end
  end

  for (genvar port = 0; port < 8; port++) begin : g_any
    always_ff @(posedge clk) begin
      spread_ahead[port] <= spread_quad[port];
      any_quad[port] <= steer_next[port] ? steer_quad_next[port] : 4'(4'd1 << spread_ahead[port]);
    end
  end

  // A cell whose quad is closed takes the first open quad from its writer's own start. Each of
  // the four starts is searched once and a registered one-hot start selects, which keeps the
  // start's logic off the allocate path.
  for (genvar from = 0; from < 4; from++) begin : g_from
    logic [3:0] open_turned;
    logic [3:0] first_turned;

    for (genvar step = 0; step < 4; step++) begin : g_step
      assign open_turned[step] = quad_open[(from + step) % 4];
      assign from_quad[from][(from + step) % 4] = first_turned[step];
    end

    assign first_turned[0] = open_turned[0];
    assign first_turned[1] = open_turned[1] & ~open_turned[0];
    assign first_turned[2] = open_turned[2] & ~open_turned[1] & ~open_turned[0];
    assign first_turned[3] = open_turned[3] & ~open_turned[2] & ~open_turned[1] & ~open_turned[0];
  end

  for (genvar port = 0; port < 8; port++) begin : g_fallback
    always_comb begin
      fallback_quad[port] = '0;
      for (int from = 0; from < 4; from++) begin
        fallback_quad[port] = fallback_quad[port] | ({4{fallback_start_q[port][from]}} & from_quad[from]);
      end
    end
  end

  // Quad of a writer's next cell, one-hot, a registered copy of wr_req_quad. In the cycle of
  // a grant the copy takes the quad after the granted one, because the request shows it only
  // a cycle later, when a short cell may already ask again.
  for (genvar port = 0; port < 8; port++) begin : g_after
    always_ff @(posedge clk) begin
      if (steer_next[port]) begin
        quad_after[port] <= steer_quad_next[port];
      end else if (wr_grant[port]) begin
        quad_after[port] <= 4'(4'd1 << 2'(wr_grant_cell[port][9:8] + 2'd1));
      end else begin
        quad_after[port] <= 4'(4'd1 << wr_req_quad[port]);
      end
    end
  end

  // Collision steering, decided a cycle ahead from registers and this cycle's claims. A writer
  // whose hold runs out now is expected to ask next cycle, and a quad claimed twice now will
  // see its loser again. When a quad would get two writers, the last of them in round-robin
  // order is steered to an open quad that no one aims at. The choice reaches the allocate path
  // only through the registered quad copies, so that path gains no logic. A steered cell
  // starts the striping again from the quad it gets.
  function automatic logic at_least_two(input logic [7:0] bits);
    at_least_two = 1'b0;
    for (int first = 0; first < 8; first++) begin
      for (int second = first + 1; second < 8; second++) begin
        at_least_two = at_least_two | (bits[first] & bits[second]);
      end
    end
  endfunction

  for (genvar port = 0; port < 8; port++) begin : g_ahead
    assign ahead_want[port] = write_hold[port] == 2'd1;
    assign ahead_quad[port] = wr_req_any[port] ? spread_ahead[port] : (wr_grant[port] ? 2'(wr_grant_cell[port][9:8] + 2'd1) : wr_req_quad[port]);
  end

  for (genvar quad = 0; quad < 4; quad++) begin : g_ahead_quad
    logic [7:0] below;
    logic [7:0] above;

    for (genvar port = 0; port < 8; port++) begin : g_claim
      assign ahead_claim[quad][port] = ahead_want[port] & (ahead_quad[port] == 2'(quad));
    end

    // last claimant in round-robin order: the highest below the pointer, else the highest
    assign below = ahead_claim[quad] & ~write_mask[quad];
    assign above = ahead_claim[quad] & write_mask[quad];

    always_comb begin
      for (int port = 0; port < 8; port++) begin
        ahead_last[quad][port] = (|below) ? (below[port] & ~|(below >> (port + 1))) : (above[port] & ~|(above >> (port + 1)));
      end
    end

    assign ahead_claimed[quad] = |ahead_claim[quad];
    assign retry_claimed[quad] = at_least_two(write_claim[quad]);
    assign ahead_crowded[quad] = at_least_two(ahead_claim[quad]) | (ahead_claimed[quad] & retry_claimed[quad]);
  end

  // The steered writer of quad q tries q+2, q+1 and q+3, in that order.
  assign spare_quad = quad_open & ~ahead_claimed & ~retry_claimed;

  for (genvar quad = 0; quad < 4; quad++) begin : g_steer
    localparam int FAR = (quad + 2) % 4;
    localparam int NEXT = (quad + 1) % 4;
    localparam int PREVIOUS = (quad + 3) % 4;

    always_comb begin
      steer_choice[quad] = '0;
      if (spare_quad[FAR]) begin
        steer_choice[quad][FAR] = 1'b1;
      end else if (spare_quad[NEXT]) begin
        steer_choice[quad][NEXT] = 1'b1;
      end else if (spare_quad[PREVIOUS]) begin
        steer_choice[quad][PREVIOUS] = 1'b1;
      end
    end
  end

  for (genvar port = 0; port < 8; port++) begin : g_steer_port
    logic [3:0] steered;

    for (genvar quad = 0; quad < 4; quad++) begin : g_quad
      assign steered[quad] = ahead_crowded[quad] & ahead_last[quad][port] & (|steer_choice[quad]);
    end

    assign steer_next[port] = |steered;
    assign steer_quad_next[port] = ({4{steered[0]}} & steer_choice[0])
                                 | ({4{steered[1]}} & steer_choice[1])
                                 | ({4{steered[2]}} & steer_choice[2])
                                 | ({4{steered[3]}} & steer_choice[3]);
  end

  // Each writer's fallback search starts at a quad that no writer aims at next cycle, looking
  // upwards from its own quad on even ports and downwards on odd ones, so that two writers
  // whose quads close together do not fall back onto one quad.
  for (genvar port = 0; port < 8; port++) begin : g_fallback_start
    always_comb begin
      logic [1:0] quad;

      fallback_start_next[port] = 4'(4'd1 << 2'(2'(port) + phase + 2'd1));
      for (int step = 3; step >= 1; step--) begin
        quad = (port % 2 == 0) ? 2'(ahead_quad[port] + 2'(step)) : 2'(ahead_quad[port] - 2'(step));
        if (!ahead_claimed[quad] && !retry_claimed[quad]) begin
          fallback_start_next[port] = 4'(4'd1 << quad);
        end
      end
      if (steer_next[port]) begin
        fallback_start_next[port] = steer_quad_next[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fallback_start_q <= {8{4'd1}};
    end else begin
      fallback_start_q <= fallback_start_next;
    end
  end

  // every writer has exactly one quad to aim at and one fallback start
  for (genvar port = 0; port < 8; port++) begin : g_steer_check
    assert property (@(posedge clk) disable iff (!rst_n || !checks_enable) $onehot(quad_after[port]) && $onehot(fallback_start_q[port]));
  end

endmodule
