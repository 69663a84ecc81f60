// Link state, receive sequence and the partner's Ack/Nak and credits.
// The link waits in DOWN after reset until the core side reports it clean, then trains
// through INIT1 and INIT2 on init flits. Every judged flit arrives here one cycle after its
// verdict with the fields of its data link payload; only flits that pass FEC and CRC
// change anything.
module pp_link_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_clean,

  input  logic         flit_valid,
  input  logic         flit_intact,
  input  logic         flit_accepted,
  input  logic         flit_nak_cause,
  input  logic [47:11] flit_dlp,

  output logic [1:0]   link_state,
  output logic         dl_reset,
  output logic [9:0]   expected_seq,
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

  localparam logic [1:0] DOWN = 2'd0;
  localparam logic [1:0] INIT1 = 2'd1;
  localparam logic [1:0] INIT2 = 2'd2;
  localparam logic [1:0] UP = 2'd3;

  logic init_flit;
  logic seen;
  logic ack_valid;
  logic ack_nak;
  logic [9:0] ack_seq;
  logic fc_update;
  logic [1:0] fc_class;
  logic [7:0] fc_hdr;
  logic [11:0] fc_data;

  assign init_flit = flit_dlp[11];
  assign seen = flit_dlp[12];
  assign ack_valid = flit_dlp[13];
  assign ack_nak = flit_dlp[14];
  assign ack_seq = flit_dlp[24:15];
  assign fc_update = flit_dlp[25];
  assign fc_class = flit_dlp[27:26];
  assign fc_hdr = flit_dlp[35:28];
  assign fc_data = flit_dlp[47:36];

  logic [1:0] state_q;
  logic [1:0] state_next;
  logic restart;
  logic good_flit;

  assign good_flit = flit_valid && flit_intact;

  always_comb begin
    state_next = state_q;
    restart = 1'b0;
    case (state_q)
      DOWN: begin
        if (core_clean) begin
          state_next = INIT1;
        end
      end
      INIT1: begin
        if (good_flit && init_flit) begin
          state_next = seen ? UP : INIT2;
        end
      end
      INIT2: begin
        if (good_flit && (seen || !init_flit)) begin
          state_next = UP;
        end
      end
      default: begin
        if (good_flit && init_flit && !seen) begin
          state_next = INIT1;
          restart = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= DOWN;
      dl_reset <= 1'b0;
      rx_held <= 1'b1;
    end else begin
      state_q <= state_next;
      dl_reset <= (state_q == DOWN && core_clean) || restart;
      // rx_held is read through a synchroniser on core_clk, so it must come from a flop
      rx_held <= state_next == DOWN;
    end
  end

  assign link_state = state_q;
  assign link_up = state_q == UP;

  // receive sequence and our Ack/Nak
  always_ff @(posedge clk) begin
    if (!rst_n || state_q == DOWN || restart) begin
      expected_seq <= '0;
      tx_ack_valid <= 1'b0;
      tx_nak <= 1'b0;
    end else if (flit_valid) begin
      if (flit_accepted) begin
        expected_seq <= expected_seq + 10'd1;
        tx_ack_valid <= 1'b1;
        tx_nak <= 1'b0;
      end else if (flit_nak_cause && state_next == UP) begin
        tx_nak <= 1'b1;
      end
    end
  end

  assign tx_ack_seq = expected_seq - 10'd1;

  // partner Ack/Nak, only once the link is up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partner_ack_valid <= 1'b0;
      partner_nak <= 1'b0;
    end else begin
      partner_ack_valid <= good_flit && ack_valid && state_next == UP;
      partner_nak <= good_flit && ack_valid && ack_nak && state_next == UP;
    end
  end

  always_ff @(posedge clk) begin
    if (good_flit) begin
      partner_ack_seq <= ack_seq;
    end
  end

  // partner flow-control limits, one class per flit
  // In INIT1 only init flits carry the new link's limits. A partner that has not yet seen our
  // restart still sends idle flits with the old link's limits, which it clears when it restarts.
  logic fc_take;

  assign fc_take = good_flit && fc_update && (state_q != INIT1 || init_flit);

  for (genvar c = 0; c < 3; c++) begin : g_class
    always_ff @(posedge clk) begin
      if (!rst_n || state_q == DOWN || restart) begin
        partner_fc_valid[c] <= 1'b0;
      end else if (fc_take && fc_class == 2'(c)) begin
        partner_fc_valid[c] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (fc_take && fc_class == 2'(c)) begin
        partner_fc_hdr[8*c +: 8] <= fc_hdr;
        partner_fc_data[12*c +: 12] <= fc_data;
      end
    end
  end

endmodule
