// Lookahead of one class of one egress port. It holds the first descriptor of the TLP behind the
// head of its class and hands that TLP back as the class's next head when the head is granted,
// then reads on to the TLP behind it. A grant that misses the slot walks the chain from the
// granted head instead. The slot snoops the port's link and count writes, because it may read a
// descriptor before they reach it, and keeps the first descriptor of the head it handed back.
module gw_egress_lookahead #(
  parameter bit KEEP_COUNTS = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        checks_enable,

  // grant of this class
  input  logic        grant,
  input  logic [9:0]  grant_cell,
  input  logic        want_next,

  // descriptor writes of the queue control, snooped
  input  logic        link_valid,
  input  logic [9:0]  link_cell,
  input  logic [9:0]  link_next,
  input  logic        count_valid,
  input  logic [9:0]  count_cell,
  input  logic [7:0]  count_np,
  input  logic [7:0]  count_c,

  // descriptor reads
  input  logic        first_return,
  input  logic        own_return,
  input  logic [9:0]  return_cell,
  input  logic [59:0] word,
  output logic        read_now,
  output logic        read_request,
  output logic        read_owed,
  output logic [9:0]  read_cell,
  output logic        read_link,
  input  logic        read_issue,
  input  logic        read_yield,

  // next head
  output logic        deliver_full,
  output logic        deliver_word,
  input  logic        deliver_allow,
  output logic [9:0]  next_cell,
  output logic [8:0]  next_credits,
  output logic [7:0]  next_behind_np,
  output logic [7:0]  next_behind_c,

  // first descriptor of the head handed back
  output logic        known_valid,
  output logic [9:0]  known_cell,
  output logic [1:0]  known_rot,
  output logic [1:0]  known_units,
  output logic        known_last,
  output logic [4:0]  known_fix,
  output logic [9:0]  known_next,
  output logic [2:0]  known_ingress,
  output logic [1:0]  known_class,
  output logic [8:0]  known_credits
);

  typedef enum logic [2:0] {
    AHEAD_IDLE,
    AHEAD_FIRST,
    AHEAD_LINK,
    AHEAD_WORD,
    AHEAD_FULL
  } ahead_state_t;

  // descriptor word fields
  logic [9:0]  word_next;
  logic [1:0]  word_rot;
  logic [1:0]  word_units;
  logic        word_last;
  logic [4:0]  word_fix;
  logic [2:0]  word_ingress;
  logic [8:0]  word_credits;
  logic [1:0]  word_class;
  logic [7:0]  word_behind_np;
  logic [7:0]  word_behind_c;
  logic [9:0]  word_last_cell;

  assign word_next = word[9:0];
  assign word_rot = word[11:10];
  assign word_units = word[13:12];
  assign word_last = word[14];
  assign word_fix = word[19:15];
  assign word_ingress = word[22:20];
  assign word_credits = word[31:23];
  assign word_class = word[33:32];
  assign word_behind_np = word[41:34];
  assign word_behind_c = word[49:42];
  assign word_last_cell = word[59:50];

  // "after" is the head, its link cell is its last cell, and "target" is the TLP behind it. The
  // target is taken from the link as read, which is stale while the head is the tail of its
  // queue, so a link write to the head's link cell retargets the slot. A count write to the
  // target updates its counts. After a grant that misses the slot, the head's own first
  // descriptor comes from the cell fetch.
  ahead_state_t state_q;
  logic [9:0]   after_q;
  logic [9:0]   after_link_q;
  logic         after_link_known_q;
  logic [9:0]   target_q;
  logic [8:0]   credits_q;
  logic [1:0]   rot_q;
  logic [1:0]   units_q;
  logic [4:0]   fix_q;
  logic [2:0]   ingress_q;
  logic [1:0]   class_q;
  logic         one_cell_q;
  logic [9:0]   next_q;
  logic [9:0]   last_cell_q;
  logic         busy_q;
  logic         stale_q;
  logic         owed_q;

  logic         grant_hit;
  logic         owed;
  logic         retarget;
  logic         drop_chain;
  logic         after_link_hit;
  logic         target_link_hit;
  logic         target_count_hit;
  logic         changed;
  logic         use_word;
  logic         first_seen;
  logic [9:0]   target_next;

  assign grant_hit = grant && state_q != AHEAD_IDLE && after_q == grant_cell;
  assign owed = owed_q || (grant && want_next);
  assign retarget = grant && want_next && !grant_hit;
  assign drop_chain = grant && !want_next && grant_hit;

  // While a next head is owed, the head was granted with its successor already linked, so a
  // link write that names its last cell can only come from a new TLP in that cell after it was
  // freed. Such writes are ignored.
  assign after_link_hit = link_valid && after_link_known_q && link_cell == after_link_q
                       && (state_q == AHEAD_LINK || state_q == AHEAD_WORD || state_q == AHEAD_FULL)
                       && !owed;
  assign target_link_hit = link_valid && link_cell == target_q;
  assign target_count_hit = count_valid && count_cell == target_q;
  assign target_next = target_link_hit ? link_next : next_q;

  // a read of the slot that is in flight, or issued now, no longer matches the slot
  assign changed = retarget
                || drop_chain
                || after_link_hit
                || (state_q == AHEAD_WORD && (target_link_hit || target_count_hit));

  assign use_word = own_return && !stale_q && !changed;
  assign first_seen = state_q == AHEAD_FIRST
                   && first_return
                   && return_cell == after_q
                   && !retarget;

  // Delivery of the target as the next head, from the slot or straight from its descriptor when
  // that arrives while the answer is owed. The port takes one answer a cycle, so a delivery that
  // is not allowed keeps the answer owed and the slot full, and goes out in a later cycle.
  logic       deliver;
  logic       from_word;
  logic       new_one_cell;
  logic [9:0] new_next;
  logic [9:0] new_last_cell;

  assign deliver_full = (owed_q || (grant_hit && want_next))
                     && state_q == AHEAD_FULL
                     && !after_link_hit;
  assign deliver_word = owed_q && state_q == AHEAD_WORD && use_word;
  assign deliver = (deliver_full || deliver_word) && deliver_allow;
  assign from_word = deliver_word;
  assign new_one_cell = from_word ? word_last : one_cell_q;
  assign new_next = from_word ? word_next : target_next;
  assign new_last_cell = from_word ? word_last_cell : last_cell_q;

  assign next_cell = target_q;
  assign next_credits = from_word ? word_credits : credits_q;

  // Reads. A delivery or a resolved head asks to issue its read in the same cycle, since the
  // cell to read is known then. A read that is not taken at once is asked for again from the
  // state, which names the same cell.
  assign read_now = deliver || first_seen;
  assign read_request = read_now || (!busy_q && (state_q == AHEAD_LINK || state_q == AHEAD_WORD));
  assign read_owed = owed_q;

  always_comb begin
    read_cell = target_q;
    read_link = 1'b0;
    if (deliver) begin
      read_cell = new_one_cell ? new_next : new_last_cell;
      read_link = !new_one_cell;
    end else if (first_seen) begin
      read_cell = word_last ? word_next : word_last_cell;
      read_link = !word_last;
    end else if (state_q == AHEAD_LINK) begin
      read_cell = after_link_q;
      read_link = 1'b1;
    end
  end

  // reads in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      stale_q <= 1'b0;
    end else begin
      if (read_issue) begin
        busy_q <= 1'b1;
      end else if (own_return || read_yield) begin
        busy_q <= 1'b0;
      end

      if (own_return || read_yield) begin
        stale_q <= 1'b0;
      end else if (changed && (busy_q || read_issue)) begin
        stale_q <= 1'b1;
      end
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= AHEAD_IDLE;
      after_link_known_q <= 1'b0;
      owed_q <= 1'b0;
    end else begin
      owed_q <= owed && !deliver;

      if (retarget) begin
        state_q <= AHEAD_FIRST;
        after_q <= grant_cell;
        after_link_known_q <= 1'b0;
      end else if (drop_chain) begin
        state_q <= AHEAD_IDLE;
        after_link_known_q <= 1'b0;
      end else if (deliver) begin
        after_q <= target_q;
        after_link_known_q <= 1'b1;
        if (new_one_cell) begin
          after_link_q <= target_q;
          target_q <= new_next;
          state_q <= AHEAD_WORD;
        end else begin
          after_link_q <= new_last_cell;
          state_q <= AHEAD_LINK;
        end
      end else if (after_link_hit) begin
        target_q <= link_next;
        state_q <= AHEAD_WORD;
      end else if (first_seen) begin
        if (word_last) begin
          after_link_q <= after_q;
          target_q <= word_next;
          state_q <= AHEAD_WORD;
        end else begin
          after_link_q <= word_last_cell;
          state_q <= AHEAD_LINK;
        end
        after_link_known_q <= 1'b1;
      end else if (use_word && state_q == AHEAD_LINK) begin
        target_q <= word_next;
        state_q <= AHEAD_WORD;
      end else if (use_word && state_q == AHEAD_WORD) begin
        state_q <= AHEAD_FULL;
      end
    end
  end

  // The target's fields are taken from its first descriptor and kept current by the snoops. A
  // snoop that lands while that descriptor is being read makes the read stale instead.
  always_ff @(posedge clk) begin
    if (use_word && state_q == AHEAD_WORD) begin
      credits_q <= word_credits;
      rot_q <= word_rot;
      units_q <= word_units;
      fix_q <= word_fix;
      ingress_q <= word_ingress;
      class_q <= word_class;
      one_cell_q <= word_last;
      next_q <= word_next;
      last_cell_q <= word_last_cell;
    end else if (state_q == AHEAD_FULL && target_link_hit) begin
      next_q <= link_next;
    end
  end

  // Only the Posted slot keeps the ordering counts, since the scheduler reads them for Posted
  // heads alone.
  if (KEEP_COUNTS) begin : g_counts
    logic [7:0] np_q;
    logic [7:0] c_q;

    always_ff @(posedge clk) begin
      if (use_word && state_q == AHEAD_WORD) begin
        np_q <= word_behind_np;
        c_q <= word_behind_c;
      end else if (state_q == AHEAD_FULL && target_count_hit) begin
        np_q <= count_np;
        c_q <= count_c;
      end
    end

    assign next_behind_np = from_word ? word_behind_np : target_count_hit ? count_np : np_q;
    assign next_behind_c = from_word ? word_behind_c : target_count_hit ? count_c : c_q;
  end else begin : g_no_counts
    assign next_behind_np = '0;
    assign next_behind_c = '0;
  end

  // first descriptor of the head handed back, kept for its grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      known_valid <= 1'b0;
    end else if (deliver) begin
      known_valid <= 1'b1;
    end else if (grant && grant_cell == known_cell) begin
      known_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (deliver) begin
      known_cell <= target_q;
      known_rot <= from_word ? word_rot : rot_q;
      known_units <= from_word ? word_units : units_q;
      known_last <= new_one_cell;
      known_fix <= from_word ? word_fix : fix_q;
      known_next <= new_next;
      known_ingress <= from_word ? word_ingress : ingress_q;
      known_class <= from_word ? word_class : class_q;
      known_credits <= from_word ? word_credits : credits_q;
    end
  end

  // Only a head that came with a splice misses the slot, which is then idle. A grant that
  // retargets the slot never names the kept descriptor, because a delivery follows every such
  // grant before the next one of the class, so the slot always learns its head's link from a
  // fetch. No link write reaches the head while the slot waits for that fetch: its successor
  // was linked before the grant, and later link writes name the tail of a queue.
  always_ff @(posedge clk) begin
    if (rst_n && checks_enable) begin
      assert (!(retarget && state_q != AHEAD_IDLE));
      assert (!(retarget && known_valid && known_cell == grant_cell));
      assert (!(link_valid && link_cell == after_q && state_q == AHEAD_FIRST));
    end
  end

endmodule
