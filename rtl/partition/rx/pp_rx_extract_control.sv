// TLP extraction control, one beat a cycle.
// Each beat holds four DWs. At most one TLP starts in a beat, at the first non-NOP DW after the
// open TLP ends, because a TLP is at least four DWs long; the decode register finds that DW in
// advance for every possible end. The state is the open TLP's remaining DWs, the DWs waiting in
// the partial unit (fill), the unit's place in its cell and the cell number, and the datapath
// stage moves the data one cycle later. A flit's verdict is applied to the state at the edge
// that ends its judgement, so the next flit starts from the end of the flit or from the last
// checkpoint. A verdict that comes later than the next flit's first beat (a corrected flit)
// finds that flit running from a snapshot of the boundary state, and a bad one then rewinds and
// discards the rest of it.
module pp_rx_extract_control
  import pp_rx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  input  logic [3:0]   beat_index,
  input  logic         beat_tag,
  input  logic         beat_abort,
  input  logic [127:0] beat_data,

  input  logic         judge_valid,
  input  logic         judge_good,
  input  logic         judge_restart,

  output logic         x_beat0,
  output logic         x_beat15,
  output logic         x_units,
  output logic         x_tag,
  output logic [127:0] x_fill_rotated,
  output logic [127:0] x_start_rotated,
  output logic [2:0]   x_keep_carry,
  output logic [1:0]   x_carry_mode,
  output logic         x_a_valid,
  output logic         x_a_new,
  output logic         x_a_first,
  output logic         x_a_last,
  output logic         x_a_keep,
  output logic [1:0]   x_a_dwords,
  output logic [3:1]   x_a_used,
  output logic [1:0]   x_a_position,
  output logic [4:0]   x_a_cell,
  output logic         x_b_valid,
  output logic [1:0]   x_b_dwords,
  output logic [3:1]   x_b_used,
  output logic [4:0]   x_b_cell,

  output logic         commit_live,
  output logic         commit_pending,
  output logic         rewind,
  output logic         snapshot,

  output logic         kept_open,
  output logic [1:0]   kept_count,
  output logic [4:0]   kept_cell,
  output logic         kept_first,

  output logic [1:0]   flit_framing,
  output logic [1:0]   flit_touched,
  output logic [1:0]   flit_tainted,

  output logic         end_cell_valid,
  output logic [4:0]   end_cell,
  output logic         pending_cell_valid,
  output logic [4:0]   pending_cell,
  output logic         pending_valid,

  output logic         record_write,
  output logic         record_tag,
  output logic [3:0]   record_beat,
  output logic [12:0]  record_data
);

  // lane decode of the input register
  logic [2:0] lane_count;
  logic [3:0] type_nonzero;
  logic [3:0] type_known;
  logic [10:0] lane_remaining [4];
  logic [3:0] lane_closed;
  logic [3:0] lane_within3;
  logic [3:0] lane_within4;

  assign lane_count = (beat_index == 4'd15) ? 3'd0 : (beat_index == 4'd14) ? 3'd3 : 3'd4;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [7:0] type_byte;
    logic [9:0] length;
    logic [10:0] data_dwords;

    assign type_byte = beat_data[32*k +: 8];
    assign length = {beat_data[32*k+24 +: 2], beat_data[32*k+16 +: 8]};
    assign type_nonzero[k] = type_byte != 8'h00;

    always_comb begin
      type_known[k] = 1'b1;
      data_dwords = 11'd0;
      case (type_byte)
        8'h60, 8'h4A: data_dwords = (length == 10'd0) ? 11'd1024 : {1'b0, length};
        8'h44: data_dwords = 11'd1;
        8'h20, 8'h04, 8'h0A, 8'h30: data_dwords = 11'd0;
        default: type_known[k] = 1'b0;
      endcase
    end

    // DWs still to come after this beat for a TLP that starts in lane k
    assign lane_remaining[k] = 11'd4 + data_dwords + 11'(k) - 11'(lane_count);

    // The same count against 0, 3 and 4, from the data DWs alone: remaining = data + k + e,
    // with e = 1 in beat 14. This keeps the adder out of the flags.
    logic short_beat;
    assign short_beat = lane_count == 3'd3;
    if (k == 0) begin : g_lane0
      assign lane_closed[k] = !short_beat && data_dwords == 11'd0;
      assign lane_within3[k] = short_beat ? data_dwords <= 11'd2 : data_dwords <= 11'd3;
      assign lane_within4[k] = short_beat ? data_dwords <= 11'd3 : data_dwords <= 11'd4;
    end else if (k == 1) begin : g_lane1
      assign lane_closed[k] = 1'b0;
      assign lane_within3[k] = short_beat ? data_dwords <= 11'd1 : data_dwords <= 11'd2;
      assign lane_within4[k] = short_beat ? data_dwords <= 11'd2 : data_dwords <= 11'd3;
    end else if (k == 2) begin : g_lane2
      assign lane_closed[k] = 1'b0;
      assign lane_within3[k] = short_beat ? data_dwords == 11'd0 : data_dwords <= 11'd1;
      assign lane_within4[k] = short_beat ? data_dwords <= 11'd1 : data_dwords <= 11'd2;
    end else begin : g_lane3
      assign lane_closed[k] = 1'b0;
      assign lane_within3[k] = !short_beat && data_dwords == 11'd0;
      assign lane_within4[k] = short_beat ? data_dwords == 11'd0 : data_dwords <= 11'd1;
    end
  end

  // for every place the open TLP can end (c continuing DWs), the TLP that starts after it
  logic [4:0] start_found;
  logic [1:0] start_lane_of [5];
  logic [4:0] start_known;
  logic [10:0] start_remaining [5];
  logic [4:0] start_closed;
  logic [4:0] start_within3;
  logic [4:0] start_within4;

  for (genvar c = 0; c < 5; c++) begin : g_end
    logic [3:0] candidate;
    for (genvar k = 0; k < 4; k++) begin : g_candidate
      assign candidate[k] = type_nonzero[k] && k >= c && 3'(k) < lane_count;
    end
    assign start_found[c] = candidate != 4'd0;
    assign start_lane_of[c] = candidate[0] ? 2'd0 : candidate[1] ? 2'd1 : candidate[2] ? 2'd2 : 2'd3;
    assign start_known[c] = type_known[start_lane_of[c]];
    assign start_remaining[c] = lane_remaining[start_lane_of[c]];
    assign start_closed[c] = lane_closed[start_lane_of[c]];
    assign start_within3[c] = lane_within3[start_lane_of[c]];
    assign start_within4[c] = lane_within4[start_lane_of[c]];
  end

  // decode register
  logic d1_valid;
  logic [3:0] d1_index;
  logic d1_tag;
  logic d1_abort;
  logic [127:0] d1_data;
  logic [2:0] d1_lanes;
  logic [4:0] d1_found;
  logic [1:0] d1_lane [5];
  logic [4:0] d1_known;
  logic [10:0] d1_remaining [5];
  logic [4:0] d1_closed;
  logic [4:0] d1_within3;
  logic [4:0] d1_within4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      d1_abort <= 1'b0;
    end else begin
      d1_valid <= beat_valid;
      d1_abort <= beat_valid && beat_abort;
    end
  end

  always_ff @(posedge clk) begin
    d1_index <= beat_index;
    d1_tag <= beat_tag;
    d1_data <= beat_data;
    d1_lanes <= lane_count;
    d1_found <= start_found;
    d1_known <= start_known;
    for (int c = 0; c < 5; c++) begin
      d1_lane[c] <= start_lane_of[c];
      d1_remaining[c] <= start_remaining[c];
      d1_closed[c] <= start_closed[c];
      d1_within3[c] <= start_within3[c];
      d1_within4[c] <= start_within4[c];
    end
  end

  // state and checkpoints
  extract_state_t live_q;
  extract_state_t committed_q;
  extract_state_t pending_q;
  extract_state_t next_state;
  extract_state_t live_next;
  extract_state_t empty_state;
  logic [1:0] waiting_q;
  logic snap_q;
  logic snap_tag_q;
  logic discard_q;

  logic beat0;
  logic closing;
  logic late;
  logic direct;
  logic bad;
  logic late_bad;
  logic new_flit_taint;
  logic discard_beat;
  logic act;

  assign beat0 = d1_valid && d1_index == 4'd0;
  assign closing = d1_valid && d1_index == 4'd15;
  assign late = judge_valid && snap_q;
  assign direct = judge_valid && !snap_q;
  assign bad = !judge_good || judge_restart;
  assign late_bad = late && bad;

  // a flit whose predecessor is still open takes a snapshot, a second one is discarded
  assign new_flit_taint = beat0 && (d1_abort || waiting_q != 2'd0 && (snap_q || waiting_q != 2'd1));
  assign snapshot = beat0 && !new_flit_taint && waiting_q != 2'd0;
  assign discard_beat = beat0 ? new_flit_taint : discard_q;
  assign act = d1_valid && !discard_beat && d1_lanes != 3'd0;

  assign commit_live = direct && !bad;
  assign commit_pending = late && !bad;
  assign rewind = judge_valid && bad;

  // one beat, from the live state
  logic open;
  logic ends;
  logic [2:0] continuing;
  logic start;
  logic [1:0] start_lane;
  logic framing;
  logic [2:0] total;
  logic cont_a;
  logic cont_b;
  logic new_a;
  logic a_valid;
  logic a_last;
  logic a_closes;
  logic [4:0] cell_plus1;
  logic [4:0] cell_plus2;
  logic [4:0] after_cell;
  logic [1:0] carry_mode;

  assign open = !live_q.closed;
  assign ends = open && ((d1_lanes == 3'd4) ? live_q.within4 : live_q.within3);

  always_comb begin
    if (!open) begin
      continuing = 3'd0;
    end else if (ends) begin
      continuing = live_q.remaining[2:0];
    end else begin
      continuing = d1_lanes;
    end
  end

  assign start = d1_found[continuing];
  assign start_lane = d1_lane[continuing];
  assign framing = start && !d1_known[continuing];
  assign total = 3'(live_q.fill) + continuing;

  // units of the open TLP, then the header unit of a TLP that starts in lane 0
  assign cont_a = open && (total >= 3'd4 || ends);
  assign cont_b = ends && total > 3'd4;
  assign new_a = !open && start && !framing && start_lane == 2'd0 && d1_lanes == 3'd4;
  assign a_valid = cont_a || new_a;
  assign a_last = new_a ? d1_closed[0] : (ends && total <= 3'd4);
  assign a_closes = cont_a && (a_last || live_q.position == 2'd3);

  assign cell_plus1 = live_q.cell_seq + 5'd1;
  assign cell_plus2 = live_q.cell_seq + 5'd2;

  always_comb begin
    if (a_closes && cont_b) begin
      after_cell = cell_plus2;
    end else if (a_closes || cont_b) begin
      after_cell = cell_plus1;
    end else begin
      after_cell = live_q.cell_seq;
    end
  end

  // no TLP open: remaining 0, closed, within 3 and 4, empty partial unit, first cell next
  assign empty_state = {11'd0, 3'b111, 2'd0, 2'd0, 5'd0, 1'b1};

  always_comb begin
    next_state = live_q;
    carry_mode = CARRY_HOLD;
    if (start && !framing) begin
      next_state.remaining = d1_remaining[continuing];
      next_state.closed = d1_closed[continuing];
      next_state.within3 = d1_within3[continuing];
      next_state.within4 = d1_within4[continuing];
      next_state.first_cell = 1'b1;
      if (new_a) begin
        next_state.fill = 2'd0;
        next_state.position = d1_closed[0] ? 2'd0 : 2'd1;
        next_state.cell_seq = d1_closed[0] ? cell_plus1 : live_q.cell_seq;
      end else begin
        next_state.fill = 2'(d1_lanes - 3'(start_lane));
        next_state.position = 2'd0;
        next_state.cell_seq = after_cell;
        carry_mode = CARRY_NEW;
      end
    end else if (open && !ends) begin
      next_state.remaining = live_q.remaining - 11'(d1_lanes);
      if (d1_lanes == 3'd4) begin
        next_state.within3 = live_q.remaining <= 11'd7;
        next_state.within4 = live_q.remaining <= 11'd8;
      end else begin
        next_state.within3 = live_q.remaining <= 11'd6;
        next_state.within4 = live_q.remaining <= 11'd7;
      end
      if (total >= 3'd4) begin
        next_state.fill = 2'(total - 3'd4);
        next_state.position = live_q.position + 2'd1;
        next_state.cell_seq = after_cell;
        next_state.first_cell = live_q.first_cell && live_q.position != 2'd3;
        carry_mode = CARRY_SHIFT;
      end else begin
        next_state.fill = 2'(total);
        carry_mode = CARRY_MERGE;
      end
    end else if (open || framing) begin
      next_state = empty_state;
      next_state.cell_seq = after_cell;
    end
  end

  assign live_next = act ? next_state : live_q;

  // Verdicts take effect at this edge. A restart keeps the cell numbering of the state that
  // the verdict selects.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_q <= empty_state;
      committed_q <= empty_state;
    end else if (judge_valid && judge_restart) begin
      live_q <= empty_state;
      live_q.cell_seq <= (judge_good && !snap_q) ? live_next.cell_seq : committed_q.cell_seq;
      committed_q <= empty_state;
      committed_q.cell_seq <= (judge_good && !snap_q) ? live_next.cell_seq : committed_q.cell_seq;
    end else begin
      live_q <= rewind ? committed_q : live_next;
      if (commit_live) begin
        committed_q <= live_next;
      end else if (commit_pending) begin
        committed_q <= pending_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot) begin
      pending_q <= live_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= '0;
      snap_q <= 1'b0;
      snap_tag_q <= 1'b0;
      discard_q <= 1'b0;
    end else begin
      waiting_q <= waiting_q + 2'(closing) + 2'(d1_abort) - 2'(judge_valid);
      if (snapshot) begin
        snap_q <= 1'b1;
        snap_tag_q <= d1_tag;
      end else if (late) begin
        snap_q <= 1'b0;
      end
      // nothing after a framing error is extracted
      if (late_bad) begin
        discard_q <= 1'b1;
      end else if (d1_valid) begin
        discard_q <= discard_beat || act && framing;
      end
    end
  end

  // per-flit flags for the verdict
  for (genvar t = 0; t < 2; t++) begin : g_flags
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flit_framing[t] <= 1'b0;
        flit_touched[t] <= 1'b0;
        flit_tainted[t] <= 1'b0;
      end else if (beat0 && d1_tag == 1'(t)) begin
        flit_framing[t] <= act && framing;
        flit_touched[t] <= act && (open || start);
        flit_tainted[t] <= new_flit_taint;
      end else begin
        if (act && d1_tag == 1'(t)) begin
          flit_framing[t] <= flit_framing[t] || framing;
          flit_touched[t] <= flit_touched[t] || open || start;
        end
        if (late_bad && snap_tag_q == 1'(t)) begin
          flit_tainted[t] <= 1'b1;
        end
      end
    end
  end

  // The beat is rotated here, for the open TLP by the fill of the partial unit and for a new
  // TLP by its start lane, so that the datapath stage only merges and masks.
  logic [31:0] lane_dword [4];
  logic [127:0] fill_rotated;
  logic [127:0] start_rotated;
  logic [1:0] a_dwords;
  logic [1:0] b_dwords;

  for (genvar q = 0; q < 4; q++) begin : g_rotate
    assign lane_dword[q] = d1_data[32*q +: 32];
    assign fill_rotated[32*q +: 32] = lane_dword[2'(q) - live_q.fill];
    assign start_rotated[32*q +: 32] = lane_dword[2'(q) + start_lane];
  end

  assign a_dwords = (new_a || total >= 3'd4) ? 2'd3 : 2'(total - 3'd1);
  assign b_dwords = 2'(total - 3'd5);

  // datapath stage register; a beat of a flit that a verdict discards now goes no further
  logic pass;

  assign pass = act && !late_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_beat0 <= 1'b0;
      x_beat15 <= 1'b0;
      x_units <= 1'b0;
      x_a_valid <= 1'b0;
      x_b_valid <= 1'b0;
      x_carry_mode <= CARRY_HOLD;
    end else begin
      x_beat0 <= beat0;
      x_beat15 <= closing;
      x_units <= pass;
      x_a_valid <= pass && a_valid;
      x_b_valid <= pass && cont_b;
      x_carry_mode <= pass ? carry_mode : CARRY_HOLD;
    end
  end

  always_ff @(posedge clk) begin
    x_tag <= d1_tag;
    x_fill_rotated <= fill_rotated;
    x_start_rotated <= start_rotated;
    for (int q = 0; q < 3; q++) begin
      x_keep_carry[q] <= 2'(q) < live_q.fill;
    end
    for (int q = 1; q < 4; q++) begin
      x_a_used[q] <= a_dwords >= 2'(q);
      x_b_used[q] <= b_dwords >= 2'(q);
    end
    x_a_new <= new_a;
    x_a_first <= new_a || live_q.first_cell && live_q.position == 2'd0;
    x_a_last <= a_last;
    x_a_keep <= !a_last && (new_a || live_q.position != 2'd3);
    x_a_dwords <= a_dwords;
    x_a_position <= new_a ? 2'd0 : live_q.position;
    x_a_cell <= live_q.cell_seq;
    x_b_dwords <= b_dwords;
    x_b_cell <= (live_q.position == 2'd3) ? cell_plus1 : live_q.cell_seq;
  end

  // beat records for mapping corrected bytes to cells, written one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write <= 1'b0;
    end else begin
      record_write <= act;
    end
  end

  always_ff @(posedge clk) begin
    record_tag <= d1_tag;
    record_beat <= d1_index;
    record_data <= {continuing, live_q.cell_seq, live_q.position, live_q.fill, live_q.first_cell};
  end

  // committed state, for the kept units sent again after a rewind
  assign kept_open = !committed_q.closed;
  assign kept_count = committed_q.position;
  assign kept_cell = committed_q.cell_seq;
  assign kept_first = committed_q.first_cell;

  // cell open at the end of a flit
  assign end_cell_valid = !live_q.closed && (live_q.position != 2'd0 || live_q.fill != 2'd0);
  assign end_cell = live_q.cell_seq;
  assign pending_cell_valid = !pending_q.closed && (pending_q.position != 2'd0 || pending_q.fill != 2'd0);
  assign pending_cell = pending_q.cell_seq;
  assign pending_valid = snap_q;

endmodule
