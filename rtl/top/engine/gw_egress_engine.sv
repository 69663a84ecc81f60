// Read engine of one egress port. Granted TLPs queue here, their cells are fetched through the
// descriptors in grant order and read once the landing buffer has room, so a TLP can be granted
// while earlier ones are still being read, and each departs when the read of its last cell is
// granted or that cell is discarded. Each class has a lookahead slot with the first descriptor of
// the TLP behind its head, which goes back as the next head in the cycle after the head's grant,
// so the classes of one port can be granted in any order.
module gw_egress_engine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             checks_enable,
  input  logic             port_reset,

  // queue control
  input  logic             rd_start,
  input  logic [9:0]       rd_cell,
  input  logic [1:0]       rd_class,
  input  logic             rd_discard,
  input  logic             rd_want_next,
  output logic             record_valid,
  output logic [2:0]       record_ingress,
  output logic [1:0]       record_class,
  output logic [8:0]       record_credits,
  output logic             depart_valid,
  output logic             next_valid,
  output logic [1:0]       next_class,
  output logic [9:0]       next_cell,
  output logic [8:0]       next_credits,
  output logic [7:0]       next_behind_np,
  output logic [7:0]       next_behind_c,

  // descriptor writes of the queue control, snooped
  input  logic             link_valid,
  input  logic [9:0]       link_cell,
  input  logic [9:0]       link_next,
  input  logic             count_valid,
  input  logic [9:0]       count_cell,
  input  logic [7:0]       count_np,
  input  logic [7:0]       count_c,

  // shared buffer
  output logic             rd_req,
  output logic [9:0]       rd_req_cell,
  output logic [1:0]       rd_req_rot,
  output logic [1:0]       rd_req_units,
  output logic             rd_next_valid,
  output logic [1:0]       rd_next_quad,
  output logic             rd_urgent,
  output logic             rd_next_urgent,
  input  logic             rd_grant,
  input  logic [127:0]     rd_data,
  input  logic             rd_data_valid,
  output logic             free_valid,
  output logic [9:0]       free_cell,
  input  logic             free_ready,

  // descriptor store
  output logic             desc_read_valid,
  output logic             desc_read_settled,
  output logic [9:0]       desc_read_cell,
  input  logic             desc_read_ack,
  input  logic             desc_read_data_valid,
  input  logic [59:0]      desc_read_data,

  // byte-fix table
  output logic             fix_lookup_valid,
  output logic [3:0]       fix_lookup_entry,
  input  logic             fix_lookup_ack,
  input  logic [44:0]      fix_lookup_value,
  input  logic [7:0]       fix_busy,
  output logic [15:0]      fix_release,

  // partition
  output logic             egr_valid,
  output logic [127:0]     egr_data,
  output logic             egr_last,
  output logic [1:0]       egr_dwords,
  output logic             egr_cell_start,
  output logic [2:0]       egr_fix_valid,
  output logic [17:0]      egr_fix_offset,
  output logic [23:0]      egr_fix_value,
  input  logic             egr_unit_done
);

  localparam int LANDING_UNITS = 20;
  localparam int FREE_DEPTH = 6;
  localparam int TLP_DEPTH = 6;
  localparam int DESC_DEPTH = 5;
  localparam int PLAIN_DEPTH = 3;
  localparam int FIX_LEAD = 3;

  typedef enum logic [1:0] {
    KIND_FETCH,
    KIND_LINK,
    KIND_WORD
  } read_kind_t;

  typedef struct packed {
    logic [9:0] address;
    logic [1:0] rot;
    logic [1:0] units;
    logic       first;
    logic       last;
    logic [4:0] fix;
    logic       fixable;
    logic       discard;
  } cell_desc_t;

  typedef struct packed {
    logic [9:0] address;
    logic [1:0] units;
    logic       first;
    logic       last;
    logic [4:0] fix;
  } flight_t;

  typedef struct packed {
    logic [9:0] address;
    logic       discard;
  } granted_t;

  typedef struct packed {
    logic [2:0] ingress;
    logic [1:0] tlp_class;
    logic [8:0] credits;
  } departure_t;

  // input register
  logic unit_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_done_q <= 1'b0;
    end else begin
      unit_done_q <= egr_unit_done;
    end
  end

  // descriptor word fields
  logic [9:0]  word_next;
  logic [1:0]  word_rot;
  logic [1:0]  word_units;
  logic        word_last;
  logic [4:0]  word_fix;
  logic [2:0]  word_ingress;
  logic [8:0]  word_credits;
  logic [1:0]  word_class;

  assign word_next = desc_read_data[9:0];
  assign word_rot = desc_read_data[11:10];
  assign word_units = desc_read_data[13:12];
  assign word_last = desc_read_data[14];
  assign word_fix = desc_read_data[19:15];
  assign word_ingress = desc_read_data[22:20];
  assign word_credits = desc_read_data[31:23];
  assign word_class = desc_read_data[33:32];

  // descriptor reads, one request register shared by the cell fetch and the lookahead slots
  logic        read_valid_q;
  logic [9:0]  read_cell_q;
  read_kind_t  read_kind_q;
  logic [1:0]  read_slot_q;
  logic        read_free;
  read_kind_t  return_kind_q;
  logic [1:0]  return_slot_q;
  logic [9:0]  return_cell_q;
  logic        fetch_return;
  logic        ahead_return;

  assign read_free = !read_valid_q || desc_read_ack;
  assign fetch_return = desc_read_data_valid && return_kind_q == KIND_FETCH;
  assign ahead_return = desc_read_data_valid && return_kind_q != KIND_FETCH;

  always_ff @(posedge clk) begin
    if (desc_read_ack) begin
      return_kind_q <= read_kind_q;
      return_slot_q <= read_slot_q;
      return_cell_q <= read_cell_q;
    end
  end

  // First descriptor of the TLP that the granted class's slot handed back as the next head.
  // When that TLP is granted with nothing ahead of it in the fetch, its first cell is taken from
  // here and the descriptor is not read again.
  logic       known_valid;
  logic [9:0] known_cell;
  logic [1:0] known_rot;
  logic [1:0] known_units;
  logic       known_last;
  logic [4:0] known_fix;
  logic [9:0] known_next;
  logic [2:0] known_ingress;
  logic [1:0] known_class;
  logic [8:0] known_credits;
  logic       known_hit;

  // granted TLPs, in grant order
  granted_t   granted_in;
  granted_t   granted_head;
  logic [2:0] granted_count;
  logic       start_direct;
  logic       granted_pop;

  // cell fetch
  logic        fetch_active_q;
  logic        fetch_first_q;
  logic        fetch_discard_q;
  logic [9:0]  fetch_cell_q;
  logic        fetch_busy_q;
  logic        fetch_now;
  logic        take_fetch;
  logic        fetch_later;
  logic        ahead_yield;
  logic [2:0]  desc_count;
  logic        desc_room;
  logic        fetch_fixable_q;

  // The fetch moves on to the next granted TLP in the cycle that the last descriptor of the
  // current one returns.
  logic fetch_free;
  logic fetch_ends;

  assign fetch_ends = fetch_return && word_last;
  assign fetch_free = !fetch_active_q || fetch_ends;
  assign known_hit = rd_start
                  && known_valid
                  && known_cell == rd_cell
                  && granted_count == '0
                  && !fetch_active_q
                  && desc_count < 3'(PLAIN_DEPTH);
  assign granted_in.address = rd_cell;
  assign granted_in.discard = rd_discard;
  assign start_direct = rd_start && !known_hit && granted_count == '0 && fetch_free;
  assign granted_pop = fetch_free && granted_count != '0;

  gw_engine_fifo #(
    .WIDTH ($bits(granted_t)),
    .DEPTH (TLP_DEPTH)
  ) u_granted_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_enable (checks_enable),
    .push      (rd_start && !start_direct && !known_hit),
    .push_data (granted_in),
    .pop       (granted_pop),
    .head      (granted_head),
    .count     (granted_count)
  );

  // The next fetch is issued in the cycle that the last one returns: the next cell of the same
  // TLP, the first cell of the next granted TLP, or a cell that waited for room. The fetch runs
  // five cells ahead for a TLP whose ingress port holds a byte-fix entry, so that each fixed
  // cell's lookup is answered before the cell is due, and three ahead for any other.
  logic       fetch_continues;
  logic [9:0] fetch_cell;

  assign desc_room = 4'(desc_count) + 4'(fetch_return) < (fetch_fixable_q ? 4'(DESC_DEPTH) : 4'(PLAIN_DEPTH));
  assign fetch_continues = fetch_return && !word_last;
  assign fetch_cell = fetch_continues ? word_next
                    : granted_pop ? granted_head.address
                    : start_direct ? rd_cell
                    : fetch_cell_q;
  assign fetch_now = desc_room
                  && ((fetch_active_q && !fetch_busy_q) || fetch_continues || granted_pop || start_direct);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active_q <= 1'b0;
      fetch_busy_q <= 1'b0;
      fetch_first_q <= 1'b0;
      fetch_discard_q <= 1'b0;
      fetch_cell_q <= '0;
    end else begin
      if (known_hit) begin
        fetch_active_q <= !known_last;
        fetch_first_q <= 1'b0;
        fetch_discard_q <= rd_discard;
        fetch_cell_q <= known_next;
      end else if (start_direct) begin
        fetch_active_q <= 1'b1;
        fetch_first_q <= 1'b1;
        fetch_discard_q <= rd_discard;
        fetch_cell_q <= rd_cell;
      end else if (granted_pop) begin
        fetch_active_q <= 1'b1;
        fetch_first_q <= 1'b1;
        fetch_discard_q <= granted_head.discard;
        fetch_cell_q <= granted_head.address;
      end else if (fetch_return) begin
        fetch_first_q <= 1'b0;
        fetch_active_q <= !word_last;
        fetch_cell_q <= word_next;
      end

      if ((read_free && take_fetch) || ahead_yield) begin
        fetch_busy_q <= 1'b1;
      end else if (fetch_return) begin
        fetch_busy_q <= 1'b0;
      end
    end
  end

  // Ingress ports that hold a byte-fix entry, registered beside the engine. A TLP whose ingress
  // port holds none has no fixed cell, since every entry of its cells is taken before it is queued
  // and kept until the cell is read.
  logic [7:0] fix_busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fix_busy_q <= '0;
    end else begin
      fix_busy_q <= fix_busy;
    end
  end

  // fetch depth, from the ingress port of the TLP being fetched
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_fixable_q <= 1'b0;
    end else if (fetch_return && fetch_first_q) begin
      fetch_fixable_q <= fix_busy_q[word_ingress];
    end else if (known_hit) begin
      fetch_fixable_q <= fix_busy_q[known_ingress];
    end
  end

  // cells ready to read
  cell_desc_t desc_in;
  cell_desc_t desc_head;
  logic       desc_pop;
  logic       desc_empty;

  assign desc_in.address = known_hit ? known_cell : return_cell_q;
  assign desc_in.rot = known_hit ? known_rot : word_rot;
  assign desc_in.units = known_hit ? known_units : word_units;
  assign desc_in.first = known_hit || fetch_first_q;
  assign desc_in.last = known_hit ? known_last : word_last;
  assign desc_in.fix = known_hit ? known_fix : word_fix;
  assign desc_in.fixable = fix_busy_q[known_hit ? known_ingress : word_ingress];
  assign desc_in.discard = known_hit ? rd_discard : fetch_discard_q;

  gw_engine_fifo #(
    .WIDTH ($bits(cell_desc_t)),
    .DEPTH (DESC_DEPTH)
  ) u_desc_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_enable (checks_enable),
    .push      (fetch_return || known_hit),
    .push_data (desc_in),
    .pop       (desc_pop),
    .head      (desc_head),
    .count     (desc_count)
  );

  assign desc_empty = desc_count == '0;

  // TLP records from the first descriptors, queued by the scheduler until the credit return
  departure_t departure_in;
  logic       record_push;
  logic       depart_now;

  assign departure_in.ingress = known_hit ? known_ingress : word_ingress;
  assign departure_in.tlp_class = known_hit ? known_class : word_class;
  assign departure_in.credits = known_hit ? known_credits : word_credits;
  assign record_push = (fetch_return && fetch_first_q) || known_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= record_push;
    end
  end

  always_ff @(posedge clk) begin
    if (record_push) begin
      record_ingress <= departure_in.ingress;
      record_class <= departure_in.tlp_class;
      record_credits <= departure_in.credits;
    end
  end

  // Lookahead slots, one per class
  logic [2:0]       slot_grant;
  logic [2:0]       slot_return;
  logic [2:0]       slot_now;
  logic [2:0]       slot_request;
  logic [2:0]       slot_owed;
  logic [2:0][9:0]  slot_read_cell;
  logic [2:0]       slot_read_link;
  logic [2:0]       slot_issue;
  logic [2:0]       slot_yield;
  logic [2:0]       slot_full;
  logic [2:0]       slot_word;
  logic [2:0]       slot_allow;
  logic [2:0][9:0]  slot_next_cell;
  logic [2:0][8:0]  slot_next_credits;
  logic [2:0][7:0]  slot_next_np;
  logic [2:0][7:0]  slot_next_c;
  logic [2:0]       slot_known_valid;
  logic [2:0][9:0]  slot_known_cell;
  logic [2:0][1:0]  slot_known_rot;
  logic [2:0][1:0]  slot_known_units;
  logic [2:0]       slot_known_last;
  logic [2:0][4:0]  slot_known_fix;
  logic [2:0][9:0]  slot_known_next;
  logic [2:0][2:0]  slot_known_ingress;
  logic [2:0][1:0]  slot_known_class;
  logic [2:0][8:0]  slot_known_credits;
  logic [1:0]       read_pick;
  logic             ahead_issue;

  for (genvar s = 0; s < 3; s++) begin : g_lookahead
    assign slot_grant[s] = rd_start && rd_class == 2'(s);
    assign slot_return[s] = ahead_return && return_slot_q == 2'(s);
    assign slot_issue[s] = ahead_issue && read_pick == 2'(s);
    assign slot_yield[s] = ahead_yield && read_slot_q == 2'(s);

    gw_egress_lookahead #(
      .KEEP_COUNTS (s == 0)
    ) u_lookahead (
      .clk            (clk),
      .rst_n          (rst_n),
      .checks_enable  (checks_enable),
      .grant          (slot_grant[s]),
      .grant_cell     (rd_cell),
      .want_next      (rd_want_next),
      .link_valid     (link_valid),
      .link_cell      (link_cell),
      .link_next      (link_next),
      .count_valid    (count_valid),
      .count_cell     (count_cell),
      .count_np       (count_np),
      .count_c        (count_c),
      .first_return   (fetch_return && fetch_first_q),
      .own_return     (slot_return[s]),
      .return_cell    (return_cell_q),
      .word           (desc_read_data),
      .read_now       (slot_now[s]),
      .read_request   (slot_request[s]),
      .read_owed      (slot_owed[s]),
      .read_cell      (slot_read_cell[s]),
      .read_link      (slot_read_link[s]),
      .read_issue     (slot_issue[s]),
      .read_yield     (slot_yield[s]),
      .deliver_full   (slot_full[s]),
      .deliver_word   (slot_word[s]),
      .deliver_allow  (slot_allow[s]),
      .next_cell      (slot_next_cell[s]),
      .next_credits   (slot_next_credits[s]),
      .next_behind_np (slot_next_np[s]),
      .next_behind_c  (slot_next_c[s]),
      .known_valid    (slot_known_valid[s]),
      .known_cell     (slot_known_cell[s]),
      .known_rot      (slot_known_rot[s]),
      .known_units    (slot_known_units[s]),
      .known_last     (slot_known_last[s]),
      .known_fix      (slot_known_fix[s]),
      .known_next     (slot_known_next[s]),
      .known_ingress  (slot_known_ingress[s]),
      .known_class    (slot_known_class[s]),
      .known_credits  (slot_known_credits[s])
    );

    // A slot that delivers from its full state goes first, the lowest class first. A slot whose
    // descriptor comes back in the same cycle keeps it and delivers in the next.
    assign slot_allow[s] = slot_word[s] ? slot_full == '0 : (slot_full & 3'((1 << s) - 1)) == '0;
  end

  // kept descriptor of the granted class
  always_comb begin
    known_valid = 1'b0;
    known_cell = slot_known_cell[0];
    known_rot = slot_known_rot[0];
    known_units = slot_known_units[0];
    known_last = slot_known_last[0];
    known_fix = slot_known_fix[0];
    known_next = slot_known_next[0];
    known_ingress = slot_known_ingress[0];
    known_class = slot_known_class[0];
    known_credits = slot_known_credits[0];
    for (int s = 0; s < 3; s++) begin
      if (slot_grant[s]) begin
        known_valid = slot_known_valid[s];
        known_cell = slot_known_cell[s];
        known_rot = slot_known_rot[s];
        known_units = slot_known_units[s];
        known_last = slot_known_last[s];
        known_fix = slot_known_fix[s];
        known_next = slot_known_next[s];
        known_ingress = slot_known_ingress[s];
        known_class = slot_known_class[s];
        known_credits = slot_known_credits[s];
      end
    end
  end

  // Order of the shared read register: a read that a slot issues at once, a fetch that starts
  // with its grant, a slot whose answer is owed, the cell fetch, then a slot that reads ahead. A
  // fetch with three or more cells already queued only runs ahead for the fix lookups, so it
  // yields to the slots.
  logic [2:0] slot_owed_request;
  logic       pick_owed;
  logic       direct_fetch;
  logic       fetch_deep;
  logic       take_ahead;

  assign slot_owed_request = slot_request & slot_owed;

  always_comb begin
    read_pick = 2'd0;
    pick_owed = 1'b0;
    if (slot_now != '0) begin
      read_pick = slot_now[0] ? 2'd0 : slot_now[1] ? 2'd1 : 2'd2;
    end else if (slot_owed_request != '0) begin
      read_pick = slot_owed_request[0] ? 2'd0 : slot_owed_request[1] ? 2'd1 : 2'd2;
      pick_owed = 1'b1;
    end else begin
      read_pick = slot_request[0] ? 2'd0 : slot_request[1] ? 2'd1 : 2'd2;
    end
  end

  assign direct_fetch = start_direct && slot_now == '0 && desc_room;
  assign fetch_deep = desc_count >= 3'd3;
  assign take_ahead = slot_now != '0 || (slot_request != '0 && !direct_fetch && (pick_owed || !fetch_now || fetch_deep));
  assign take_fetch = !take_ahead && fetch_now;
  assign ahead_issue = read_free && take_ahead;

  // A slot read that waits for its file, behind queued control writes, gives the register to
  // the fetch of a later cell while fewer than two cells wait, because that cell's link cannot
  // pause inside its TLP. The slot keeps the cell in its state and reads it again.
  assign fetch_later = fetch_now
                    && desc_count < 3'd2
                    && (fetch_continues || (fetch_active_q && !fetch_busy_q && !fetch_first_q));
  assign ahead_yield = read_valid_q && !desc_read_ack && read_kind_q != KIND_FETCH && fetch_later;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_cell_q <= '0;
      read_kind_q <= KIND_FETCH;
      read_slot_q <= '0;
    end else if (read_free) begin
      read_valid_q <= take_ahead || take_fetch;
      read_cell_q <= take_ahead ? slot_read_cell[read_pick] : fetch_cell;
      read_kind_q <= !take_ahead ? KIND_FETCH : slot_read_link[read_pick] ? KIND_LINK : KIND_WORD;
      read_slot_q <= read_pick;
    end else if (ahead_yield) begin
      read_cell_q <= fetch_cell;
      read_kind_q <= KIND_FETCH;
    end
  end

  assign desc_read_valid = read_valid_q;
  assign desc_read_cell = read_cell_q;

  // A fetch of a later cell reads only fields that no link or count write changes: the next
  // field of a cell that is not the TLP's last, and the cell's own rotation, units and fixes.
  // The store therefore need not hold it behind the control writes.
  assign desc_read_settled = read_kind_q == KIND_FETCH && !fetch_first_q;

  // next head for the queue control, one a cycle
  logic [2:0] slot_deliver;
  logic [1:0] deliver_pick;

  assign slot_deliver = (slot_full | slot_word) & slot_allow;
  assign deliver_pick = slot_deliver[0] ? 2'd0 : slot_deliver[1] ? 2'd1 : 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= slot_deliver != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_deliver != '0) begin
      next_class <= deliver_pick;
      next_cell <= slot_next_cell[deliver_pick];
      next_credits <= slot_next_credits[deliver_pick];
      next_behind_np <= slot_next_np[deliver_pick];
      next_behind_c <= slot_next_c[deliver_pick];
    end
  end

  // one answer a cycle
  always_ff @(posedge clk) begin
    if (rst_n && checks_enable) begin
      assert ($countones(slot_deliver) <= 1);
    end
  end

  // Byte fixes. Every fixed cell that enters the cell queue leaves its entry in the ask queue,
  // and the lookup goes out from there while fewer than two values are held or on their way, so
  // the value is usually back before the cell reaches the head. Values come back in cell order
  // into two slots and leave in that order with unit 0 of their cell, or when a fixed cell is
  // discarded or withdrawn. A fixed head waits for its value.
  logic             ask_push;
  logic [3:0]       ask_head;
  logic [2:0]       ask_count;
  logic [1:0]       lookups_out_q;
  logic [1:0]       values_q;
  logic [1:0]       values_raised_q;
  logic [1:0][44:0] value_q;
  logic             value_write_q;
  logic             value_read_q;
  logic [44:0]      value_used;
  logic             value_ready;
  logic             value_drop;
  logic             fix_used;
  logic             head_discard;

  assign ask_push = (fetch_return || known_hit) && desc_in.fix[4];

  gw_engine_fifo #(
    .WIDTH         (4),
    .DEPTH         (DESC_DEPTH),
    .HEAD_REGISTER (1'b1)
  ) u_ask_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .checks_enable (checks_enable),
    .push          (ask_push),
    .push_data     (desc_in.fix[3:0]),
    .pop           (fix_lookup_valid),
    .head          (ask_head),
    .count         (ask_count)
  );

  assign fix_lookup_valid = ask_count != '0 && 3'(lookups_out_q) + 3'(values_q) < 3'd2;
  assign fix_lookup_entry = ask_head;
  assign value_ready = values_q > values_raised_q;
  assign value_used = value_q[value_read_q];

  // A TLP whose first cell reaches the head while the link is down is discarded whole, like a
  // drained head, since none of it can go out. A TLP that has started is read to its end,
  // because the partition drops units after a link restart until the TLP it is dropping has
  // ended. The scheduler drives rd_discard from its link state in every cycle, so it is read
  // here as that state.
  logic skip_tlp_q;
  logic head_skip;

  assign head_skip = desc_head.first ? rd_discard : skip_tlp_q;
  assign head_discard = desc_head.discard || port_reset || head_skip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_tlp_q <= 1'b0;
    end else if (desc_pop) begin
      skip_tlp_q <= head_skip && !desc_head.last;
    end
  end

  // landing buffer and free queue
  logic [4:0]  landing_free_q;
  logic [2:0]  flight_count;
  logic [2:0]  free_count;
  logic        free_push;
  logic [9:0]  free_push_cell;
  logic        room;
  logic [2:0]  units;

  assign units = 3'(desc_head.units) + 3'd1;

  // Buffer read requests. The head cell moves into the request register as soon as the
  // register is free, so the next cell can take it in the cycle of the grant and the lane
  // arbiter sees a request again one cycle after it. The request is shown to the arbiter only
  // while the landing buffer has places for it, from a flag registered a cycle ahead, and the
  // places are taken at the grant. The request counts as a read in flight for the room check,
  // because it becomes one at its grant.
  flight_t    flight_in;
  flight_t    flight_head;
  logic       flight_pop;
  logic [1:0] unit_q;
  logic       unit_last;
  logic       rd_req_q;
  logic       req_first_q;
  logic       req_fixable_q;
  logic       req_last_q;
  logic [4:0] req_fix_q;
  logic       req_open;
  logic       raise;
  logic       discard_free;

  assign room = 4'(free_count) + 4'(flight_count) + 4'(rd_req_q) < 4'(FREE_DEPTH);
  assign req_open = !rd_req_q || rd_grant;
  assign raise = req_open
              && !desc_empty
              && !head_discard
              && room
              && (!desc_head.fix[4] || value_ready);
  assign discard_free = !desc_empty
                     && head_discard
                     && room
                     && !rd_req_q
                     && !flight_pop
                     && (!desc_head.fix[4] || (value_ready && values_raised_q == '0));
  assign desc_pop = raise || discard_free;

  // Port reset. The request is hidden from the lane arbiter in the first cycle of port_reset,
  // and a grant that the arbiter decided before that arrives within three cycles. A request
  // still waiting after that is withdrawn once the reads in flight are back, and its cell is
  // freed like a discarded one.
  logic [1:0] reset_age_q;
  logic       withdraw;

  always_ff @(posedge clk) begin
    if (!rst_n || !port_reset) begin
      reset_age_q <= '0;
    end else if (reset_age_q != 2'd3) begin
      reset_age_q <= reset_age_q + 2'd1;
    end
  end

  assign withdraw = rd_req_q && port_reset && reset_age_q == 2'd3 && flight_count == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req_q <= 1'b0;
    end else if (raise) begin
      rd_req_q <= 1'b1;
    end else if (rd_grant || withdraw) begin
      rd_req_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (raise) begin
      rd_req_cell <= desc_head.address;
      rd_req_rot <= desc_head.rot;
      rd_req_units <= desc_head.units;
      req_first_q <= desc_head.first;
      req_fixable_q <= desc_head.fixable;
      req_last_q <= desc_head.last;
      req_fix_q <= desc_head.fix;
    end
  end

  // landing places for the request of the next cycle
  logic [4:0] landing_free_next;
  logic [2:0] next_units;
  logic       places_q;

  assign landing_free_next = landing_free_q - (rd_grant ? 5'(rd_req_units) + 5'd1 : 5'd0) + 5'(unit_done_q);
  assign next_units = raise ? units : 3'(rd_req_units) + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      places_q <= 1'b0;
    end else begin
      places_q <= landing_free_next >= 5'(next_units);
    end
  end

  // The first cell of a longer TLP whose ingress port holds a byte-fix entry is not shown until
  // the descriptors of the next FIX_LEAD cells, or of the rest of the TLP, have come back and
  // every lookup of a fixed cell among them is answered. A lookup takes at least seven cycles,
  // and a later cell's descriptor comes back only a few cycles before the cell is due, so a fixed
  // cell would otherwise be asked for late, and the link would see a gap inside the TLP. Behind
  // those cells the fetch keeps each descriptor at least ten cycles ahead of its cell's request.
  // A lookup that waits for a slot is waited for only while a value is held for a cell that has
  // been granted, since that value frees its slot on its own.
  logic       req_first_next;
  logic       req_last_next;
  logic       req_fixable_next;
  logic [2:0] lasts_q;
  logic [3:0] queued_next;
  logic       lead_known;
  logic       lookups_open;
  logic       first_wait_q;

  // last cells among the queued descriptors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lasts_q <= '0;
    end else begin
      lasts_q <= lasts_q + 3'((fetch_return || known_hit) && desc_in.last) - 3'(desc_pop && desc_head.last);
    end
  end

  assign req_first_next = raise ? desc_head.first : req_first_q;
  assign req_last_next = raise ? desc_head.last : req_last_q;
  assign req_fixable_next = raise ? desc_head.fixable : req_fixable_q;
  assign queued_next = 4'(desc_count) - 4'(desc_pop) + 4'(fetch_return || known_hit);
  assign lead_known = queued_next >= 4'(FIX_LEAD)
                   || lasts_q - 3'(desc_pop && desc_head.last) + 3'((fetch_return || known_hit) && desc_in.last) != '0;
  assign lookups_open = ask_push
                     || fix_lookup_valid
                     || lookups_out_q != '0
                     || (ask_count != '0 && 3'(values_raised_q) > 3'(rd_req_q && !rd_grant && req_fix_q[4]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_wait_q <= 1'b0;
    end else begin
      first_wait_q <= req_first_next
                   && !req_last_next
                   && req_fixable_next
                   && (!lead_known || lookups_open);
    end
  end

  assign rd_req = rd_req_q && places_q && !port_reset && !first_wait_q;

  // Quad of the cell that the request register takes at the next grant, a hint for the lane
  // arbiter. It is registered here and read in the cycle of the grant, when it still names the
  // head of the cell queue. A port with more than 14 landing places taken has over 15 cycles of
  // its link on the way and can wait for a lane, so it gives no hint and no writer yields to it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_next_valid <= 1'b0;
      rd_next_quad <= '0;
    end else begin
      rd_next_valid <= !desc_empty && !head_discard && landing_free_q >= 5'd6;
      rd_next_quad <= desc_head.address[9:8];
    end
  end

  // Urgent reads. A later cell of a TLP is urgent while no more than 16 landing places are
  // taken, because the partition cannot pause its link inside a TLP and the lane arbiter puts
  // such a reader first. The hint for the next cell is urgent under the rule of rd_next_valid.
  logic urgent_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      urgent_q <= 1'b0;
      rd_next_urgent <= 1'b0;
    end else begin
      urgent_q <= raise ? !desc_head.first && landing_free_next >= 5'd4
                        : rd_req_q && !rd_grant && !req_first_q && landing_free_next >= 5'd4;
      rd_next_urgent <= !desc_empty && !head_discard && !desc_head.first && landing_free_q >= 5'd6;
    end
  end

  assign rd_urgent = urgent_q;

  // Fix slots. A discarded head gives up its value only when no raised cell holds one, so the
  // value that leaves is always the oldest.
  logic raise_fixed;
  logic withdraw_fixed;
  logic value_pop;

  assign raise_fixed = raise && desc_head.fix[4];
  assign withdraw_fixed = withdraw && req_fix_q[4];
  assign value_drop = (discard_free && desc_head.fix[4]) || withdraw_fixed;
  assign value_pop = fix_used || value_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookups_out_q <= '0;
      values_q <= '0;
      values_raised_q <= '0;
      value_write_q <= 1'b0;
      value_read_q <= 1'b0;
    end else begin
      lookups_out_q <= lookups_out_q + 2'(fix_lookup_valid) - 2'(fix_lookup_ack);
      values_q <= values_q + 2'(fix_lookup_ack) - 2'(value_pop);
      values_raised_q <= values_raised_q + 2'(raise_fixed) - 2'(fix_used) - 2'(withdraw_fixed);
      if (fix_lookup_ack) begin
        value_write_q <= !value_write_q;
      end
      if (value_pop) begin
        value_read_q <= !value_read_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fix_lookup_ack) begin
      value_q[value_write_q] <= fix_lookup_value;
    end
  end

  // answers only for lookups out, one value leaves at a time, and a used value is held
  always_ff @(posedge clk) begin
    if (rst_n && checks_enable) begin
      assert (!fix_lookup_ack || lookups_out_q != '0);
      assert (!(fix_used && value_drop));
      assert (!fix_used || values_raised_q != '0);
      assert (3'(values_q) + 3'(lookups_out_q) <= 3'd2);
    end
  end

  // reads in flight
  assign flight_in.address = rd_req_cell;
  assign flight_in.units = rd_req_units;
  assign flight_in.first = req_first_q;
  assign flight_in.last = req_last_q;
  assign flight_in.fix = req_fix_q;

  gw_engine_fifo #(
    .WIDTH ($bits(flight_t)),
    .DEPTH (FREE_DEPTH)
  ) u_flight_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_enable (checks_enable),
    .push      (rd_grant),
    .push_data (flight_in),
    .pop       (flight_pop),
    .head      (flight_head),
    .count     (flight_count)
  );

  assign unit_last = unit_q == flight_head.units;
  assign flight_pop = rd_data_valid && unit_last;
  assign fix_used = rd_data_valid && unit_q == '0 && flight_head.fix[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_q <= '0;
    end else if (rd_data_valid) begin
      unit_q <= unit_last ? 2'd0 : unit_q + 2'd1;
    end
  end

  // data never comes without a read in flight
  always_ff @(posedge clk) begin
    if (rst_n && checks_enable) begin
      assert (!(rd_data_valid && flight_count == '0));
    end
  end

  // Reads granted before the port reset reached us, or in its first cycles, are lost. Their units
  // are still read and their cells freed, but nothing goes out on egr_*, also when the data comes
  // back after the port has left reset. They are always the oldest reads in flight.
  logic [2:0] lost_q;
  logic       head_lost;

  assign head_lost = port_reset || lost_q != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_q <= '0;
    end else if (port_reset) begin
      lost_q <= flight_count + 3'(rd_grant) - 3'(flight_pop);
    end else if (flight_pop && lost_q != '0) begin
      lost_q <= lost_q - 3'd1;
    end
  end

  // output registers
  logic [1:0] last_dwords_q;
  logic       send;
  logic [1:0] header_dwords;

  assign header_dwords = rd_data[6] ? rd_data[17:16] - 2'd1 : 2'd3;
  assign send = rd_data_valid && !head_lost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_valid <= 1'b0;
      egr_last <= 1'b0;
      egr_cell_start <= 1'b0;
      egr_fix_valid <= '0;
    end else begin
      egr_valid <= send;
      egr_last <= send && flight_head.last && unit_last;
      egr_cell_start <= send && unit_q == '0;
      egr_fix_valid <= (fix_used && !head_lost) ? value_used[2:0] : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_data_valid) begin
      egr_data <= rd_data;
      egr_dwords <= 2'd3;
      if (flight_head.last && unit_last) begin
        egr_dwords <= (flight_head.first && unit_q == '0) ? 2'd3 : last_dwords_q;
      end
      egr_fix_offset <= value_used[20:3];
      egr_fix_value <= value_used[44:21];
    end
    if (rd_data_valid && flight_head.first && unit_q == '0) begin
      last_dwords_q <= header_dwords;
    end
  end

  // frees and fix releases
  logic [9:0] free_head;

  assign free_push = flight_pop || discard_free || withdraw;
  assign free_push_cell = flight_pop ? flight_head.address
                        : withdraw ? rd_req_cell
                        : desc_head.address;

  gw_engine_fifo #(
    .WIDTH (10),
    .DEPTH (FREE_DEPTH)
  ) u_free_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_enable (checks_enable),
    .push      (free_push),
    .push_data (free_push_cell),
    .pop       (free_ready),
    .head      (free_head),
    .count     (free_count)
  );

  assign free_valid = free_count != '0;
  assign free_cell = free_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fix_release <= '0;
    end else begin
      fix_release <= '0;
      if (flight_pop && flight_head.fix[4]) begin
        fix_release[flight_head.fix[3:0]] <= 1'b1;
      end else if (discard_free && desc_head.fix[4]) begin
        fix_release[desc_head.fix[3:0]] <= 1'b1;
      end else if (withdraw && req_fix_q[4]) begin
        fix_release[req_fix_q[3:0]] <= 1'b1;
      end
    end
  end

  // A cell leaves by reading, by discard or by withdrawal, one at a time. No grant comes for a
  // withdrawn request, lost reads are never more than the reads in flight, and the landing
  // count never passes the size of the buffer.
  always_ff @(posedge clk) begin
    if (rst_n && checks_enable) begin
      assert (!(flight_pop && discard_free));
      assert (!(withdraw && (rd_grant || discard_free)));
      assert (lost_q <= flight_count);
      assert (landing_free_q <= 5'(LANDING_UNITS));
    end
  end

  // landing buffer places
  always_ff @(posedge clk) begin
    if (!rst_n || port_reset) begin
      landing_free_q <= 5'(LANDING_UNITS);
    end else begin
      landing_free_q <= landing_free_next;
    end
  end

  // departure with the last cell
  assign depart_now = (rd_grant && req_last_q) || (discard_free && desc_head.last) || (withdraw && req_last_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depart_valid <= 1'b0;
    end else begin
      depart_valid <= depart_now;
    end
  end

  // The grant queue never overflows
  always_ff @(posedge clk) begin
    if (rst_n && checks_enable) begin
      assert (!(rd_start && granted_count == 3'(TLP_DEPTH)));
    end
  end

endmodule
