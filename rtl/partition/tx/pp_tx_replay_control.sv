// Sequence numbers, acknowledge window and replay requests of the transmitter.
// A partner Ack names the last flit it took in order, and the flits up to it leave the window.
// Every Nak that names outstanding flits starts the replay again from the oldest of them. The
// partner repeats its Nak until our replay reaches it, so a replayed flit that is lost again is
// sent once more at the next Nak. A lost Nak is left to the replay timer.
module pp_tx_replay_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       dl_reset,

  input  logic       partner_ack_valid,
  input  logic [9:0] partner_ack_seq,
  input  logic       partner_nak,

  input  logic       start_payload,
  input  logic       start_replay,

  output logic [9:0] next_seq,
  output logic       window_open,
  output logic       replay_pending,
  output logic [9:0] replay_seq
);

  localparam int WINDOW = 32;
  localparam logic [11:0] TIMER_LAST = 12'd4095;

  logic [9:0]  ack_next;
  logic [5:0]  outstanding;
  logic        replay_active;
  logic [11:0] timer;

  // input registers
  logic       ack_valid_q;
  logic [9:0] ack_seq_q;
  logic       nak_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid_q <= 1'b0;
      ack_seq_q <= '0;
      nak_q <= 1'b0;
    end else begin
      ack_valid_q <= partner_ack_valid && !dl_reset;
      ack_seq_q <= partner_ack_seq;
      nak_q <= partner_nak;
    end
  end

  // Window check. The Ack is applied one cycle later. The partner sends at most one Ack
  // per flit, so ack_next cannot change in between.
  logic [9:0] ack_distance;
  logic       ack_in_window;

  assign ack_distance = ack_seq_q + 10'd1 - ack_next;
  assign ack_in_window = ack_distance <= {4'd0, outstanding};

  logic       apply_valid;
  logic [5:0] apply_distance;
  logic [9:0] apply_next;
  logic       apply_nak;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_valid <= 1'b0;
      apply_distance <= '0;
      apply_next <= '0;
      apply_nak <= 1'b0;
    end else begin
      apply_valid <= ack_valid_q && ack_in_window && !dl_reset;
      apply_distance <= ack_distance[5:0];
      apply_next <= ack_seq_q + 10'd1;
      apply_nak <= nak_q;
    end
  end

  // acknowledge
  logic       advanced;
  logic [5:0] remaining;
  logic       nak_replay;
  logic       timer_replay;

  assign advanced = apply_valid && apply_distance != 6'd0;
  assign remaining = outstanding - (advanced ? apply_distance : 6'd0);
  assign nak_replay = apply_valid && apply_nak && remaining != 6'd0;
  assign timer_replay = timer == TIMER_LAST && outstanding != 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_seq <= '0;
      ack_next <= '0;
      outstanding <= '0;
    end else if (dl_reset) begin
      next_seq <= '0;
      ack_next <= '0;
      outstanding <= '0;
    end else begin
      if (start_payload) begin
        next_seq <= next_seq + 10'd1;
      end
      if (advanced) begin
        ack_next <= apply_next;
      end
      outstanding <= remaining + {5'd0, start_payload};
    end
  end

  // replay request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_active <= 1'b0;
      replay_seq <= '0;
    end else if (dl_reset) begin
      replay_active <= 1'b0;
      replay_seq <= '0;
    end else if (nak_replay) begin
      replay_active <= 1'b1;
      replay_seq <= apply_next;
    end else if (timer_replay) begin
      replay_active <= 1'b1;
      replay_seq <= advanced ? apply_next : ack_next;
    end else begin
      if (start_replay) begin
        replay_seq <= replay_seq + 10'd1;
      end
      if (replay_active && replay_seq == next_seq) begin
        replay_active <= 1'b0;
      end
    end
  end

  // replay timer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (dl_reset || advanced || nak_replay || timer_replay || outstanding == 6'd0) begin
      timer <= '0;
    end else begin
      timer <= timer + 12'd1;
    end
  end

  assign window_open = outstanding < 6'(WINDOW);
  assign replay_pending = replay_active && replay_seq != next_seq;

endmodule
