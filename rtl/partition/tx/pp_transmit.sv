// Transmit path on pclk. The flit builder makes one beat a cycle, new or replayed, and
// every beat then passes the same CRC and FEC stages. The replay SRAMs hold beats 0 to 15
// of each payload flit with the CRC and FEC bytes still zero. A replayed flit takes its TLP
// bytes, sequence number and payload bit from the SRAM and the rest of its data link payload
// from the builder, so its Ack, Nak and FC fields are current, and both codes are made again.
// The pipeline advances on the registered pipe_tx_ready. The PHY takes a beat at each edge
// with pipe_tx_valid and pipe_tx_ready high, and the outputs hold while ready is low, so
// the output register has a one-beat skid register behind it for the beat that is already
// on its way when ready falls.
module pp_transmit (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   link_state,
  input  logic         dl_reset,
  input  logic         tx_ack_valid,
  input  logic [9:0]   tx_ack_seq,
  input  logic         tx_nak,
  input  logic         partner_ack_valid,
  input  logic [9:0]   partner_ack_seq,
  input  logic         partner_nak,

  input  logic [23:0]  our_fc_hdr,
  input  logic [35:0]  our_fc_data,
  input  logic         our_fc_valid,

  input  logic         fifo_empty,
  input  logic [130:0] fifo_rdata,
  output logic         fifo_pop,
  input  logic [4:0]   fifo_level,

  input  logic         pipe_tx_ready,
  output logic [127:0] pipe_tx_data,
  output logic         pipe_tx_valid,
  output logic         pipe_tx_start
);

  // ready input register
  logic advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= pipe_tx_ready;
    end
  end

  // packer
  logic         packer_request;
  logic         packer_three;
  logic         packer_has_data;
  logic         packer_tlp_open;
  logic         packer_ready;
  logic [127:0] packer_data;

  pp_tx_packer u_packer (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (dl_reset),
    .link_up      (link_state == 2'd3),
    .fifo_empty   (fifo_empty),
    .fifo_rdata   (fifo_rdata),
    .fifo_pop     (fifo_pop),
    .fifo_level   (fifo_level),
    .request      (packer_request),
    .three_dwords (packer_three),
    .has_data     (packer_has_data),
    .tlp_open     (packer_tlp_open),
    .beat_ready   (packer_ready),
    .beat_data    (packer_data)
  );

  // sequence and replay
  logic [9:0] next_seq;
  logic       window_open;
  logic       replay_pending;
  logic [9:0] replay_seq;
  logic       start_payload;
  logic       start_replay;

  pp_tx_replay_control u_replay_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .dl_reset          (dl_reset),
    .partner_ack_valid (partner_ack_valid),
    .partner_ack_seq   (partner_ack_seq),
    .partner_nak       (partner_nak),
    .start_payload     (start_payload),
    .start_replay      (start_replay),
    .next_seq          (next_seq),
    .window_open       (window_open),
    .replay_pending    (replay_pending),
    .replay_seq        (replay_seq)
  );

  // flit builder
  logic         build_valid;
  logic [3:0]   build_index;
  logic [127:0] build_data;
  logic         build_store;
  logic         build_replay;
  logic         build_bank;
  logic [7:0]   build_row;

  pp_tx_flit_builder u_builder (
    .clk             (clk),
    .rst_n           (rst_n),
    .advance         (advance),
    .link_state      (link_state),
    .dl_reset        (dl_reset),
    .tx_ack_valid    (tx_ack_valid),
    .tx_ack_seq      (tx_ack_seq),
    .tx_nak          (tx_nak),
    .our_fc_hdr      (our_fc_hdr),
    .our_fc_data     (our_fc_data),
    .our_fc_valid    (our_fc_valid),
    .packer_has_data (packer_has_data),
    .packer_tlp_open (packer_tlp_open),
    .packer_ready    (packer_ready),
    .packer_data     (packer_data),
    .packer_request  (packer_request),
    .packer_three    (packer_three),
    .next_seq        (next_seq),
    .window_open     (window_open),
    .replay_pending  (replay_pending),
    .replay_seq      (replay_seq),
    .start_payload   (start_payload),
    .start_replay    (start_replay),
    .beat_valid      (build_valid),
    .beat_index      (build_index),
    .beat_data       (build_data),
    .beat_store      (build_store),
    .beat_replay     (build_replay),
    .beat_bank       (build_bank),
    .beat_row        (build_row)
  );

  // Replay SRAMs. Bank 0 holds slots 0 to 15 and bank 1 slots 16 to 31. Each access is
  // issued only in an advancing cycle, so read data stays put while the pipeline waits.
  logic         sram_access;
  logic [127:0] replay_rdata0;
  logic [127:0] replay_rdata1;

  assign sram_access = advance && build_valid && (build_store || build_replay);

  gw_sram_256x128 u_replay0 (
    .clk   (clk),
    .ce    (sram_access && !build_bank),
    .we    (build_store),
    .addr  (build_row),
    .wdata (build_data),
    .rdata (replay_rdata0)
  );

  gw_sram_256x128 u_replay1 (
    .clk   (clk),
    .ce    (sram_access && build_bank),
    .we    (build_store),
    .addr  (build_row),
    .wdata (build_data),
    .rdata (replay_rdata1)
  );

  // beat source stage
  logic         source_valid;
  logic [3:0]   source_index;
  logic [127:0] source_data;
  logic         source_stored_low;
  logic         source_stored_high;
  logic         source_bank;
  logic [127:0] stored_data;
  logic [127:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_valid <= 1'b0;
    end else if (advance) begin
      source_valid <= build_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      source_index <= build_index;
      source_data <= build_data;
      source_stored_low <= build_replay && build_index != 4'd15;
      source_stored_high <= build_replay && build_index < 4'd14;
      source_bank <= build_bank;
    end
  end

  // Replayed beat 14 keeps TLP bytes 224 to 235 and payload bits [10:0] (sequence number and
  // payload bit) from the SRAM and takes payload bits [31:11] from the builder. Replayed beat
  // 15 holds only payload bits [47:32] and comes from the builder whole.
  assign stored_data = source_bank ? replay_rdata1 : replay_rdata0;
  assign beat_data[106:0] = source_stored_low ? stored_data[106:0] : source_data[106:0];
  assign beat_data[127:107] = source_stored_high ? stored_data[127:107] : source_data[127:107];

  // CRC and FEC
  logic         crc_valid;
  logic [3:0]   crc_index;
  logic [127:0] crc_data;
  logic         fec_valid;
  logic [3:0]   fec_index;
  logic [127:0] fec_data;

  pp_tx_crc64 u_crc (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (advance),
    .in_valid  (source_valid),
    .in_index  (source_index),
    .in_data   (beat_data),
    .out_valid (crc_valid),
    .out_index (crc_index),
    .out_data  (crc_data)
  );

  pp_tx_fec_encoder u_fec (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (advance),
    .in_valid  (crc_valid),
    .in_index  (crc_index),
    .in_data   (crc_data),
    .out_valid (fec_valid),
    .out_index (fec_index),
    .out_data  (fec_data)
  );

  // PIPE output and skid registers. Only the hold of these registers uses pipe_tx_ready
  // directly, because a beat must stay on the outputs in the cycle after the PHY refuses it.
  // The outputs change only at an edge with pipe_tx_ready high, even while pipe_tx_valid is
  // low. A beat that arrives as ready falls therefore always waits in the skid, and it moves
  // to the outputs at the first edge with ready high, a cycle before the registered ready lets
  // the next beat through. The skid never overflows: a beat arrives while the outputs hold
  // only if ready was high at the edge before, which emptied the skid.
  logic         push;
  logic         out_free;
  logic         skid_valid;
  logic         skid_start;
  logic [127:0] skid_data;

  assign push = advance && fec_valid;
  assign out_free = pipe_tx_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_tx_valid <= 1'b0;
      pipe_tx_start <= 1'b0;
      pipe_tx_data <= '0;
      skid_valid <= 1'b0;
    end else if (out_free && skid_valid) begin
      pipe_tx_valid <= 1'b1;
      pipe_tx_start <= skid_start;
      pipe_tx_data <= skid_data;
      skid_valid <= push;
    end else if (out_free) begin
      pipe_tx_valid <= push;
      pipe_tx_start <= push && fec_index == 4'd0;
      if (push) begin
        pipe_tx_data <= fec_data;
      end
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push && (skid_valid || !out_free)) begin
      skid_start <= fec_index == 4'd0;
      skid_data <= fec_data;
    end
  end

endmodule
