// Port partition with the link layer on pclk, the cell streams on core_clk and the
// crossings between them. Every port is registered inside the unit that serves it.
module port_partition #(
  parameter int FIFO_DEPTH = 8
) (
  input  logic         pclk,
  input  logic         pclk_rst_n,
  input  logic [127:0] pipe_rx_data,
  input  logic         pipe_rx_valid,
  input  logic         pipe_rx_start,
  output logic [127:0] pipe_tx_data,
  output logic         pipe_tx_valid,
  output logic         pipe_tx_start,
  input  logic         pipe_tx_ready,

  input  logic         core_clk,
  input  logic         core_rst_n,

  output logic         ing_cell_valid,
  output logic [1:0]   ing_cell_units,
  output logic         ing_cell_first,
  output logic         ing_cell_last,
  output logic [4:0]   ing_cell_seq,
  output logic         ing_cell_ckpt,
  output logic         ing_cell_flit,
  output logic         ing_cell_resent,
  input  logic         ing_grant,
  output logic         ing_valid,
  output logic [127:0] ing_data,
  output logic         ing_verdict_valid,
  output logic [105:0] ing_verdict_word,

  input  logic         egr_valid,
  input  logic [127:0] egr_data,
  input  logic         egr_last,
  input  logic [1:0]   egr_dwords,
  input  logic         egr_cell_start,
  input  logic [2:0]   egr_fix_valid,
  input  logic [17:0]  egr_fix_offset,
  input  logic [23:0]  egr_fix_value,
  output logic         egr_unit_done,
  input  logic         egr_ur_valid,
  input  logic [15:0]  egr_ur_requester,
  input  logic [7:0]   egr_ur_tag,
  output logic         egr_ur_done,

  input  logic [23:0]  cfg_fc_hdr_limit,
  input  logic [35:0]  cfg_fc_data_limit,
  input  logic         cfg_fc_valid,
  input  logic [1:0]   cfg_fix_release,
  input  logic         cfg_port_clean,
  output logic [23:0]  sts_fc_hdr_limit,
  output logic [35:0]  sts_fc_data_limit,
  output logic [2:0]   sts_fc_valid,
  output logic         sts_link_up,
  output logic         sts_port_reset,

  input  logic [2:0]   port_id,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // Scan chains are stitched after synthesis.
  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out = '0;

  // resets
  logic pclk_rst_n_sync;
  logic core_rst_n_sync;
  logic port_rst_n_sync;
  logic rx_held;
  logic core_clean;
  logic port_held_next;

  pp_reset_control u_reset_control (
    .pclk            (pclk),
    .core_clk        (core_clk),
    .pclk_rst_n      (pclk_rst_n),
    .core_rst_n      (core_rst_n),
    .scan_mode       (scan_mode),
    .pclk_rst_n_sync (pclk_rst_n_sync),
    .core_rst_n_sync (core_rst_n_sync),
    .port_rst_n_sync (port_rst_n_sync),
    .rx_held         (rx_held),
    .cfg_port_clean  (cfg_port_clean),
    .core_clean      (core_clean),
    .port_held_next  (port_held_next),
    .sts_port_reset  (sts_port_reset)
  );

  // configuration and status on core_clk
  logic [60:0] fc_bundle;
  logic [60:0] our_fc_bundle;
  logic [1:0]  fix_release_core;
  logic [1:0]  fix_release;
  logic [63:0] status_bundle;
  logic        link_up;

  pp_core_status u_status (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .cfg_fc_hdr_limit  (cfg_fc_hdr_limit),
    .cfg_fc_data_limit (cfg_fc_data_limit),
    .cfg_fc_valid      (cfg_fc_valid),
    .cfg_fix_release   (cfg_fix_release),
    .fc_bundle         (fc_bundle),
    .fix_release       (fix_release_core),
    .status_bundle     (status_bundle),
    .sts_fc_hdr_limit  (sts_fc_hdr_limit),
    .sts_fc_data_limit (sts_fc_data_limit),
    .sts_fc_valid      (sts_fc_valid),
    .sts_link_up       (sts_link_up)
  );

  // crossings of the configuration and status
  logic unused_bundle_flags;
  logic our_fc_ready;
  logic our_fc_update;
  logic status_ready;
  logic status_update;
  logic [23:0] partner_fc_hdr;
  logic [35:0] partner_fc_data;
  logic [2:0]  partner_fc_valid;

  // Both bundles carry levels, so the handshake flags are not needed.
  assign unused_bundle_flags = ^{our_fc_ready, our_fc_update, status_ready, status_update};

  gw_bundle_sync #(.WIDTH(61)) u_our_fc_sync (
    .src_clk   (core_clk),
    .src_rst_n (port_rst_n_sync),
    .src_valid (1'b1),
    .src_data  (fc_bundle),
    .src_ready (our_fc_ready),
    .dst_clk   (pclk),
    .dst_rst_n (pclk_rst_n_sync),
    .dst_valid (our_fc_update),
    .dst_data  (our_fc_bundle)
  );

  gw_bundle_sync #(.WIDTH(64)) u_status_sync (
    .src_clk   (pclk),
    .src_rst_n (pclk_rst_n_sync),
    .src_valid (1'b1),
    .src_data  ({link_up, partner_fc_valid, partner_fc_data, partner_fc_hdr}),
    .src_ready (status_ready),
    .dst_clk   (core_clk),
    .dst_rst_n (port_rst_n_sync),
    .dst_valid (status_update),
    .dst_data  (status_bundle)
  );

  for (genvar entry = 0; entry < 2; entry++) begin : g_fix_release
    pp_toggle_sync u_fix_release_sync (
      .src_clk   (core_clk),
      .src_rst_n (port_rst_n_sync),
      .src_pulse (fix_release_core[entry]),
      .dst_clk   (pclk),
      .dst_rst_n (pclk_rst_n_sync),
      .dst_pulse (fix_release[entry])
    );
  end

  // receive path
  logic         ingress_push;
  logic [140:0] ingress_wdata;
  logic         ingress_full;
  logic [4:0]   store_level;
  logic [1:0]   link_state;
  logic         dl_reset;
  logic         tx_ack_valid;
  logic [9:0]   tx_ack_seq;
  logic         tx_nak;
  logic         partner_ack_valid;
  logic [9:0]   partner_ack_seq;
  logic         partner_nak;

  pp_receive u_receive (
    .pclk              (pclk),
    .rst_n             (pclk_rst_n_sync),
    .pipe_rx_data      (pipe_rx_data),
    .pipe_rx_valid     (pipe_rx_valid),
    .pipe_rx_start     (pipe_rx_start),
    .core_clean        (core_clean),
    .fix_release       (fix_release),
    .fifo_push         (ingress_push),
    .fifo_wdata        (ingress_wdata),
    .fifo_full         (ingress_full),
    .store_level       (store_level),
    .link_state        (link_state),
    .dl_reset          (dl_reset),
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

  // ingress crossing
  logic         ingress_pop;
  logic [140:0] ingress_rdata;
  logic         ingress_empty;

  gw_async_fifo #(
    .WIDTH (gw_pkg::INGRESS_ENTRY_BITS),
    .DEPTH (FIFO_DEPTH)
  ) u_ingress_fifo (
    .wclk   (pclk),
    .wrst_n (pclk_rst_n_sync),
    .push   (ingress_push),
    .wdata  (ingress_wdata),
    .full   (ingress_full),
    .rclk   (core_clk),
    .rrst_n (port_rst_n_sync),
    .pop    (ingress_pop),
    .rdata  (ingress_rdata),
    .empty  (ingress_empty),
    .level  ()
  );

  pp_core_ingress u_core_ingress (
    .clk               (core_clk),
    .rst_n             (port_rst_n_sync),
    .port_held         (sts_port_reset),
    .fifo_empty        (ingress_empty),
    .fifo_rdata        (ingress_rdata),
    .fifo_pop          (ingress_pop),
    .ing_cell_valid    (ing_cell_valid),
    .ing_cell_units    (ing_cell_units),
    .ing_cell_first    (ing_cell_first),
    .ing_cell_last     (ing_cell_last),
    .ing_cell_seq      (ing_cell_seq),
    .ing_cell_ckpt     (ing_cell_ckpt),
    .ing_cell_flit     (ing_cell_flit),
    .ing_cell_resent   (ing_cell_resent),
    .ing_grant         (ing_grant),
    .ing_valid         (ing_valid),
    .ing_data          (ing_data),
    .ing_verdict_valid (ing_verdict_valid),
    .ing_verdict_word  (ing_verdict_word)
  );

  // egress crossing
  logic         egress_push;
  logic [130:0] egress_wdata;
  logic         egress_full;
  logic         egress_pop;
  logic [130:0] egress_rdata;
  logic         egress_empty;
  logic [$clog2(2*FIFO_DEPTH)-1:0] egress_level;
  logic [4:0]   landing_gray;

  pp_core_egress u_core_egress (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .port_held        (sts_port_reset),
    .port_held_next   (port_held_next),
    .egr_valid        (egr_valid),
    .egr_data         (egr_data),
    .egr_last         (egr_last),
    .egr_dwords       (egr_dwords),
    .egr_cell_start   (egr_cell_start),
    .egr_fix_valid    (egr_fix_valid),
    .egr_fix_offset   (egr_fix_offset),
    .egr_fix_value    (egr_fix_value),
    .egr_unit_done    (egr_unit_done),
    .egr_ur_valid     (egr_ur_valid),
    .egr_ur_requester (egr_ur_requester),
    .egr_ur_tag       (egr_ur_tag),
    .egr_ur_done      (egr_ur_done),
    .port_id          (port_id),
    .fifo_full        (egress_full),
    .fifo_push        (egress_push),
    .fifo_wdata       (egress_wdata),
    .landing_gray     (landing_gray)
  );

  gw_async_fifo #(
    .WIDTH (gw_pkg::EGRESS_ENTRY_BITS),
    .DEPTH (FIFO_DEPTH)
  ) u_egress_fifo (
    .wclk   (core_clk),
    .wrst_n (port_rst_n_sync),
    .push   (egress_push),
    .wdata  (egress_wdata),
    .full   (egress_full),
    .rclk   (pclk),
    .rrst_n (pclk_rst_n_sync),
    .pop    (egress_pop),
    .rdata  (egress_rdata),
    .empty  (egress_empty),
    .level  (egress_level)
  );

  // receive header cap
  logic [23:0] advertised_hdr;

  pp_rx_header_cap u_header_cap (
    .clk            (pclk),
    .rst_n          (pclk_rst_n_sync),
    .dl_reset       (dl_reset),
    .link_up        (link_up),
    .fifo_push      (ingress_push),
    .fifo_wdata     (ingress_wdata),
    .store_level    (store_level),
    .limit_hdr      (our_fc_bundle[23:0]),
    .advertised_hdr (advertised_hdr)
  );

  // Units in hand for the packer's start gate: those in the egress FIFO and those in the
  // landing buffer, as pclk sees them. The landing count is a Gray code that moves by one, so
  // it crosses like a FIFO pointer. A unit in the landing buffer reaches the packer about three
  // cycles after one in the FIFO (its move, then the pointer synchronisers), so the first three
  // are not counted. The count is registered to keep it off the packer's level path.
  localparam logic [4:0] LANDING_UNCOUNTED = 5'd3;

  logic [4:0] landing_gray_synced;
  logic [4:0] landing_seen;
  logic [4:0] landing_counted_q;
  logic [4:0] units_in_hand;

  gw_sync #(.WIDTH(5)) u_landing_sync (
    .clk (pclk),
    .d   (landing_gray),
    .q   (landing_gray_synced)
  );

  always_comb begin
    landing_seen[4] = landing_gray_synced[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      landing_seen[bit_index] = landing_seen[bit_index+1] ^ landing_gray_synced[bit_index];
    end
  end

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n_sync) begin
      landing_counted_q <= '0;
    end else begin
      landing_counted_q <= (landing_seen > LANDING_UNCOUNTED) ? landing_seen - LANDING_UNCOUNTED : 5'd0;
    end
  end

  assign units_in_hand = 5'(egress_level) + landing_counted_q;

  // transmit path
  pp_transmit u_transmit (
    .clk               (pclk),
    .rst_n             (pclk_rst_n_sync),
    .link_state        (link_state),
    .dl_reset          (dl_reset),
    .tx_ack_valid      (tx_ack_valid),
    .tx_ack_seq        (tx_ack_seq),
    .tx_nak            (tx_nak),
    .partner_ack_valid (partner_ack_valid),
    .partner_ack_seq   (partner_ack_seq),
    .partner_nak       (partner_nak),
    .our_fc_hdr        (advertised_hdr),
    .our_fc_data       (our_fc_bundle[59:24]),
    .our_fc_valid      (our_fc_bundle[60]),
    .fifo_empty        (egress_empty),
    .fifo_rdata        (egress_rdata),
    .fifo_pop          (egress_pop),
    .fifo_level        (units_in_hand),
    .pipe_tx_ready     (pipe_tx_ready),
    .pipe_tx_data      (pipe_tx_data),
    .pipe_tx_valid     (pipe_tx_valid),
    .pipe_tx_start     (pipe_tx_start)
  );

endmodule
