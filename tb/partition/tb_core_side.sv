// The top's side of one partition boundary: configuration, port-clean handshake, ingress grants and egress reads

`timescale 1ns/1ps

module tb_core_side (
  input  logic         core_clk,

  input  logic         ing_cell_valid,
  input  logic [1:0]   ing_cell_units,
  output logic         ing_grant,

  output logic         egr_valid,
  output logic [127:0] egr_data,
  output logic         egr_last,
  output logic [1:0]   egr_dwords,
  output logic         egr_cell_start,
  output logic [2:0]   egr_fix_valid,
  output logic [17:0]  egr_fix_offset,
  output logic [23:0]  egr_fix_value,
  input  logic         egr_unit_done,
  output logic         egr_ur_valid,
  output logic [15:0]  egr_ur_requester,
  output logic [7:0]   egr_ur_tag,
  input  logic         egr_ur_done,

  output logic [23:0]  cfg_fc_hdr_limit,
  output logic [35:0]  cfg_fc_data_limit,
  output logic         cfg_fc_valid,
  output logic [1:0]   cfg_fix_release,
  output logic         cfg_port_clean,
  input  logic [23:0]  sts_fc_hdr_limit,
  input  logic [35:0]  sts_fc_data_limit,
  input  logic [2:0]   sts_fc_valid,
  input  logic         sts_link_up,
  input  logic         sts_port_reset
);
  import bench_pkg::*;

  localparam int LANDING_PLACES = 20;
  localparam int UR_SLOTS = 4;

  // Controls from the test
  bit egress_on;
  bit mixed_classes;
  int ur_permille;
  bit fc_restore;
  logic [23:0] hdr_limit;
  logic [35:0] data_limit;
  bit limits_valid;
  bit limits_moved;
  bit limits_armed;
  realtime limits_time;
  realtime withdrawn_time;

  // Paced egress: TLPs queued by the test, each with the idle cycles before it and its pause plan
  localparam int PLAN_FULL = 0;
  localparam int PLAN_EARLY = 1;
  localparam int PLAN_LATE = 2;
  localparam int PLAN_SPREAD = 3;
  localparam int PLAN_AFTER_FULL = 4;

  typedef struct {
    tb_tlp item;
    int gap;
    int plan;
  } paced_t;

  bit pace_on;
  int pace_margin;
  paced_t pace_queue [$];
  tb_tlp pace_sent [$];
  logic [23:0] ur_sent [$];

  // Input registers
  logic in_ing_cell_valid;
  logic [1:0] in_ing_cell_units;
  logic in_egr_unit_done;
  logic in_egr_ur_done;
  logic [23:0] in_sts_fc_hdr_limit;
  logic [35:0] in_sts_fc_data_limit;
  logic [2:0] in_sts_fc_valid;
  logic in_sts_link_up;
  logic in_sts_port_reset;

  // Counts and results
  longint cycle;
  int free_places;
  int ur_credits;
  longint units_sent;
  longint units_done;
  longint tlps_started;
  longint urs_sent;
  longint done_in_reset;
  longint ur_done_in_reset;
  longint places_over;
  longint ur_over;
  int worst_places;
  longint full_cycles;
  longint blocked_cycles;
  longint pace_units;
  longint pace_at_bound;
  longint pace_at_bound_blocked;
  int pace_worst_excess;
  int pace_over;

  // Ingress: announced cells waiting for a grant
  int cells_waiting [$];
  int grant_gap;

  // Egress: the TLP being read and the partner's credits
  tb_tlp tlp;
  bit reading;
  int unit;
  int cell_left;
  int consumed_hdr [3];
  int consumed_data [3];
  int clean_delay;
  logic [127:0] unit_data;
  int unit_bytes;
  int plan;
  int gap_left;
  longint first_cycle;
  int blocked;
  int pause_left;
  int lateness;
  int slack;
  int need;
  bit was_blocked;
  bit reached;
  bit reached_blocked;
  logic [15:0] ur_requester;
  logic [7:0] ur_tag;

  function automatic int units_of(tb_tlp item);
    return (item.length() + 15) / 16;
  endfunction

  function automatic bit partner_has_credit(tb_tlp item);
    int c;
    int limit_hdr;
    int limit_data;
    c = item.cls;
    if (!in_sts_fc_valid[c] || !in_sts_link_up) return 0;
    limit_hdr = int'(in_sts_fc_hdr_limit[8 * c +: 8]);
    limit_data = int'(in_sts_fc_data_limit[12 * c +: 12]);
    if (((limit_hdr - consumed_hdr[c] - 1) & 255) >= 128) return 0;
    if (((limit_data - consumed_data[c] - data_credits_of(item.data_bytes)) & 4095) >= 2048) return 0;
    return 1;
  endfunction

  function automatic void queue_paced(tb_tlp item, int gap, int plan);
    paced_t entry;
    entry.item = item;
    entry.gap = gap;
    entry.plan = plan;
    pace_queue.push_back(entry);
  endfunction

  function automatic tb_tlp next_tlp();
    int pick;
    pick = mixed_classes ? $urandom_range(9) : 0;
    if (pick < 6) return make_tlp(TYPE_MWR, 4 * $urandom_range(1, 64), 64'h0000_0010_8000_0000);
    if (pick < 8) return make_tlp(TYPE_CPLD, 4 * $urandom_range(1, 32), 64'h0000_0000_0000_0100);
    return make_tlp(TYPE_MRD, 0, 64'h0000_0010_8000_0040);
  endfunction

  initial begin
    egress_on = 0;
    mixed_classes = 0;
    ur_permille = 0;
    fc_restore = 1;
    hdr_limit = {8'd8, 8'd8, 8'd24};
    data_limit = {12'd64, 12'd8, 12'd256};
    limits_valid = 1;
    limits_moved = 0;
    limits_armed = 0;
    limits_time = 0;
    withdrawn_time = 0;
    cycle = 0;
    free_places = LANDING_PLACES;
    ur_credits = UR_SLOTS;
    units_sent = 0;
    units_done = 0;
    tlps_started = 0;
    urs_sent = 0;
    done_in_reset = 0;
    ur_done_in_reset = 0;
    places_over = 0;
    ur_over = 0;
    worst_places = LANDING_PLACES;
    pace_on = 0;
    pace_margin = 15;
    full_cycles = 0;
    blocked_cycles = 0;
    pace_units = 0;
    pace_at_bound = 0;
    pace_at_bound_blocked = 0;
    pace_worst_excess = 0;
    pace_over = 0;
    plan = PLAN_FULL;
    gap_left = 0;
    first_cycle = 0;
    blocked = 0;
    pause_left = 0;
    was_blocked = 0;
    reached = 0;
    reached_blocked = 0;
    grant_gap = 0;
    reading = 0;
    unit = 0;
    cell_left = 0;
    clean_delay = 0;
    for (int c = 0; c < 3; c++) begin
      consumed_hdr[c] = 0;
      consumed_data[c] = 0;
    end
    in_ing_cell_valid = 0;
    in_ing_cell_units = 0;
    in_egr_unit_done = 0;
    in_egr_ur_done = 0;
    in_sts_fc_hdr_limit = '0;
    in_sts_fc_data_limit = '0;
    in_sts_fc_valid = '0;
    in_sts_link_up = 0;
    in_sts_port_reset = 1;
    ing_grant = 0;
    egr_valid = 0;
    egr_data = '0;
    egr_last = 0;
    egr_dwords = 0;
    egr_cell_start = 0;
    egr_fix_valid = '0;
    egr_fix_offset = '0;
    egr_fix_value = '0;
    egr_ur_valid = 0;
    egr_ur_requester = '0;
    egr_ur_tag = '0;
    cfg_fc_hdr_limit = '0;
    cfg_fc_data_limit = '0;
    cfg_fc_valid = 0;
    cfg_fix_release = '0;
    cfg_port_clean = 0;
  end

  always @(posedge core_clk) begin
    cycle++;

    // Done pulses are judged as the input register holds them
    if (in_sts_port_reset && in_egr_unit_done) begin
      done_in_reset++;
      fail($sformatf("egr_unit_done pulsed while sts_port_reset is high (core cycle %0d)", cycle));
    end
    if (in_sts_port_reset && in_egr_ur_done) begin
      ur_done_in_reset++;
      fail($sformatf("egr_ur_done pulsed while sts_port_reset is high (core cycle %0d)", cycle));
    end

    // Free landing places and UR slots
    if (in_sts_port_reset) begin
      free_places = LANDING_PLACES;
      ur_credits = UR_SLOTS;
    end
    if (in_egr_unit_done) begin
      free_places++;
      units_done++;
    end
    if (in_egr_ur_done) ur_credits++;
    if (free_places > LANDING_PLACES) begin
      places_over++;
      fail($sformatf("count of free landing places is %0d, above %0d (core cycle %0d)", free_places, LANDING_PLACES, cycle));
    end
    if (free_places > worst_places) worst_places = free_places;
    if (ur_credits > UR_SLOTS) begin
      ur_over++;
      fail($sformatf("count of UR slots is %0d, above %0d (core cycle %0d)", ur_credits, UR_SLOTS, cycle));
    end

    // Partner credits start again with every data link reset
    for (int c = 0; c < 3; c++) begin
      if (!in_sts_fc_valid[c] || !in_sts_link_up) begin
        consumed_hdr[c] = 0;
        consumed_data[c] = 0;
      end
    end

    // Configuration and port clean
    ing_grant <= 0;
    egr_valid <= 0;
    egr_last <= 0;
    egr_cell_start <= 0;
    egr_ur_valid <= 0;
    if (in_sts_port_reset) begin
      cells_waiting.delete();
      grant_gap = 0;
      reading = 0;
      cell_left = 0;
      if (limits_valid) withdrawn_time = $realtime;
      limits_valid = 0;
      cfg_fc_valid <= 0;
      if (clean_delay < 6) clean_delay++;
      else cfg_port_clean <= 1;
    end else begin
      clean_delay = 0;
      cfg_port_clean <= 0;
      // Limits that the test moved between edges take effect in this output register
      if (in_sts_link_up && !limits_valid && (fc_restore || limits_armed)) begin
        limits_valid = 1;
        limits_moved = 1;
      end
      if (limits_moved) begin
        limits_moved = 0;
        limits_armed = 0;
        limits_time = $realtime;
      end
      cfg_fc_hdr_limit <= hdr_limit;
      cfg_fc_data_limit <= data_limit;
      cfg_fc_valid <= limits_valid;

      // Ingress grants, no closer than the units of the cell before
      if (in_ing_cell_valid) cells_waiting.push_back(int'(in_ing_cell_units) + 1);
      if (grant_gap > 0) grant_gap--;
      if (cells_waiting.size() != 0 && grant_gap == 0) begin
        ing_grant <= 1;
        grant_gap = cells_waiting.pop_front();
      end

      // Egress reads against the count of free places
      if (free_places == 0) full_cycles++;
      if (!reading && egress_on && !pace_on) begin
        tlp = next_tlp();
        if (partner_has_credit(tlp)) begin
          consumed_hdr[tlp.cls] += 1;
          consumed_data[tlp.cls] += data_credits_of(tlp.data_bytes);
          reading = 1;
          unit = 0;
          cell_left = 0;
          tlps_started++;
        end
      end
      if (!reading && pace_on && pace_queue.size() != 0) begin
        if (gap_left == 0) gap_left = pace_queue[0].gap + 1;
        gap_left--;
        if (gap_left == 0 && partner_has_credit(pace_queue[0].item)) begin
          tlp = pace_queue[0].item;
          plan = pace_queue[0].plan;
          void'(pace_queue.pop_front());
          pace_sent.push_back(tlp);
          consumed_hdr[tlp.cls] += 1;
          consumed_data[tlp.cls] += data_credits_of(tlp.data_bytes);
          reading = 1;
          unit = 0;
          cell_left = 0;
          blocked = 0;
          pause_left = 0;
          was_blocked = 0;
          reached = 0;
          reached_blocked = 0;
          tlps_started++;
        end else if (gap_left == 0) begin
          gap_left = 1;
        end
      end

      // A cell starts only when the count covers it. Pauses of the pace plan are taken only in
      // cycles in which the cell could start, so a blocked cycle adds to both the lateness and w.
      if (reading && cell_left == 0) begin
        need = units_of(tlp) - unit;
        if (need > 4) need = 4;
        if (free_places < need) begin
          if (unit != 0) begin
            blocked++;
            blocked_cycles++;
            was_blocked = 1;
          end
        end else if (pace_on && pause_left > 0) begin
          pause_left--;
        end else begin
          free_places -= need;
          cell_left = need;
        end
      end
      if (reading && cell_left > 0) begin
        if (pace_on) begin
          if (unit == 0) first_cycle = cycle;
          lateness = int'(cycle - first_cycle) - unit;
          if (lateness - blocked > pace_worst_excess) pace_worst_excess = lateness - blocked;
          if (unit != 0 && lateness == pace_margin + blocked) begin
            reached = 1;
            if (blocked != 0) reached_blocked = 1;
          end
          if (lateness > pace_margin + blocked) pace_over++;
          pace_units++;
          if (unit == units_of(tlp) - 1) begin
            pace_at_bound += reached;
            pace_at_bound_blocked += reached_blocked;
          end
        end
        unit_data = '0;
        unit_bytes = tlp.length() - 16 * unit;
        if (unit_bytes > 16) unit_bytes = 16;
        for (int b = 0; b < unit_bytes; b++) unit_data[8 * b +: 8] = tlp.bytes[16 * unit + b];
        egr_valid <= 1;
        egr_data <= unit_data;
        egr_cell_start <= (unit % 4 == 0);
        egr_last <= (unit == units_of(tlp) - 1);
        egr_dwords <= 2'(unit_bytes / 4 - 1);
        units_sent++;
        unit++;
        cell_left--;
        if (unit == units_of(tlp)) reading = 0;

        // Pause before the next cell, planned as this cell ends. The slack is what is left of
        // margin + w for the next unit if it went out in the next cycle.
        if (pace_on && reading && cell_left == 0) begin
          slack = pace_margin + blocked - (int'(cycle + 1 - first_cycle) - unit);
          case (plan)
            PLAN_EARLY: if (unit == 4) pause_left = slack;
            PLAN_LATE: if (units_of(tlp) - unit <= 4) pause_left = slack;
            PLAN_SPREAD: if (slack > 0 && $urandom_range(3) == 0) pause_left = $urandom_range(1, slack);
            PLAN_AFTER_FULL: if (was_blocked) begin
              pause_left = slack;
              was_blocked = 0;
            end
            default: pause_left = 0;
          endcase
        end
      end

      // Unsupported Request completions
      if (ur_permille != 0 && ur_credits > 0 && $urandom_range(999) < ur_permille) begin
        ur_requester = 16'($urandom);
        ur_tag = 8'($urandom);
        ur_sent.push_back({ur_tag, ur_requester});
        egr_ur_valid <= 1;
        egr_ur_requester <= ur_requester;
        egr_ur_tag <= ur_tag;
        ur_credits--;
        urs_sent++;
      end
    end

    in_ing_cell_valid <= ing_cell_valid;
    in_ing_cell_units <= ing_cell_units;
    in_egr_unit_done <= egr_unit_done;
    in_egr_ur_done <= egr_ur_done;
    in_sts_fc_hdr_limit <= sts_fc_hdr_limit;
    in_sts_fc_data_limit <= sts_fc_data_limit;
    in_sts_fc_valid <= sts_fc_valid;
    in_sts_link_up <= sts_link_up;
    in_sts_port_reset <= sts_port_reset;
  end

endmodule
