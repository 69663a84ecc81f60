// TLP extraction datapath: moves the DWs of a beat into units as the control stage decided.
// The beat arrives rotated, so a unit is the partial unit's DWs followed by the rotated beat.
// The complete units of the open cell are kept in one of two banks (the other holds the
// committed checkpoint's), and after a rewind they are written again between flits, in the
// beat-15 slot at the latest, where no units are made. Units enter the store only while it
// keeps three entries spare for the verdicts still to come; a refused unit drops the rest of
// its flit.
module pp_rx_extract_datapath
  import pp_rx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         x_beat0,
  input  logic         x_beat15,
  input  logic         x_units,
  input  logic         x_tag,
  input  logic [127:0] x_fill_rotated,
  input  logic [127:0] x_start_rotated,
  input  logic [2:0]   x_keep_carry,
  input  logic [1:0]   x_carry_mode,
  input  logic         x_a_valid,
  input  logic         x_a_new,
  input  logic         x_a_first,
  input  logic         x_a_last,
  input  logic         x_a_keep,
  input  logic [1:0]   x_a_dwords,
  input  logic [3:1]   x_a_used,
  input  logic [1:0]   x_a_position,
  input  logic [4:0]   x_a_cell,
  input  logic         x_b_valid,
  input  logic [1:0]   x_b_dwords,
  input  logic [3:1]   x_b_used,
  input  logic [4:0]   x_b_cell,

  input  logic         commit_live,
  input  logic         commit_pending,
  input  logic         rewind,
  input  logic         snapshot,

  input  logic         kept_open,
  input  logic [1:0]   kept_count,
  input  logic [4:0]   kept_cell,
  input  logic         kept_first,

  input  logic         resend_request,
  input  logic [3:0]   store_room,

  output logic         write_a,
  output logic [ENTRY_BITS-1:0] entry_a,
  output logic         write_b,
  output logic [ENTRY_BITS-1:0] entry_b,
  output logic         write_c,
  output logic [ENTRY_BITS-1:0] entry_c,

  output logic [1:0]   flit_dropped,
  output logic         drop_now
);

  // beat DWs, rotated in the control stage
  logic [31:0] fill_rotated [4];
  logic [31:0] start_rotated [4];
  logic [31:0] merged [4];
  logic [31:0] carry_q [3];
  logic [31:0] committed_carry_q [3];
  logic [31:0] pending_carry_q [3];

  for (genvar q = 0; q < 4; q++) begin : g_lanes
    assign fill_rotated[q] = x_fill_rotated[32*q +: 32];
    assign start_rotated[q] = x_start_rotated[32*q +: 32];
    if (q < 3) begin : g_carry
      assign merged[q] = x_keep_carry[q] ? carry_q[q] : fill_rotated[q];
    end else begin : g_beat
      assign merged[q] = fill_rotated[q];
    end
  end

  // unit data, DWs past the last valid one read as zero
  logic [127:0] unit_a;
  logic [127:0] unit_b;

  for (genvar q = 0; q < 4; q++) begin : g_units
    if (q == 0) begin : g_first
      assign unit_a[31:0] = x_a_new ? start_rotated[0] : merged[0];
      assign unit_b[31:0] = fill_rotated[0];
    end else begin : g_rest
      assign unit_a[32*q +: 32] = x_a_used[q] ? (x_a_new ? start_rotated[q] : merged[q]) : 32'h0;
      assign unit_b[32*q +: 32] = x_b_used[q] ? fill_rotated[q] : 32'h0;
    end
  end

  // partial unit; a verdict at this edge overrides the beat
  logic [31:0] carry_next [3];

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      case (x_carry_mode)
        CARRY_NEW: carry_next[q] = start_rotated[q];
        CARRY_SHIFT: carry_next[q] = fill_rotated[q];
        CARRY_MERGE: carry_next[q] = merged[q];
        default: carry_next[q] = carry_q[q];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 3; q++) begin
      carry_q[q] <= rewind ? committed_carry_q[q] : carry_next[q];
      if (commit_live) begin
        committed_carry_q[q] <= carry_next[q];
      end else if (commit_pending) begin
        committed_carry_q[q] <= pending_carry_q[q];
      end
      if (snapshot) begin
        pending_carry_q[q] <= carry_q[q];
      end
    end
  end

  // kept units
  logic live_bank_q;
  logic frozen_q;
  logic [128:0] kept_q [2][3];
  logic record;

  assign record = x_a_valid && x_a_keep && !frozen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_bank_q <= 1'b0;
      frozen_q <= 1'b0;
    end else begin
      if (commit_live || commit_pending) begin
        live_bank_q <= !live_bank_q;
      end
      if (snapshot) begin
        frozen_q <= 1'b1;
      end else if (commit_pending || rewind) begin
        frozen_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record) begin
      kept_q[live_bank_q][x_a_position] <= {x_tag, unit_a};
    end
  end

  // Kept units sent again. A bad verdict is written one cycle before its flit's beat-15 slot;
  // a late one finds the stage between flits, or waits for the beat-15 slot of the flit that
  // it has discarded.
  logic resend_pending_q;
  logic [1:0] resend_count;
  logic resend_slot;
  logic resend_fits;
  logic resend_now;
  logic [ENTRY_BITS-1:0] resent [3];
  logic between_q;

  assign resend_count = kept_open ? kept_count : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      between_q <= 1'b1;
    end else if (x_beat0) begin
      between_q <= 1'b0;
    end else if (x_beat15) begin
      between_q <= 1'b1;
    end
  end

  assign resend_slot = (x_beat15 || between_q && !x_beat0) && (resend_pending_q || resend_request);
  assign resend_fits = store_room[resend_count];
  assign resend_now = resend_slot && resend_count != 2'd0 && resend_fits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resend_pending_q <= 1'b0;
    end else if (resend_slot) begin
      resend_pending_q <= resend_count != 2'd0 && !resend_fits;
    end else if (resend_request) begin
      resend_pending_q <= 1'b1;
    end
  end

  for (genvar u = 0; u < 3; u++) begin : g_resent
    logic [128:0] kept_unit;
    assign kept_unit = kept_q[!live_bank_q][u];
    assign resent[u] = {1'b0, kept_unit[127:0], kept_first && u == 0, 1'b0, 2'd3, kept_cell,
                        1'b0, kept_unit[128], 1'b1};
  end

  // store admission; store_room[n] is set when n more entries leave three spare
  logic units_here;
  logic refused;
  logic [1:0] ckpt_done_q;
  logic dropped_here;

  assign units_here = x_units && (x_a_valid || x_b_valid);
  assign dropped_here = x_beat0 ? resend_pending_q || resend_request : flit_dropped[x_tag];
  assign refused = dropped_here || !(x_b_valid ? store_room[2] : store_room[1]);
  assign drop_now = units_here && refused;

  for (genvar t = 0; t < 2; t++) begin : g_flit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flit_dropped[t] <= 1'b0;
        ckpt_done_q[t] <= 1'b0;
      end else if (x_beat0 && x_tag == 1'(t)) begin
        flit_dropped[t] <= dropped_here || drop_now;
        ckpt_done_q[t] <= units_here;
      end else if (x_tag == 1'(t) && units_here) begin
        flit_dropped[t] <= flit_dropped[t] || drop_now;
        ckpt_done_q[t] <= 1'b1;
      end
    end
  end

  logic ckpt;
  assign ckpt = x_beat0 || !ckpt_done_q[x_tag];

  assign write_a = resend_now || units_here && x_a_valid && !refused;
  assign write_b = resend_now ? resend_count >= 2'd2 : units_here && x_b_valid && !refused;
  assign write_c = resend_now && resend_count == 2'd3;

  assign entry_a = resend_now ? resent[0]
                 : {1'b0, unit_a, x_a_first, x_a_last, x_a_dwords, x_a_cell, ckpt, x_tag, 1'b0};
  assign entry_b = resend_now ? resent[1]
                 : {1'b0, unit_b, 1'b0, 1'b1, x_b_dwords, x_b_cell, 1'b0, x_tag, 1'b0};
  assign entry_c = resent[2];

endmodule
