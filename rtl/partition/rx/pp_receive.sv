// Receive path of a port partition on pclk. Beats are registered at the PIPE pins, then feed the
// CRC and FEC accumulators and the TLP extractor side by side. Units go through the unit store
// into the ingress crossing FIFO as they are made, each flit's verdict follows its units, and
// the link layer takes the data link payload of every flit that passes FEC and CRC.
module pp_receive
  import pp_rx_pkg::*;
(
  input  logic         pclk,
  input  logic         rst_n,

  input  logic [127:0] pipe_rx_data,
  input  logic         pipe_rx_valid,
  input  logic         pipe_rx_start,

  input  logic         core_clean,
  input  logic [1:0]   fix_release,

  output logic         fifo_push,
  output logic [140:0] fifo_wdata,
  input  logic         fifo_full,
  output logic [4:0]   store_level,

  output logic [1:0]   link_state,
  output logic         dl_reset,
  output logic         tx_ack_valid,
  output logic [9:0]   tx_ack_seq,
  output logic         tx_nak,
  output logic         partner_ack_valid,
  output logic [9:0]   partner_ack_seq,
  output logic         partner_nak,

  output logic [23:0]  partner_fc_hdr,
  output logic [35:0]  partner_fc_data,
  output logic [2:0]   partner_fc_valid,
  output logic         link_up,
  output logic         rx_held
);

  // PIPE input register
  logic [127:0] rx_data_q;
  logic rx_valid_q;
  logic rx_start_q;

  always_ff @(posedge pclk) begin
    rx_data_q <= pipe_rx_data;
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      rx_valid_q <= 1'b0;
      rx_start_q <= 1'b0;
    end else begin
      rx_valid_q <= pipe_rx_valid;
      rx_start_q <= pipe_rx_start;
    end
  end

  // beat numbering. A start in the middle of a flit cuts that flit short; beats outside a
  // flit and every beat while the link is down are ignored.
  logic receiving;
  logic in_flit_q;
  logic [3:0] next_beat_q;
  logic tag_q;
  logic beat_valid;
  logic [3:0] beat_index;
  logic beat_last;
  logic [2:0] beat_shift;
  logic [2:0] next_shift_q;
  logic next_last_q;
  logic beat_tag;
  logic beat_abort;

  // The beat number modulo 3 and the last-beat flag are kept ready as flops, one-hot for the
  // syndrome window, because they fan out over the whole beat.
  assign receiving = rx_valid_q && link_state != 2'd0;
  assign beat_valid = receiving && (rx_start_q || in_flit_q);
  assign beat_index = rx_start_q ? 4'd0 : next_beat_q;
  assign beat_last = !rx_start_q && next_last_q;
  assign beat_shift = rx_start_q ? 3'b001 : next_shift_q;
  assign beat_tag = rx_start_q ? !tag_q : tag_q;
  assign beat_abort = receiving && rx_start_q && in_flit_q;

  always_ff @(posedge pclk) begin
    if (!rst_n || link_state == 2'd0) begin
      in_flit_q <= 1'b0;
      next_beat_q <= 4'd0;
      next_shift_q <= 3'b001;
      next_last_q <= 1'b0;
      tag_q <= 1'b1;
    end else if (beat_valid) begin
      in_flit_q <= !beat_last;
      next_beat_q <= beat_index + 4'd1;
      next_shift_q <= {beat_shift[1:0], beat_shift[2]};
      next_last_q <= beat_index == 4'd14;
      tag_q <= beat_tag;
    end
  end

  // data link payload, bytes 236 to 239 in beat 14 and 240, 241 in beat 15
  logic [47:0] dlp_q;
  logic close_q;
  logic close_tag_q;
  logic abort_q;

  always_ff @(posedge pclk) begin
    if (beat_valid && beat_index == 4'd14) begin
      dlp_q[31:0] <= rx_data_q[127:96];
    end
    if (beat_valid && beat_last) begin
      dlp_q[47:32] <= rx_data_q[15:0];
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      close_q <= 1'b0;
      abort_q <= 1'b0;
    end else begin
      close_q <= beat_valid && beat_last;
      abort_q <= beat_abort;
    end
  end

  // the cut flit keeps the tag it had
  always_ff @(posedge pclk) begin
    close_tag_q <= beat_abort ? tag_q : beat_tag;
  end

  // CRC and FEC
  logic [63:0] crc_difference;
  logic crc_zero;
  logic [23:0] s0;
  logic [23:0] s1_scaled;
  logic [15:0] sequence_syndrome;

  pp_rx_crc u_crc (
    .clk            (pclk),
    .beat_valid     (beat_valid),
    .beat_first     (rx_start_q),
    .beat_last      (beat_last),
    .beat_data      (rx_data_q),
    .crc_difference (crc_difference),
    .crc_zero       (crc_zero)
  );

  pp_rx_fec_syndrome u_syndrome (
    .clk               (pclk),
    .beat_valid        (beat_valid),
    .beat_first        (rx_start_q),
    .shift             (beat_shift),
    .beat_data         (rx_data_q),
    .s0                (s0),
    .s1_scaled         (s1_scaled),
    .sequence_syndrome (sequence_syndrome)
  );

  // extraction
  logic judge_valid;
  logic judge_good;
  logic judge_restart;
  logic x_beat0;
  logic x_beat15;
  logic x_units;
  logic x_tag;
  logic [127:0] x_fill_rotated;
  logic [127:0] x_start_rotated;
  logic [2:0] x_keep_carry;
  logic [1:0] x_carry_mode;
  logic x_a_valid;
  logic x_a_new;
  logic x_a_first;
  logic x_a_last;
  logic x_a_keep;
  logic [1:0] x_a_dwords;
  logic [3:1] x_a_used;
  logic [1:0] x_a_position;
  logic [4:0] x_a_cell;
  logic x_b_valid;
  logic [1:0] x_b_dwords;
  logic [3:1] x_b_used;
  logic [4:0] x_b_cell;
  logic commit_live;
  logic commit_pending;
  logic rewind;
  logic snapshot;
  logic kept_open;
  logic [1:0] kept_count;
  logic [4:0] kept_cell;
  logic kept_first;
  logic [1:0] flit_framing;
  logic [1:0] flit_touched;
  logic [1:0] flit_tainted;
  logic end_cell_valid;
  logic [4:0] end_cell;
  logic pending_cell_valid;
  logic [4:0] pending_cell;
  logic pending_valid;
  logic record_write;
  logic record_tag;
  logic [3:0] record_beat;
  logic [12:0] record_data;

  pp_rx_extract_control u_control (
    .clk                (pclk),
    .rst_n              (rst_n),
    .beat_valid         (beat_valid),
    .beat_index         (beat_index),
    .beat_tag           (beat_tag),
    .beat_abort         (beat_abort),
    .beat_data          (rx_data_q),
    .judge_valid        (judge_valid),
    .judge_good         (judge_good),
    .judge_restart      (judge_restart),
    .x_beat0            (x_beat0),
    .x_beat15           (x_beat15),
    .x_units            (x_units),
    .x_tag              (x_tag),
    .x_fill_rotated  (x_fill_rotated),
    .x_start_rotated (x_start_rotated),
    .x_keep_carry    (x_keep_carry),
    .x_carry_mode       (x_carry_mode),
    .x_a_valid          (x_a_valid),
    .x_a_new            (x_a_new),
    .x_a_first          (x_a_first),
    .x_a_last           (x_a_last),
    .x_a_keep           (x_a_keep),
    .x_a_dwords         (x_a_dwords),
    .x_a_used        (x_a_used),
    .x_a_position       (x_a_position),
    .x_a_cell           (x_a_cell),
    .x_b_valid          (x_b_valid),
    .x_b_dwords         (x_b_dwords),
    .x_b_used        (x_b_used),
    .x_b_cell           (x_b_cell),
    .commit_live        (commit_live),
    .commit_pending     (commit_pending),
    .rewind             (rewind),
    .snapshot           (snapshot),
    .kept_open          (kept_open),
    .kept_count         (kept_count),
    .kept_cell          (kept_cell),
    .kept_first         (kept_first),
    .flit_framing       (flit_framing),
    .flit_touched       (flit_touched),
    .flit_tainted       (flit_tainted),
    .end_cell_valid     (end_cell_valid),
    .end_cell           (end_cell),
    .pending_cell_valid (pending_cell_valid),
    .pending_cell       (pending_cell),
    .pending_valid      (pending_valid),
    .record_write       (record_write),
    .record_tag         (record_tag),
    .record_beat        (record_beat),
    .record_data        (record_data)
  );

  logic resend_request;
  logic store_free_any;
  logic [3:0] store_room;
  logic write_a;
  logic [ENTRY_BITS-1:0] entry_a;
  logic write_b;
  logic [ENTRY_BITS-1:0] entry_b;
  logic resend_c;
  logic [ENTRY_BITS-1:0] resend_entry;
  logic [1:0] flit_dropped;
  logic drop_now;

  pp_rx_extract_datapath u_datapath (
    .clk            (pclk),
    .rst_n          (rst_n),
    .x_beat0        (x_beat0),
    .x_beat15       (x_beat15),
    .x_units        (x_units),
    .x_tag          (x_tag),
    .x_fill_rotated  (x_fill_rotated),
    .x_start_rotated (x_start_rotated),
    .x_keep_carry    (x_keep_carry),
    .x_carry_mode   (x_carry_mode),
    .x_a_valid      (x_a_valid),
    .x_a_new        (x_a_new),
    .x_a_first      (x_a_first),
    .x_a_last       (x_a_last),
    .x_a_keep       (x_a_keep),
    .x_a_dwords     (x_a_dwords),
    .x_a_used        (x_a_used),
    .x_a_position   (x_a_position),
    .x_a_cell       (x_a_cell),
    .x_b_valid      (x_b_valid),
    .x_b_dwords     (x_b_dwords),
    .x_b_used        (x_b_used),
    .x_b_cell       (x_b_cell),
    .commit_live    (commit_live),
    .commit_pending (commit_pending),
    .rewind         (rewind),
    .snapshot       (snapshot),
    .kept_open      (kept_open),
    .kept_count     (kept_count),
    .kept_cell      (kept_cell),
    .kept_first     (kept_first),
    .resend_request (resend_request),
    .store_room     (store_room),
    .write_a        (write_a),
    .entry_a        (entry_a),
    .write_b        (write_b),
    .entry_b        (entry_b),
    .write_c        (resend_c),
    .entry_c        (resend_entry),
    .flit_dropped   (flit_dropped),
    .drop_now       (drop_now)
  );

  // byte fixes
  logic lookup_tag;
  logic [7:0] lookup_byte;
  logic payload_byte;
  logic [4:0] payload_cell;
  logic [5:0] payload_offset;

  pp_rx_fix_map u_fix_map (
    .clk            (pclk),
    .record_write   (record_write),
    .record_tag     (record_tag),
    .record_beat    (record_beat),
    .record_data    (record_data),
    .lookup_tag     (lookup_tag),
    .lookup_byte    (lookup_byte),
    .payload_byte   (payload_byte),
    .payload_cell   (payload_cell),
    .payload_offset (payload_offset)
  );

  logic fixes_ready;
  logic [2:0] fix_tlp;
  logic [2:0] fix_payload;
  logic [14:0] fix_cell;
  logic [17:0] fix_offset;
  logic [23:0] fix_value;
  logic fec_failed;
  logic [47:0] dlp_fixed;
  logic decode_done;
  logic [63:0] crc_remainder;

  pp_rx_fec_decode u_decode (
    .clk            (pclk),
    .rst_n          (rst_n),
    .start          (close_q),
    .start_tag      (close_tag_q),
    .s0             (s0),
    .s1_scaled      (s1_scaled),
    .crc_difference (crc_difference),
    .dlp            (dlp_q),
    .lookup_tag     (lookup_tag),
    .lookup_byte    (lookup_byte),
    .payload_byte   (payload_byte),
    .payload_cell   (payload_cell),
    .payload_offset (payload_offset),
    .fixes_ready    (fixes_ready),
    .fix_tlp        (fix_tlp),
    .fix_payload    (fix_payload),
    .fix_cell       (fix_cell),
    .fix_offset     (fix_offset),
    .fix_value      (fix_value),
    .fec_failed     (fec_failed),
    .dlp_fixed      (dlp_fixed),
    .done           (decode_done),
    .crc_remainder  (crc_remainder)
  );

  // verdicts
  logic [9:0] expected_seq;
  logic write_verdict;
  logic [ENTRY_BITS-1:0] verdict_entry;
  logic late_valid;
  logic [VERDICT_BITS-1:0] late_word;
  logic late_taken;
  logic discard_direct;
  logic discard_late;
  logic link_event;
  logic link_intact;
  logic link_accepted;
  logic link_nak_cause;
  logic [47:11] link_dlp;

  pp_rx_verdict u_verdict (
    .clk                (pclk),
    .rst_n              (rst_n),
    .close_valid        (close_q),
    .close_tag          (close_tag_q),
    .abort_valid        (abort_q),
    .abort_tag          (close_tag_q),
    .s0                 (s0),
    .s1_scaled          (s1_scaled),
    .sequence_syndrome  (sequence_syndrome),
    .crc_zero           (crc_zero),
    .dlp                (dlp_q),
    .link_state         (link_state),
    .expected_seq       (expected_seq),
    .fixes_ready        (fixes_ready),
    .fix_tlp            (fix_tlp),
    .fix_payload        (fix_payload),
    .fix_cell           (fix_cell),
    .fix_offset         (fix_offset),
    .fix_value          (fix_value),
    .fec_failed         (fec_failed),
    .dlp_fixed          (dlp_fixed),
    .decode_done        (decode_done),
    .crc_remainder      (crc_remainder),
    .flit_framing       (flit_framing),
    .flit_touched       (flit_touched),
    .flit_tainted       (flit_tainted),
    .flit_dropped       (flit_dropped),
    .drop_now           (drop_now),
    .x_tag              (x_tag),
    .end_cell_valid     (end_cell_valid),
    .end_cell           (end_cell),
    .pending_cell_valid (pending_cell_valid),
    .pending_cell       (pending_cell),
    .pending_valid      (pending_valid),
    .fix_release        (fix_release),
    .store_free_any     (store_free_any),
    .judge_valid        (judge_valid),
    .judge_good         (judge_good),
    .judge_restart      (judge_restart),
    .write_verdict      (write_verdict),
    .verdict_entry      (verdict_entry),
    .late_valid         (late_valid),
    .late_word          (late_word),
    .late_taken         (late_taken),
    .resend_request     (resend_request),
    .discard_direct     (discard_direct),
    .discard_late       (discard_late),
    .link_valid         (link_event),
    .link_intact        (link_intact),
    .link_accepted      (link_accepted),
    .link_nak_cause     (link_nak_cause),
    .link_dlp           (link_dlp)
  );

  // unit store; the third port carries a verdict or the third resent unit, never both. The last
  // units of a flit that is cut as it closes are not written.
  logic write_c;
  logic [ENTRY_BITS-1:0] entry_c;
  logic store_a;
  logic store_b;

  assign write_c = resend_c || write_verdict;
  assign entry_c = resend_c ? resend_entry : verdict_entry;
  assign store_a = write_a && !discard_direct;
  assign store_b = write_b && !discard_direct;

  pp_rx_unit_store u_store (
    .clk        (pclk),
    .rst_n      (rst_n),
    .write_a    (store_a),
    .entry_a    (entry_a),
    .write_b    (store_b),
    .entry_b    (entry_b),
    .write_c    (write_c),
    .entry_c    (entry_c),
    .discard    (discard_direct || discard_late),
    .late_valid (late_valid),
    .late_word  (late_word),
    .late_taken (late_taken),
    .free_any   (store_free_any),
    .room       (store_room),
    .level      (store_level),
    .fifo_push  (fifo_push),
    .fifo_wdata (fifo_wdata),
    .fifo_full  (fifo_full)
  );

  // link layer
  pp_link_control u_link (
    .clk               (pclk),
    .rst_n             (rst_n),
    .core_clean        (core_clean),
    .flit_valid        (link_event),
    .flit_intact       (link_intact),
    .flit_accepted     (link_accepted),
    .flit_nak_cause    (link_nak_cause),
    .flit_dlp          (link_dlp),
    .link_state        (link_state),
    .dl_reset          (dl_reset),
    .expected_seq      (expected_seq),
    .tx_ack_valid      (tx_ack_valid),
    .tx_ack_seq        (tx_ack_seq),
    .tx_nak            (tx_nak),
    .partner_ack_valid (partner_ack_valid),
    .partner_ack_seq   (partner_ack_seq),
    .partner_nak       (partner_nak),
    .partner_fc_hdr    (partner_fc_hdr),
    .partner_fc_data   (partner_fc_data),
    .partner_fc_valid  (partner_fc_valid),
    .link_up           (link_up),
    .rx_held           (rx_held)
  );

endmodule
