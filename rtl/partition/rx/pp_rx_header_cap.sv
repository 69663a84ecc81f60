// Receive header cap. For each class we advertise no header limit more than HEADER_CAP, less the
// entries now in the unit store, ahead of the TLPs that have left the store, so a partner that
// spends its credits at the line rate cannot overfill it. A TLP has left once its header unit and
// the good verdict of its flit have entered the ingress FIFO, so a rewound flit counts only at its
// replay, and every count starts again at a data link reset, as the partner's does.
module pp_rx_header_cap #(
  parameter int HEADER_CAP = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dl_reset,
  input  logic         link_up,

  input  logic         fifo_push,
  input  logic [140:0] fifo_wdata,
  input  logic [4:0]   store_level,

  input  logic [23:0]  limit_hdr,
  output logic [23:0]  advertised_hdr
);

  // entry fields
  logic       verdict;
  logic       header;
  logic       unit_tag;
  logic [7:0] header_type;
  logic [1:0] header_class;
  logic       verdict_good;
  logic       verdict_tag;

  assign verdict = fifo_push && fifo_wdata[140];
  assign header = fifo_push && !fifo_wdata[140] && fifo_wdata[11] && !fifo_wdata[0];
  assign unit_tag = fifo_wdata[1];
  assign header_type = fifo_wdata[19:12];
  assign verdict_good = fifo_wdata[12];
  assign verdict_tag = fifo_wdata[13];

  // class from the type byte
  always_comb begin
    if (header_type == gw_pkg::TYPE_MWR || header_type == gw_pkg::TYPE_MSG) begin
      header_class = gw_pkg::CLASS_P;
    end else if (header_type == gw_pkg::TYPE_CPL || header_type == gw_pkg::TYPE_CPLD) begin
      header_class = gw_pkg::CLASS_C;
    end else begin
      header_class = gw_pkg::CLASS_NP;
    end
  end

  // headers gone, per flit tag until its verdict and then per class
  logic [29:0]          pending_q;
  logic [2:0][7:0]      gone_q;

  // Verdicts of the old link can still leave the store after a reset. Those that leave before
  // the link is up again are not counted. The counts of a tag sit at 15 * tag, one class every 5
  // bits, in one flat vector, since Icarus takes no variable index into a packed array of arrays.
  always_ff @(posedge clk) begin
    if (!rst_n || dl_reset) begin
      pending_q <= '0;
      gone_q <= '0;
    end else if (verdict) begin
      for (int c = 0; c < 3; c++) begin
        if (verdict_good && link_up) begin
          gone_q[c] <= gone_q[c] + 8'(pending_q[5 * (3 * verdict_tag + c) +: 5]);
        end
      end
      pending_q[15 * verdict_tag +: 15] <= '0;
    end else if (header) begin
      pending_q[5 * (3 * unit_tag + header_class) +: 5] <= pending_q[5 * (3 * unit_tag + header_class) +: 5] + 5'd1;
    end
  end

  // headers allowed ahead of the gone count
  logic [7:0] allowed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allowed_q <= '0;
    end else if (5'(HEADER_CAP) > store_level) begin
      allowed_q <= 8'(HEADER_CAP) - 8'(store_level);
    end else begin
      allowed_q <= '0;
    end
  end

  // The cap limit only moves forward, since a limit once sent cannot be taken back, and starts
  // again from zero with the link.
  for (genvar c = 0; c < 3; c++) begin : g_class
    logic [7:0] cap_limit_q;
    logic [7:0] cap_next;
    logic [7:0] cap_gain;
    logic [7:0] limit_ahead;

    assign cap_next = gone_q[c] + allowed_q;
    assign cap_gain = cap_next - cap_limit_q;
    assign limit_ahead = limit_hdr[8*c +: 8] - cap_limit_q;

    always_ff @(posedge clk) begin
      if (!rst_n || dl_reset) begin
        cap_limit_q <= '0;
      end else if (!cap_gain[7]) begin
        cap_limit_q <= cap_next;
      end
    end

    // Left unregistered, so that a limit raised by the top reaches the flit builder in the
    // same cycle as before.
    assign advertised_hdr[8*c +: 8] = (limit_ahead != 8'd0 && !limit_ahead[7]) ? cap_limit_q : limit_hdr[8*c +: 8];
  end

endmodule
