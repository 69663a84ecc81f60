// Flit verdicts. A flit whose syndromes are all zero is judged in the cycle after its last
// beat, from the CRC difference, and its verdict entry goes into the unit store at once. Any
// other flit leaves a placeholder entry there, to keep its place after its units, and is judged
// when the decoder is done; its word is held here until it replaces the placeholder on the way
// out. Two such words can be held, so a third corrected flit that closes before the oldest has
// left is judged bad at once. So is a corrected flit that is bad whatever the decoder
// finds (a payload flit out of sequence, or a dropped, misframed or tainted flit), because the
// flit behind it would otherwise run from its snapshot and be discarded with it. A flit cut
// short by an early start is judged bad once any decode ahead of it is finished. Corrected payload bytes become byte fixes, grouped by cell
// in byte order one cycle ahead of the judgement, in the two byte-fix entries of this port.
module pp_rx_verdict
  import pp_rx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         close_valid,
  input  logic         close_tag,
  input  logic         abort_valid,
  input  logic         abort_tag,

  input  logic [23:0]  s0,
  input  logic [23:0]  s1_scaled,
  input  logic [15:0]  sequence_syndrome,
  input  logic         crc_zero,
  input  logic [47:0]  dlp,

  input  logic [1:0]   link_state,
  input  logic [9:0]   expected_seq,

  input  logic         fixes_ready,
  input  logic [2:0]   fix_tlp,
  input  logic [2:0]   fix_payload,
  input  logic [14:0]  fix_cell,
  input  logic [17:0]  fix_offset,
  input  logic [23:0]  fix_value,
  input  logic         fec_failed,
  input  logic [47:0]  dlp_fixed,
  input  logic         decode_done,
  input  logic [63:0]  crc_remainder,

  input  logic [1:0]   flit_framing,
  input  logic [1:0]   flit_touched,
  input  logic [1:0]   flit_tainted,
  input  logic [1:0]   flit_dropped,
  input  logic         drop_now,
  input  logic         x_tag,

  input  logic         end_cell_valid,
  input  logic [4:0]   end_cell,
  input  logic         pending_cell_valid,
  input  logic [4:0]   pending_cell,
  input  logic         pending_valid,

  input  logic [1:0]   fix_release,
  input  logic         store_free_any,

  output logic         judge_valid,
  output logic         judge_good,
  output logic         judge_restart,

  output logic         write_verdict,
  output logic [ENTRY_BITS-1:0] verdict_entry,
  output logic         late_valid,
  output logic [VERDICT_BITS-1:0] late_word,
  input  logic         late_taken,
  output logic         resend_request,
  output logic         discard_direct,
  output logic         discard_late,

  output logic         link_valid,
  output logic         link_intact,
  output logic         link_accepted,
  output logic         link_nak_cause,
  output logic [47:11] link_dlp
);

  localparam logic [1:0] INIT2 = 2'd2;
  localparam logic [1:0] UP = 2'd3;

  // sequence number against the expected one, from the raw and the corrected payload
  // bit 0: equal, bit 1: behind by 1 to 512 (a duplicate)
  logic [9:0] raw_distance;
  logic [9:0] fixed_distance;
  logic [1:0] raw_relation_q;
  logic [1:0] fixed_relation_q;

  assign raw_distance = dlp[9:0] - expected_seq;
  assign fixed_distance = dlp_fixed[9:0] - expected_seq;

  always_ff @(posedge clk) begin
    raw_relation_q <= {raw_distance[9], raw_distance == 10'd0};
    fixed_relation_q <= {fixed_distance[9], fixed_distance == 10'd0};
  end

  // The decoder changes the sequence number, payload and init bits only through a correction of
  // byte 236 (codeword 2) or byte 237 (codeword 0), and a single-byte correction XORs the
  // codeword's S0 into its byte. We apply those two corrections here already, so that a payload
  // flit out of sequence is known as it closes, whatever else the decoder finds.
  logic fix236;
  logic fix237;
  logic [9:0] sequence_fix;
  logic [9:0] offset_q;
  logic [9:0] close_seq;
  logic [9:0] close_distance;
  logic close_payload;
  logic close_init;
  logic close_as_up;
  logic low_match;
  logic high_match;
  logic in_sequence;
  logic out_of_order;
  logic unusable;
  logic order_bad;

  assign fix236 = s0[23:16] != 8'h00 && sequence_syndrome[15:8] == 8'h00;
  assign fix237 = s0[7:0] != 8'h00 && sequence_syndrome[7:0] == 8'h00;
  assign sequence_fix = {fix237 ? s0[1:0] : 2'b00, fix236 ? s0[23:16] : 8'h00};

  always_ff @(posedge clk) begin
    offset_q <= dlp[9:0] ^ expected_seq;
  end

  assign close_seq = dlp[9:0] ^ sequence_fix;
  assign close_distance = close_seq - expected_seq;
  assign close_payload = dlp[10] ^ (fix237 && s0[2]);
  assign close_init = dlp[11] ^ (fix237 && s0[3]);
  assign close_as_up = link_state == UP || link_state == INIT2 && !close_init;

  // compared both ways in parallel, to keep the flags off the compare
  assign low_match = fix236 ? offset_q[7:0] == s0[23:16] : offset_q[7:0] == 8'h00;
  assign high_match = fix237 ? offset_q[9:8] == s0[1:0] : offset_q[9:8] == 2'b00;
  assign in_sequence = low_match && high_match;
  assign out_of_order = close_payload && !in_sequence;

  // which flit is judged now
  logic late_busy_q;
  logic late_full_q;
  logic placeholder_written_q;
  logic late_tag_q;
  logic abort_pending_q;
  logic abort_tag_q;
  logic fec_clean;
  logic late_start;
  logic judge_clean;
  logic judge_late;
  logic judge_abort;
  logic judge_tag;

  assign fec_clean = s0 == 24'h0 && s1_scaled == 24'h0;
  assign unusable = flit_dropped[close_tag] || drop_now && x_tag == close_tag
                    || flit_framing[close_tag] || flit_tainted[close_tag];
  assign order_bad = close_valid && !fec_clean
                     && (out_of_order && !close_init && link_state == UP || unusable);
  assign late_start = close_valid && !fec_clean && !order_bad && !late_busy_q && !late_full_q;
  assign judge_clean = close_valid && !late_start;
  assign judge_late = decode_done && late_busy_q;
  assign judge_abort = abort_pending_q && !late_busy_q && !close_valid;
  assign judge_valid = judge_clean || judge_late || judge_abort;

  always_comb begin
    if (judge_late) begin
      judge_tag = late_tag_q;
    end else if (judge_abort) begin
      judge_tag = abort_tag_q;
    end else begin
      judge_tag = close_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_busy_q <= 1'b0;
      placeholder_written_q <= 1'b0;
      abort_pending_q <= 1'b0;
    end else begin
      if (late_start) begin
        late_busy_q <= 1'b1;
        placeholder_written_q <= store_free_any;
      end else if (decode_done) begin
        late_busy_q <= 1'b0;
      end
      if (abort_valid) begin
        abort_pending_q <= 1'b1;
      end else if (judge_abort) begin
        abort_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (late_start) begin
      late_tag_q <= close_tag;
    end
    if (abort_valid) begin
      abort_tag_q <= abort_tag;
    end
  end

  // byte-fix entries and the fixes of the cell left open by the last good flit
  logic [1:0] in_use_q;
  logic open_fix_valid_q;
  logic [4:0] open_fix_cell_q;
  logic open_fix_entry_q;
  logic [1:0] open_fix_count_q;
  logic [13:0] open_fix_q [3];

  // Fixed cells of a corrected flit, in the order of their first corrected byte. Cells grow
  // with the byte, so the fixes of one cell are next to each other in byte order and each
  // fix only needs comparing with the valid fix before it.
  logic fix_bad;
  logic [1:0] cell_valid;
  logic [4:0] cell_seq [2];
  logic [1:0] cell_entry;
  logic [1:0] cell_count [2];
  logic [13:0] cell_fix [2][3];
  logic [1:0] new_entries;

  logic [2:0] fix_valid;
  logic [4:0] seq [3];
  logic [13:0] fix_word [3];
  logic [2:0] open_match;
  logic same01;
  logic same02;
  logic same12;
  logic [1:0] group [3];
  logic [1:0] rank [3];
  logic [1:0] members [2];
  logic [1:0] open_cell;
  logic [2:0] total [2];
  logic [1:0] free;

  for (genvar n = 0; n < 3; n++) begin : g_fix
    assign fix_valid[n] = fix_tlp[n] && fix_payload[n];
    assign seq[n] = fix_cell[5*n +: 5];
    assign fix_word[n] = {fix_value[8*n +: 8], fix_offset[6*n +: 6]};
    assign open_match[n] = open_fix_valid_q && open_fix_cell_q == seq[n];
  end

  assign same01 = seq[0] == seq[1];
  assign same02 = seq[0] == seq[2];
  assign same12 = seq[1] == seq[2];

  // group of each fix and its rank among the fixes of its cell
  always_comb begin
    group[0] = 2'd0;
    rank[0] = 2'd0;
    group[1] = (fix_valid[0] && !same01) ? 2'd1 : 2'd0;
    rank[1] = (fix_valid[0] && same01) ? 2'd1 : 2'd0;
    if (fix_valid[1]) begin
      group[2] = group[1] + 2'(!same12);
      rank[2] = !same12 ? 2'd0 : rank[1] + 2'd1;
    end else begin
      group[2] = (fix_valid[0] && !same02) ? 2'd1 : 2'd0;
      rank[2] = (fix_valid[0] && same02) ? 2'd1 : 2'd0;
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      members[c] = 2'd0;
      open_cell[c] = 1'b0;
      cell_valid[c] = 1'b0;
      cell_seq[c] = 5'd0;
      for (int n = 2; n >= 0; n--) begin
        if (fix_valid[n] && group[n] == 2'(c)) begin
          members[c] = members[c] + 2'd1;
          open_cell[c] = open_match[n];
          cell_valid[c] = 1'b1;
          cell_seq[c] = seq[n];
        end
      end
    end
  end

  // the open cell keeps its entry and fixes, a new cell takes the lowest free entry
  always_comb begin
    free = ~in_use_q;
    new_entries = 2'b00;
    cell_entry = 2'b00;
    fix_bad = 1'b0;
    for (int n = 0; n < 3; n++) begin
      if (fix_tlp[n] && !fix_payload[n] || fix_valid[n] && group[n] == 2'd2) begin
        fix_bad = 1'b1;
      end
    end
    for (int c = 0; c < 2; c++) begin
      if (cell_valid[c]) begin
        if (open_cell[c]) begin
          cell_entry[c] = open_fix_entry_q;
        end else if (free[0]) begin
          cell_entry[c] = 1'b0;
          new_entries[0] = 1'b1;
          free[0] = 1'b0;
        end else if (free[1]) begin
          cell_entry[c] = 1'b1;
          new_entries[1] = 1'b1;
          free[1] = 1'b0;
        end else begin
          fix_bad = 1'b1;
        end
      end
      total[c] = 3'(open_cell[c] ? open_fix_count_q : 2'd0) + 3'(members[c]);
      if (total[c] > 3'd3) begin
        fix_bad = 1'b1;
      end
      cell_count[c] = total[c][1:0];
    end
  end

  // fixes follow those already in the entry
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int p = 0; p < 3; p++) begin
        cell_fix[c][p] = (open_cell[c] && 2'(p) < open_fix_count_q) ? open_fix_q[p] : 14'd0;
        for (int n = 0; n < 3; n++) begin
          if (fix_valid[n] && group[n] == 2'(c)
              && 3'(p) == 3'(open_cell[c] ? open_fix_count_q : 2'd0) + 3'(rank[n])) begin
            cell_fix[c][p] = fix_word[n];
          end
        end
      end
    end
  end

  logic group_bad_q;
  logic [1:0] group_valid_q;
  logic [4:0] group_seq_q [2];
  logic [1:0] group_entry_q;
  logic [1:0] group_count_q [2];
  logic [13:0] group_fix_q [2][3];
  logic [1:0] group_new_q;

  always_ff @(posedge clk) begin
    if (fixes_ready) begin
      group_bad_q <= fix_bad;
      group_valid_q <= cell_valid;
      group_entry_q <= cell_entry;
      group_new_q <= new_entries;
      for (int c = 0; c < 2; c++) begin
        group_seq_q[c] <= cell_seq[c];
        group_count_q[c] <= cell_count[c];
        for (int n = 0; n < 3; n++) begin
          group_fix_q[c][n] <= cell_fix[c][n];
        end
      end
    end
  end

  // judgement
  logic intact;
  logic [47:10] judged_dlp;
  logic [1:0] relation;
  logic payload_flit;
  logic init_flit;
  logic seen;
  logic as_up;
  logic touched;
  logic framing;
  logic tainted;
  logic dropped;
  logic corrections;
  logic accepted;
  logic nak_cause;

  assign judged_dlp = judge_late ? dlp_fixed[47:10] : dlp[47:10];
  assign relation = judge_late ? fixed_relation_q : raw_relation_q;
  assign intact = judge_late ? !fec_failed && crc_remainder == 64'h0
                             : !judge_abort && fec_clean && crc_zero;
  assign payload_flit = judged_dlp[10];
  assign init_flit = judged_dlp[11];
  assign seen = judged_dlp[12];
  assign as_up = link_state == UP || link_state == INIT2 && !init_flit;
  assign touched = flit_touched[judge_tag];
  assign framing = flit_framing[judge_tag];
  assign tainted = flit_tainted[judge_tag];
  assign dropped = flit_dropped[judge_tag] || drop_now && x_tag == judge_tag;
  assign corrections = judge_late && group_bad_q;

  always_comb begin
    judge_good = 1'b0;
    accepted = 1'b0;
    nak_cause = 1'b0;
    if (order_bad) begin
      if (close_payload && !close_init) begin
        nak_cause = close_as_up && !close_distance[9];
      end else begin
        nak_cause = !touched && !tainted && dropped;
      end
    end else if (!intact) begin
      nak_cause = 1'b1;
    end else if (payload_flit && !init_flit) begin
      if (!as_up || relation[1]) begin
        nak_cause = 1'b0;
      end else if (!relation[0] || framing || corrections || tainted || dropped) begin
        nak_cause = 1'b1;
      end else begin
        judge_good = 1'b1;
        accepted = 1'b1;
      end
    end else if (!touched && !tainted) begin
      if (corrections || dropped) begin
        nak_cause = 1'b1;
      end else begin
        judge_good = 1'b1;
      end
    end
  end

  assign judge_restart = intact && init_flit && !seen && link_state == UP;

  // late verdict word with its byte fixes
  logic [VERDICT_BITS-1:0] word;

  always_comb begin
    word = '0;
    word[0] = judge_good;
    word[1] = judge_tag;
    if (judge_good) begin
      word[3:2] = group_valid_q;
      word[8:4] = group_seq_q[0];
      word[13:9] = group_seq_q[1];
      word[15:14] = group_entry_q;
      for (int c = 0; c < 2; c++) begin
        for (int n = 0; n < 3; n++) begin
          if (2'(n) < group_count_q[c]) begin
            word[16 + 15*(3*c+n) +: 15] = {group_fix_q[c][n], 1'b1};
          end
        end
      end
    end
    // A restart has no fixed cell, and its mark takes the entry bit of fixed cell 0.
    if (judge_restart) begin
      word[14] = 1'b1;
    end
  end

  // A flit that is bad whatever its CRC says (dropped, misframed, tainted, or out of sequence)
  // loses its units still in the store as it closes, and so
  // do the units of the next flit extracted before a late bad verdict. Otherwise the units of
  // flits that only wait for the replay would fill the store ahead of it. The direct flag is
  // decoded from registers alone and leaves the CRC out, because it steers the store's write
  // position.
  assign discard_direct = close_valid
                          && (flit_dropped[close_tag] || drop_now && x_tag == close_tag
                              || flit_framing[close_tag] || flit_tainted[close_tag]
                              || out_of_order);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_late <= 1'b0;
    end else begin
      discard_late <= judge_late && !judge_good;
    end
  end

  // Store writes: the verdict of a clean or cut flit, or a placeholder. A verdict can only
  // find the store full when its flit wrote no units, and it is then dropped.
  logic write_now;

  assign write_now = (close_valid || judge_abort) && store_free_any;
  assign write_verdict = write_now;
  assign verdict_entry = late_start ? {1'b1, 128'h0, 12'h001}
                                    : {1'b1, 22'h0, 91'h0, judge_restart, 12'h0, judge_tag, judge_good, 12'h000};

  // late words, read in the order judged
  logic [VERDICT_BITS-1:0] held_word_q [2];
  logic held_write_q;
  logic held_read_q;
  logic [1:0] held_count_q;
  logic held_push;
  logic [1:0] held_count_next;

  assign held_push = judge_late && placeholder_written_q;
  assign held_count_next = held_count_q + 2'(held_push) - 2'(late_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_write_q <= 1'b0;
      held_read_q <= 1'b0;
      held_count_q <= 2'd0;
      late_valid <= 1'b0;
      late_full_q <= 1'b0;
      resend_request <= 1'b0;
      link_valid <= 1'b0;
    end else begin
      if (held_push) begin
        held_write_q <= !held_write_q;
      end
      if (late_taken) begin
        held_read_q <= !held_read_q;
      end
      held_count_q <= held_count_next;
      late_valid <= held_count_next != 2'd0;
      late_full_q <= held_count_next == 2'd2;
      resend_request <= judge_valid && !judge_good && (judge_late ? placeholder_written_q : write_now);
      link_valid <= judge_valid;
    end
  end

  for (genvar n = 0; n < 2; n++) begin : g_held
    always_ff @(posedge clk) begin
      if (judge_late && held_write_q == 1'(n)) begin
        held_word_q[n] <= word;
      end
    end
  end

  assign late_word = held_read_q ? held_word_q[1] : held_word_q[0];

  always_ff @(posedge clk) begin
    link_intact <= intact;
    link_accepted <= accepted;
    link_nak_cause <= nak_cause;
    link_dlp <= judged_dlp[47:11];
  end

  // entries in use and the fixes carried by the cell left open
  logic flit_end_valid;
  logic [4:0] flit_end_cell;

  assign flit_end_valid = (judge_late && pending_valid) ? pending_cell_valid : end_cell_valid;
  assign flit_end_cell = (judge_late && pending_valid) ? pending_cell : end_cell;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use_q <= 2'b00;
      open_fix_valid_q <= 1'b0;
    end else begin
      in_use_q <= (in_use_q | ((judge_late && judge_good) ? group_new_q : 2'b00)) & ~fix_release;
      if (judge_valid && judge_restart) begin
        open_fix_valid_q <= 1'b0;
      end else if (judge_valid && judge_good) begin
        if (judge_late && group_valid_q[0] && flit_end_valid && group_seq_q[0] == flit_end_cell) begin
          open_fix_valid_q <= 1'b1;
          open_fix_cell_q <= group_seq_q[0];
          open_fix_entry_q <= group_entry_q[0];
          open_fix_count_q <= group_count_q[0];
          for (int n = 0; n < 3; n++) begin
            open_fix_q[n] <= group_fix_q[0][n];
          end
        end else if (judge_late && group_valid_q[1] && flit_end_valid && group_seq_q[1] == flit_end_cell) begin
          open_fix_valid_q <= 1'b1;
          open_fix_cell_q <= group_seq_q[1];
          open_fix_entry_q <= group_entry_q[1];
          open_fix_count_q <= group_count_q[1];
          for (int n = 0; n < 3; n++) begin
            open_fix_q[n] <= group_fix_q[1][n];
          end
        end else begin
          open_fix_valid_q <= open_fix_valid_q && flit_end_valid && open_fix_cell_q == flit_end_cell;
        end
      end
    end
  end

endmodule
