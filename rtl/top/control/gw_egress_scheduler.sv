// Egress queues and credit scheduler of one port
// The three class queues of the port are linked lists of TLPs, kept here as head, tail and
// TLP count, while the links themselves live in the descriptors. Every cycle the three heads
// are checked against the partner's credits and the ordering counters, one class wins by round
// robin, its credits are deducted and its read is started, all in that one cycle. Up to six
// TLPs may be granted and not yet gone. The read engine sends each one's record (ingress port,
// class and credits) from its first descriptor and later its departure, and the records wait in
// one queue from then until the credit return. While the link is down the heads are read with
// discard and no credit check, so the queues drain.
module gw_egress_scheduler
  import gw_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             checks_enable,

  // accepted splice
  input  logic             splice_valid,
  input  logic [1:0]       splice_class,
  input  logic [9:0]       splice_head,
  input  logic [9:0]       splice_tail,
  input  logic [9:0]       splice_tail_tlp,
  input  logic [4:0]       splice_count,
  input  logic [8:0]       splice_head_credits,

  // link and partner credits
  input  logic             link_up,
  input  logic [2:0]       fc_valid,
  input  logic [23:0]      fc_hdr_limit,
  input  logic [35:0]      fc_data_limit,

  // read engine
  output logic             rd_start,
  output logic [9:0]       rd_cell,
  output logic [1:0]       rd_class,
  output logic             rd_discard,
  output logic             rd_want_next,
  input  logic             next_valid,
  input  logic [1:0]       next_class,
  input  logic [9:0]       next_cell,
  input  logic [8:0]       next_credits,
  input  logic [7:0]       next_behind_np,
  input  logic [7:0]       next_behind_c,
  input  logic             record_valid,
  input  logic [2:0]       record_ingress,
  input  logic [1:0]       record_class,
  input  logic [8:0]       record_credits,
  input  logic             depart_valid,

  // departed TLP waiting for its credit return
  output logic             return_valid,
  output logic [2:0]       return_ingress,
  output logic [1:0]       return_class,
  output logic [8:0]       return_credits,
  input  logic             return_taken,

  // descriptor writes
  output logic             link_valid,
  output logic [9:0]       link_cell,
  output logic [9:0]       link_next,
  output logic             count_valid,
  output logic [9:0]       count_cell,
  output logic [7:0]       count_np,
  output logic [7:0]       count_c,

  // sideband
  output logic             enq_valid,
  output logic [1:0]       enq_class,
  output logic [3:0]       enq_count,

  output logic             empty
);

  localparam int P = 0;
  localparam int NP = 1;
  localparam int C = 2;

  // queue state
  logic [2:0][10:0] count_q;
  logic [2:0]       head_valid_q;
  logic [2:0][9:0]  head_cell_q;
  logic [2:0][8:0]  head_credits_q;
  logic [2:0][9:0]  tail_cell_q;
  logic [9:0]       posted_tail_tlp_q;

  // ordering counters
  logic [10:0]      release_np_q;
  logic [10:0]      release_c_q;
  logic [7:0]       newest_np_q;
  logic [7:0]       newest_c_q;
  logic [7:0]       head_np_q;
  logic [7:0]       head_c_q;
  logic             head_counts_held_q;

  // port state
  localparam int IN_FLIGHT = 6;

  logic [2:0]       in_flight_q;
  logic [2:0]       return_count;
  logic [2:0]       fetch_pending_q;
  logic [1:0]       last_class_q;
  logic             leftover_q;
  logic [1:0]       leftover_class_q;
  logic [3:0]       leftover_count_q;


  // eligibility
  logic [2:0]       splice_to;
  logic             drain;
  logic             port_ready;
  logic [2:0]       order_ok;
  logic [2:0]       credit_ok;
  logic [2:0]       credit_ok_q;
  logic             release_np_ok_q;
  logic             release_c_ok_q;
  logic [2:0]       eligible;

  assign drain = !link_up;

  // A class whose next head is still on its way from the read engine has no valid head, and the
  // other classes go on meanwhile. A grant is kept out of the cycle after a link write, so the
  // descriptor read of the granted TLP sees that link. Every TLP granted and not yet gone has a
  // place kept in the return queue. The grant and link write of the last cycle are read from
  // copies of their output registers, because those registers sit at the read engine and the
  // descriptor store.
  (* keep *) logic started_q;
  (* keep *) logic linked_q;
  logic room_q;

  assign port_ready = !started_q
                   && !linked_q
                   && room_q;

  // The credit and order checks are registered from the state the next cycle will have if
  // nothing is granted now. No grant follows in the cycle after a grant, so the one check that
  // this leaves stale is never used, and the grant loop keeps only the round robin.
  assign order_ok[P] = 1'b1;
  assign order_ok[NP] = release_np_ok_q;
  assign order_ok[C] = release_c_ok_q;

  for (genvar c = 0; c < 3; c++) begin : g_check
    assign credit_ok[c] = fc_valid[c] && credit_ok_q[c];
    assign eligible[c] = port_ready && head_valid_q[c] && !splice_to[c] && order_ok[c] && (drain || credit_ok[c]);
  end

  // A class is not granted in the cycle its own splice is applied, so every splice decision
  // below is independent of the grant of its class and stays off the grant's path.

  // round robin from the class after the last one granted
  logic [2:0] grant;
  logic       granted;
  logic [1:0] grant_class;

  always_comb begin
    case (last_class_q)
      2'd0:    grant = eligible[1] ? 3'b010 : eligible[2] ? 3'b100 : eligible[0] ? 3'b001 : 3'b000;
      2'd1:    grant = eligible[2] ? 3'b100 : eligible[0] ? 3'b001 : eligible[1] ? 3'b010 : 3'b000;
      default: grant = eligible[0] ? 3'b001 : eligible[1] ? 3'b010 : eligible[2] ? 3'b100 : 3'b000;
    endcase
  end

  assign granted = |grant;
  assign grant_class = grant[2] ? 2'd2 : grant[1] ? 2'd1 : 2'd0;

  // queue occupancy around the grant
  logic [2:0] count_zero;
  logic [2:0] count_one;
  logic [2:0] after_empty;
  logic       posted_after_one;

  for (genvar c = 0; c < 3; c++) begin : g_occupancy
    assign count_zero[c] = count_q[c] == 11'd0;
    assign count_one[c] = count_q[c] == 11'd1;
    assign after_empty[c] = count_zero[c] || (count_one[c] && grant[c]);
  end

  assign posted_after_one = count_one[P];

  // splice
  logic       splice_links;
  logic [7:0] splice_count_wide;

  for (genvar c = 0; c < 3; c++) begin : g_splice
    assign splice_to[c] = splice_valid && splice_class == 2'(c);
  end

  assign splice_links = splice_valid && !count_zero[splice_class];
  assign splice_count_wide = 8'(splice_count);

  // counts: the grant only selects between two precomputed sums
  logic [2:0][10:0] count_added;
  logic [2:0][10:0] count_taken;

  for (genvar c = 0; c < 3; c++) begin : g_count
    assign count_added[c] = count_q[c] + (splice_to[c] ? 11'(splice_count) : 11'd0);
    assign count_taken[c] = count_added[c] - 11'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q[c] <= '0;
      end else begin
        count_q[c] <= grant[c] ? count_taken[c] : count_added[c];
      end
    end
  end

  // heads and tails
  logic [2:0] next_here;

  for (genvar c = 0; c < 3; c++) begin : g_head
    assign next_here[c] = next_valid && next_class == 2'(c) && fetch_pending_q[c];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid_q[c] <= 1'b0;
      end else if ((splice_to[c] && count_zero[c]) || next_here[c]) begin
        head_valid_q[c] <= 1'b1;
      end else if (grant[c]) begin
        head_valid_q[c] <= 1'b0;
      end
    end

    // head and tail fields are qualified by the counts and need no reset
    always_ff @(posedge clk) begin
      if (splice_to[c] && count_zero[c]) begin
        head_cell_q[c] <= splice_head;
        head_credits_q[c] <= splice_head_credits;
      end else if (next_here[c]) begin
        head_cell_q[c] <= next_cell;
        head_credits_q[c] <= next_credits;
      end

      if (splice_to[c]) begin
        tail_cell_q[c] <= splice_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (splice_to[P]) begin
      posted_tail_tlp_q <= splice_tail_tlp;
    end
  end

  // Posted ordering counts
  // A Posted splice freezes the counts of the previous newest Posted. When that TLP is the
  // first one queued, its descriptor may already be in the read engine's hands, so we keep
  // its counts here and ignore those that next_valid brings back.
  logic [7:0] granted_np;
  logic [7:0] granted_c;
  logic       freeze;
  logic       freeze_to_head;
  logic       freeze_to_descriptor;
  logic       list_head;

  assign granted_np = count_one[P] ? newest_np_q : head_np_q;
  assign granted_c = count_one[P] ? newest_c_q : head_c_q;
  assign freeze = splice_to[P] && !count_zero[P];
  assign freeze_to_head = freeze && posted_after_one;
  assign freeze_to_descriptor = freeze && !posted_after_one;
  assign list_head = splice_to[P] && count_zero[P] && splice_count != 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_np_q <= '0;
      newest_c_q <= '0;
    end else begin
      if (splice_to[P] || after_empty[P]) begin
        newest_np_q <= '0;
      end else if (splice_to[NP]) begin
        newest_np_q <= newest_np_q + splice_count_wide;
      end

      if (splice_to[P] || after_empty[P]) begin
        newest_c_q <= '0;
      end else if (splice_to[C]) begin
        newest_c_q <= newest_c_q + splice_count_wide;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_np_q <= '0;
      head_c_q <= '0;
      head_counts_held_q <= 1'b0;
    end else if (freeze_to_head) begin
      head_np_q <= newest_np_q;
      head_c_q <= newest_c_q;
      head_counts_held_q <= 1'b1;
    end else if (list_head) begin
      head_np_q <= '0;
      head_c_q <= '0;
      head_counts_held_q <= 1'b1;
    end else if (next_here[P] && !head_counts_held_q) begin
      head_np_q <= next_behind_np;
      head_c_q <= next_behind_c;
    end else if (grant[P]) begin
      head_counts_held_q <= 1'b0;
    end
  end

  // NP and C behind a newest Posted count there, otherwise they are released at once
  logic [10:0] np_direct;
  logic [10:0] np_direct_after_p;
  logic [10:0] c_direct;
  logic [10:0] c_direct_after_p;
  logic [10:0] release_np_idle;
  logic [10:0] release_c_idle;
  logic [10:0] np_added_q;
  logic [10:0] c_added_q;
  logic        np_taken_q;
  logic        c_taken_q;

  assign np_direct = (splice_to[NP] && count_zero[P]) ? 11'(splice_count) : 11'd0;
  assign np_direct_after_p = (splice_to[NP] && count_one[P]) ? 11'(splice_count) : 11'd0;
  assign c_direct = (splice_to[C] && count_zero[P]) ? 11'(splice_count) : 11'd0;
  assign c_direct_after_p = (splice_to[C] && count_one[P]) ? 11'(splice_count) : 11'd0;

  // The counters take the effect of a grant one cycle late, from registers. The port is busy
  // in that cycle, so no order check can see the difference.
  assign release_np_idle = release_np_q + np_direct + np_added_q - 11'(np_taken_q);
  assign release_c_idle = release_c_q + c_direct + c_added_q - 11'(c_taken_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_np_q <= '0;
      release_c_q <= '0;
      release_np_ok_q <= 1'b0;
      release_c_ok_q <= 1'b0;
      np_added_q <= '0;
      c_added_q <= '0;
      np_taken_q <= 1'b0;
      c_taken_q <= 1'b0;
    end else begin
      release_np_q <= release_np_idle;
      release_c_q <= release_c_idle;
      release_np_ok_q <= release_np_idle != '0;
      release_c_ok_q <= release_c_idle != '0;
      np_added_q <= grant[P] ? 11'(granted_np) + np_direct_after_p : 11'd0;
      c_added_q <= grant[P] ? 11'(granted_c) + c_direct_after_p : 11'd0;
      np_taken_q <= grant[NP];
      c_taken_q <= grant[C];
    end
  end

  // The counts of the newest Posted never wrap. Every TLP that they count waits in its queue
  // with a header credit of its source, and the Non-Posted and the Completion header
  // allocations each add up to 255 at most.
  always_ff @(posedge clk) begin
    if (rst_n && checks_enable) begin
      assert (!(splice_to[NP] && !splice_to[P] && !after_empty[P] && 9'(newest_np_q) + 9'(splice_count) > 9'd255));
      assert (!(splice_to[C] && !splice_to[P] && !after_empty[P] && 9'(newest_c_q) + 9'(splice_count) > 9'd255));
    end
  end

  // Partner credits. Each class keeps the gap between the last limit seen and the credits
  // available, modulo the counter width, instead of the two counts. A limit update then changes
  // nothing but the limit, and a grant only adds the head's need to the gap, so the available
  // credits are the limit minus the gap and no sum waits on an earlier one.
  for (genvar c = 0; c < 3; c++) begin : g_credit
    logic [7:0]  hdr_limit;
    logic [11:0] data_limit;
    logic [7:0]  hdr_gap_q;
    logic [11:0] data_gap_q;

    assign hdr_limit = fc_hdr_limit[8*c +: 8];
    assign data_limit = fc_data_limit[12*c +: 12];

    // check of the head that the next cycle will see
    logic [8:0]  head_credits_next;
    logic [12:0] data_left;
    logic [13:0] data_margin;
    logic        data_fits_next;

    assign head_credits_next = (splice_to[c] && count_zero[c]) ? splice_head_credits
                             : next_here[c] ? next_credits
                             : head_credits_q[c];

    // The credits available are data_left modulo 4,096. When the limit has wrapped past the gap,
    // data_left borrows, and the head fits when the margin is at least -4,096.
    assign data_left = {1'b0, data_limit} - {1'b0, data_gap_q};
    assign data_margin = {2'b0, data_limit} - {2'b0, data_gap_q} - 14'(head_credits_next);
    assign data_fits_next = data_left[12] ? data_margin[13:12] != 2'b10 : !data_margin[13];

    always_ff @(posedge clk) begin
      if (!rst_n || !fc_valid[c]) begin
        credit_ok_q[c] <= 1'b0;
      end else begin
        credit_ok_q[c] <= hdr_limit != hdr_gap_q && data_fits_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || !fc_valid[c]) begin
        hdr_gap_q <= '0;
        data_gap_q <= '0;
      end else if (grant[c] && !drain) begin
        hdr_gap_q <= hdr_gap_q + 8'd1;
        data_gap_q <= data_gap_q + 12'(head_credits_q[c]);
      end
    end

    // The same check on the two counts of the plain form, for the assertion only.
    logic [7:0]  hdr_avail_q;
    logic [11:0] data_avail_q;
    logic [7:0]  hdr_seen_q;
    logic [11:0] data_seen_q;
    logic [7:0]  hdr_update;
    logic [11:0] data_update;

    assign hdr_update = hdr_avail_q + hdr_limit - hdr_seen_q;
    assign data_update = data_avail_q + data_limit - data_seen_q;

    always_ff @(posedge clk) begin
      if (!rst_n || !fc_valid[c]) begin
        hdr_avail_q <= '0;
        data_avail_q <= '0;
        hdr_seen_q <= '0;
        data_seen_q <= '0;
      end else begin
        hdr_avail_q <= (grant[c] && !drain) ? hdr_update - 8'd1 : hdr_update;
        data_avail_q <= (grant[c] && !drain) ? data_update - 12'(head_credits_q[c]) : data_update;
        hdr_seen_q <= hdr_limit;
        data_seen_q <= data_limit;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && checks_enable && fc_valid[c]) begin
        assert (hdr_gap_q == hdr_seen_q - hdr_avail_q);
        assert (data_gap_q == data_seen_q - data_avail_q);
        assert (data_fits_next == (data_update >= 12'(head_credits_next)));
        assert ((hdr_limit != hdr_gap_q) == (hdr_update != '0));
      end
    end
  end

  // Room for a grant, registered. A TLP counts from its grant until its credit return is
  // taken. The flag leaves out a grant of this cycle, because the port does not grant in the
  // cycle after a grant, and the flag is right again one cycle later.
  logic [2:0] outstanding_q;
  logic [2:0] outstanding_left;

  assign outstanding_left = outstanding_q - 3'(return_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
      room_q <= 1'b1;
    end else begin
      outstanding_q <= outstanding_left + 3'(granted);
      room_q <= outstanding_left < 3'(IN_FLIGHT);
    end
  end

  // Both ends of each pair are kept, or synthesis merges them back into one flop.
  (* keep *) logic start_out_q;
  (* keep *) logic link_out_q;

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q <= 1'b0;
      linked_q <= 1'b0;
      start_out_q <= 1'b0;
      link_out_q <= 1'b0;
    end else begin
      started_q <= granted;
      linked_q <= splice_links;
      start_out_q <= granted;
      link_out_q <= splice_links;
    end
  end

  assign rd_start = start_out_q;
  assign link_valid = link_out_q;

  always_ff @(posedge clk) begin
    if (rst_n && checks_enable) begin
      assert (4'(outstanding_q) == 4'(in_flight_q) + 4'(return_count));
      assert (started_q || room_q == (4'(in_flight_q) + 4'(return_count) < 4'(IN_FLIGHT)));
    end
  end

  // Read start. rd_discard follows the link in every cycle, not only with a grant, because the
  // read engine also takes it as the link state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_cell <= '0;
      rd_class <= '0;
      rd_discard <= 1'b0;
      rd_want_next <= 1'b0;
      in_flight_q <= '0;
      fetch_pending_q <= '0;
      last_class_q <= 2'd2;
    end else begin
      rd_cell <= head_cell_q[grant_class];
      rd_class <= grant_class;
      rd_discard <= drain;
      rd_want_next <= !count_one[grant_class];
      if (granted) begin
        last_class_q <= grant_class;
      end

      for (int c = 0; c < 3; c++) begin
        if (grant[c]) begin
          fetch_pending_q[c] <= !count_one[c];
        end else if (next_here[c]) begin
          fetch_pending_q[c] <= 1'b0;
        end
      end

      in_flight_q <= in_flight_q + 3'(granted) - 3'(depart_valid);
    end
  end

  // every next head answers a grant of its class
  always_ff @(posedge clk) begin
    if (rst_n && checks_enable) begin
      assert (!next_valid || (next_class != 2'd3 && fetch_pending_q[next_class]));
    end
  end

  // Records of granted TLPs, oldest first. The oldest return_count of them have departed and
  // are offered to the receive credits, since departures come in grant order.
  logic [13:0] return_head;
  logic [2:0]  record_count;

  gw_engine_fifo #(
    .WIDTH (14),
    .DEPTH (IN_FLIGHT)
  ) u_record_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_enable (checks_enable),
    .push      (record_valid),
    .push_data ({record_ingress, record_class, record_credits}),
    .pop       (return_taken),
    .head      (return_head),
    .count     (record_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_count <= '0;
    end else begin
      return_count <= return_count + 3'(depart_valid) - 3'(return_taken);
    end
  end

  assign return_valid = return_count != '0;
  assign return_ingress = return_head[13:11];
  assign return_class = return_head[10:9];
  assign return_credits = return_head[8:0];

  // every departure has its record
  always_ff @(posedge clk) begin
    if (rst_n && checks_enable) begin
      assert (!(depart_valid && return_count >= record_count));
    end
  end

  // descriptor writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_cell <= '0;
      link_next <= '0;
      count_valid <= 1'b0;
      count_cell <= '0;
      count_np <= '0;
      count_c <= '0;
    end else begin
      link_cell <= tail_cell_q[splice_class];
      link_next <= splice_head;
      count_valid <= freeze_to_descriptor;
      count_cell <= posted_tail_tlp_q;
      count_np <= newest_np_q;
      count_c <= newest_c_q;
    end
  end

  // sideband: a splice of 16 to 20 is shown as 15 and then the rest
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_valid <= 1'b0;
      enq_class <= '0;
      enq_count <= '0;
      leftover_q <= 1'b0;
      leftover_class_q <= '0;
    end else begin
      enq_valid <= splice_valid || leftover_q;
      leftover_q <= splice_valid && splice_count[4];
      leftover_class_q <= splice_class;
      leftover_count_q <= 4'(splice_count - 5'd15);
      if (splice_valid) begin
        enq_class <= splice_class;
        enq_count <= splice_count[4] ? 4'd15 : splice_count[3:0];
      end else if (leftover_q) begin
        enq_class <= leftover_class_q;
        enq_count <= leftover_count_q;
      end
    end
  end

  assign empty = &count_zero && in_flight_q == '0 && !return_valid;

endmodule
