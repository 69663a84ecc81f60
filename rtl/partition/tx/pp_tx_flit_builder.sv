// The flit builder chooses the kind of each flit at its first beat and produces one beat a
// cycle while the pipeline advances. A replay flit only names its replay SRAM row here,
// and the data joins one stage later. Payload beats are written to the replay SRAM from the
// output register of this stage. Beat 15 leaves the CRC and FEC bytes zero. The FC update
// class is chosen at beat 13: the first and fifth flit of every nine take the class sent
// longest ago, and the others a class whose header limit has moved since it was last sent.
module pp_tx_flit_builder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,

  input  logic [1:0]   link_state,
  input  logic         dl_reset,
  input  logic         tx_ack_valid,
  input  logic [9:0]   tx_ack_seq,
  input  logic         tx_nak,
  input  logic [23:0]  our_fc_hdr,
  input  logic [35:0]  our_fc_data,
  input  logic         our_fc_valid,

  input  logic         packer_has_data,
  input  logic         packer_tlp_open,
  input  logic         packer_ready,
  input  logic [127:0] packer_data,
  output logic         packer_request,
  output logic         packer_three,

  input  logic [9:0]   next_seq,
  input  logic         window_open,
  input  logic         replay_pending,
  input  logic [9:0]   replay_seq,
  output logic         start_payload,
  output logic         start_replay,

  output logic         beat_valid,
  output logic [3:0]   beat_index,
  output logic [127:0] beat_data,
  output logic         beat_store,
  output logic         beat_replay,
  output logic         beat_bank,
  output logic [7:0]   beat_row
);

  localparam logic [1:0] STATE_DOWN = 2'd0;
  localparam logic [1:0] STATE_INIT1 = 2'd1;
  localparam logic [1:0] STATE_UP = 2'd3;

  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_PAYLOAD = 3'd1;
  localparam logic [2:0] KIND_REPLAY = 3'd2;
  localparam logic [2:0] KIND_IDLE = 3'd3;
  localparam logic [2:0] KIND_INIT = 3'd4;

  logic        in_flit;
  logic        flit_cut;
  logic [3:0]  beat;
  logic [2:0]  flit_kind;
  logic [9:0]  flit_seq;
  logic [1:0]  fc_class;
  logic [3:0]  fc_turn;
  logic [2:0][3:0] fc_age;
  logic [15:0] dlp_high;

  // Kind of a flit that starts now. A payload flit also starts for a TLP that is still
  // open with none of its bytes here yet, and then waits for them, because the receiver
  // discards an idle flit in the middle of a TLP.
  logic [2:0] start_kind;

  // A data link reset between flits starts an init flit at once, since the link leaves UP for
  // INIT1 and a cycle without a beat would break the stream.
  always_comb begin
    if (link_state == STATE_DOWN) begin
      start_kind = KIND_NONE;
    end else if (dl_reset || link_state != STATE_UP) begin
      start_kind = KIND_INIT;
    end else if (replay_pending) begin
      start_kind = KIND_REPLAY;
    end else if (window_open && (packer_has_data || packer_tlp_open)) begin
      start_kind = KIND_PAYLOAD;
    end else begin
      start_kind = KIND_IDLE;
    end
  end

  logic [2:0] kind;
  logic [3:0] index;
  logic [9:0] seq;
  logic       tlp_beat;
  logic       produce;

  assign kind = in_flit ? flit_kind : start_kind;
  assign index = in_flit ? beat : 4'd0;
  assign seq = in_flit ? flit_seq : (start_kind == KIND_REPLAY) ? replay_seq : next_seq;

  // A data link reset inside a payload flit ends its TLP bytes there. The packer drops the rest
  // of its open TLP at the same reset, so the remaining beats are NOPs and take no units, or the
  // flit would start the next TLP and leave its tail as the first bytes after the restart.
  assign tlp_beat = kind == KIND_PAYLOAD && index != 4'd15 && !dl_reset && !flit_cut;

  assign packer_request = advance && tlp_beat;
  assign packer_three = index == 4'd14;
  assign produce = advance && kind != KIND_NONE && (!tlp_beat || packer_ready);

  assign start_payload = produce && !in_flit && kind == KIND_PAYLOAD;
  assign start_replay = produce && !in_flit && kind == KIND_REPLAY;

  // The bundle still holds the old link's limits for a while after a data link reset, so FC
  // valid stays 0 from the reset until the top has withdrawn them with cfg_fc_valid low.
  logic fc_stale;

  always_ff @(posedge clk) begin
    if (!rst_n || dl_reset) begin
      fc_stale <= 1'b1;
    end else if (!our_fc_valid) begin
      fc_stale <= 1'b0;
    end
  end

  // data link payload, built at beat 14
  logic [47:0] dlp;
  logic [7:0]  fc_hdr;
  logic [11:0] fc_data;

  always_comb begin
    case (fc_class)
      2'd1: begin
        fc_hdr = our_fc_hdr[15:8];
        fc_data = our_fc_data[23:12];
      end
      2'd2: begin
        fc_hdr = our_fc_hdr[23:16];
        fc_data = our_fc_data[35:24];
      end
      default: begin
        fc_hdr = our_fc_hdr[7:0];
        fc_data = our_fc_data[11:0];
      end
    endcase
  end

  assign dlp[9:0] = (kind == KIND_PAYLOAD) ? seq : 10'd0;
  assign dlp[10] = kind == KIND_PAYLOAD;
  assign dlp[11] = kind == KIND_INIT;
  assign dlp[12] = kind == KIND_INIT && link_state != STATE_INIT1;
  assign dlp[13] = tx_ack_valid;
  assign dlp[14] = tx_ack_valid && tx_nak;
  assign dlp[24:15] = tx_ack_seq;
  assign dlp[25] = our_fc_valid && !fc_stale && !dl_reset;
  assign dlp[27:26] = fc_class;
  assign dlp[35:28] = fc_hdr;
  assign dlp[47:36] = fc_data;

  // FC update class of the next flit
  logic [2:0][7:0] fc_sent;
  logic [2:0]      fc_moved;
  logic [1:0]      fc_oldest;
  logic            fc_refresh;
  logic [1:0]      fc_first;
  logic [1:0]      fc_second;
  logic [1:0]      fc_pick;

  for (genvar c = 0; c < 3; c++) begin : g_moved
    assign fc_moved[c] = our_fc_hdr[8*c +: 8] != fc_sent[c];
  end

  // A class that has waited eight flits goes next. The two fixed turns alone can leave a class
  // out for nine flits when two classes tie as oldest at a fixed turn.
  assign fc_refresh = fc_turn == 4'd0 || fc_turn == 4'd4 || fc_age[fc_oldest] >= 4'd8;

  // class sent longest ago, Posted first on a tie
  always_comb begin
    if (fc_age[0] >= fc_age[1] && fc_age[0] >= fc_age[2]) begin
      fc_oldest = 2'd0;
    end else if (fc_age[1] >= fc_age[2]) begin
      fc_oldest = 2'd1;
    end else begin
      fc_oldest = 2'd2;
    end
  end
  assign fc_first = (fc_class == 2'd2) ? 2'd0 : fc_class + 2'd1;
  assign fc_second = (fc_first == 2'd2) ? 2'd0 : fc_first + 2'd1;

  // moved classes in round robin from the one sent last
  always_comb begin
    if (fc_refresh) begin
      fc_pick = fc_oldest;
    end else if (fc_moved[fc_first]) begin
      fc_pick = fc_first;
    end else if (fc_moved[fc_second]) begin
      fc_pick = fc_second;
    end else if (fc_moved[fc_class]) begin
      fc_pick = fc_class;
    end else begin
      fc_pick = fc_oldest;
    end
  end

  // beat contents
  logic [127:0] data;

  always_comb begin
    if (index == 4'd15) begin
      data = {112'd0, dlp_high};
    end else if (index == 4'd14) begin
      data = {dlp[31:0], tlp_beat ? packer_data[95:0] : 96'd0};
    end else if (tlp_beat) begin
      data = packer_data;
    end else begin
      data = '0;
    end
  end

  // flit state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flit <= 1'b0;
      beat <= '0;
      flit_kind <= KIND_NONE;
      flit_seq <= '0;
      fc_class <= '0;
      fc_turn <= '0;
      fc_age <= '0;
      fc_sent <= '0;
      dlp_high <= '0;
    end else if (produce) begin
      in_flit <= index != 4'd15;
      beat <= index + 4'd1;
      flit_kind <= kind;
      flit_seq <= seq;
      if (index == 4'd14) begin
        dlp_high <= dlp[47:32];
      end
      if (index == 4'd13) begin
        fc_class <= fc_pick;
        fc_turn <= (fc_turn == 4'd8) ? 4'd0 : fc_turn + 4'd1;
      end
      if (index == 4'd14) begin
        fc_sent[fc_class] <= fc_hdr;
        for (int c = 0; c < 3; c++) begin
          if (fc_class == 2'(c)) begin
            fc_age[c] <= '0;
          end else if (fc_age[c] != 4'd15) begin
            fc_age[c] <= fc_age[c] + 4'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_cut <= 1'b0;
    end else if (produce && index == 4'd15) begin
      flit_cut <= 1'b0;
    end else if (dl_reset && in_flit) begin
      flit_cut <= 1'b1;
    end
  end

  // beat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_store <= 1'b0;
      beat_replay <= 1'b0;
    end else if (advance) begin
      beat_valid <= produce;
      beat_store <= produce && kind == KIND_PAYLOAD;
      beat_replay <= produce && kind == KIND_REPLAY;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      beat_index <= index;
      beat_data <= data;
      beat_bank <= seq[4];
      beat_row <= {seq[3:0], index};
    end
  end

endmodule
