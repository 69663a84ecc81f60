// Queues, scheduler, credits and registers of the top
// Splices from the cell engine are accepted one per egress port per cycle, lowest ingress port
// first, and applied two cycles later by that port's scheduler. Departures return their credits
// to the ingress port's receive credit limits, one per ingress port per cycle. The partition
// configuration and status pass through registers here, and the APB registers cross into
// core_clk by handshake.
module gw_control
  import gw_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  checks_enable,
  input  logic                  apb_rst_n_core,
  input  logic                  apb_clk,
  input  logic                  apb_rst_n,
  input  logic                  core_rst_n_apb,

  // APB3
  input  logic [11:0]           apb_paddr,
  input  logic                  apb_psel,
  input  logic                  apb_pwrite,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // sideband
  output logic                  sb_irq,
  output logic [7:0]            sb_link_up,
  output logic [7:0]            sb_enq_valid,
  output logic [15:0]           sb_enq_class,
  output logic [31:0]           sb_enq_count,

  // partitions
  output logic [7:0][23:0]      cfg_fc_hdr_limit,
  output logic [7:0][35:0]      cfg_fc_data_limit,
  output logic [7:0]            cfg_fc_valid,
  output logic [7:0]            cfg_port_clean,
  input  logic [7:0][23:0]      sts_fc_hdr_limit,
  input  logic [7:0][35:0]      sts_fc_data_limit,
  input  logic [7:0][2:0]       sts_fc_valid,
  input  logic [7:0]            sts_link_up,
  input  logic [7:0]            sts_port_reset,

  // from the cell engine, per ingress port
  input  logic [7:0]            splice_valid,
  input  logic [7:0][4:0]       splice_queue,
  input  logic [7:0][9:0]       splice_head,
  input  logic [7:0][9:0]       splice_tail,
  input  logic [7:0][9:0]       splice_tail_tlp,
  input  logic [7:0][4:0]       splice_count,
  input  logic [7:0][12:0]      splice_credits,
  input  logic [7:0][8:0]       splice_head_credits,
  output logic [7:0]            splice_ready,
  input  logic [7:0]            drop_valid,
  input  logic [7:0][1:0]       drop_class,
  input  logic [7:0][8:0]       drop_credits,
  input  logic [7:0]            drop_event,
  input  logic [7:0]            ur_event,
  input  logic [7:0]            bad_verdict,
  input  logic [7:0]            ingress_clean,
  input  logic                  control_backlog,

  // from the cell engine, per egress port
  input  logic [7:0]            record_valid,
  input  logic [7:0][2:0]       record_ingress,
  input  logic [7:0][1:0]       record_class,
  input  logic [7:0][8:0]       record_credits,
  input  logic [7:0]            depart_valid,
  input  logic [7:0]            next_valid,
  input  logic [7:0][9:0]       next_cell,
  input  logic [7:0][8:0]       next_credits,
  input  logic [7:0][7:0]       next_behind_np,
  input  logic [7:0][7:0]       next_behind_c,

  // to the cell engine
  output logic [7:0]            link_valid,
  output logic [7:0][9:0]       link_cell,
  output logic [7:0][9:0]       link_next,
  output logic [7:0]            count_valid,
  output logic [7:0][9:0]       count_cell,
  output logic [7:0][7:0]       count_np,
  output logic [7:0][7:0]       count_c,
  output logic [7:0]            rd_start,
  output logic [7:0][9:0]       rd_cell,
  output logic [7:0]            rd_discard,
  output logic [7:0]            rd_want_next,
  output logic [2:0]            cfg_upstream,
  output logic [7:0][63:20]     cfg_mem_base,
  output logic [7:0][63:20]     cfg_mem_limit,
  output logic [7:0][7:0]       cfg_bus_sec,
  output logic [7:0][7:0]       cfg_bus_sub,
  output logic [7:0]            link_up,
  output logic [7:0]            port_reset
);

  // reset copies: one for each port's scheduler, credits and status registers, three for each
  // port's registers (address windows, allocations and counters), one for the rest of the
  // block and one for the core end of the register crossing
  logic [7:0] port_rst_n;
  logic [7:0] window_rst_n;
  logic [7:0] alloc_rst_n;
  logic [7:0] counter_rst_n;
  logic       shared_rst_n;
  logic       handshake_core_rst_n;
  logic       handshake_apb_rst_n;

  gw_reset_pipe #(
    .COPIES (34)
  ) u_core_reset_pipe (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out ({counter_rst_n, alloc_rst_n, window_rst_n, handshake_core_rst_n, shared_rst_n, port_rst_n})
  );

  gw_reset_pipe #(
    .COPIES (1)
  ) u_apb_reset_core_pipe (
    .clk       (core_clk),
    .rst_n_in  (apb_rst_n_core),
    .rst_n_out (handshake_apb_rst_n)
  );

  // Partition status input registers. Link state and port reset are taken more than once: for
  // the cell engine, whose routers and engines spread over the die, for this port's credits,
  // sideband and reset handshake, and for its scheduler alone, so no load pulls another's
  // register away.
  logic [7:0][23:0] fc_hdr_limit_q;
  logic [7:0][35:0] fc_data_limit_q;
  logic [7:0][2:0]  fc_valid_q;
  logic [7:0]       port_link_up;
  logic [7:0]       scheduler_link_up;
  logic [7:0]       port_down;

  for (genvar p = 0; p < 8; p++) begin : g_status
    always_ff @(posedge core_clk) begin
      if (!port_rst_n[p]) begin
        fc_valid_q[p] <= '0;
      end else begin
        fc_valid_q[p] <= sts_fc_valid[p];
      end
    end

    // Every copy is kept, or synthesis merges them back into one flop.
    (* keep *) logic engine_link_up_q;
    (* keep *) logic engine_port_reset_q;
    (* keep *) logic link_up_q;
    (* keep *) logic scheduler_link_up_q;
    (* keep *) logic port_reset_q;

    (* keep *) always_ff @(posedge core_clk) begin
      if (!port_rst_n[p]) begin
        engine_link_up_q <= 1'b0;
        engine_port_reset_q <= 1'b0;
        link_up_q <= 1'b0;
        scheduler_link_up_q <= 1'b0;
        port_reset_q <= 1'b0;
      end else begin
        engine_link_up_q <= sts_link_up[p];
        engine_port_reset_q <= sts_port_reset[p];
        link_up_q <= sts_link_up[p];
        scheduler_link_up_q <= sts_link_up[p];
        port_reset_q <= sts_port_reset[p];
      end
    end

    assign link_up[p] = engine_link_up_q;
    assign port_reset[p] = engine_port_reset_q;
    assign port_link_up[p] = link_up_q;
    assign scheduler_link_up[p] = scheduler_link_up_q;
    assign port_down[p] = port_reset_q;
  end

  // the limits only count while their valid bit is set
  always_ff @(posedge core_clk) begin
    fc_hdr_limit_q <= sts_fc_hdr_limit;
    fc_data_limit_q <= sts_fc_data_limit;
  end

  // Drops. The receive credits of each port take the drops from copies of their own, apart
  // from the interrupt status. The counters take their events straight from the engine's
  // event registers, which are loaded with the drop and verdict registers there.
  logic [7:0]      drop_valid_q;
  (* keep *) logic [7:0]      credit_drop_valid_q;
  (* keep *) logic [7:0][1:0] credit_drop_class_q;
  (* keep *) logic [7:0][8:0] credit_drop_credits_q;

  (* keep *) always_ff @(posedge core_clk) begin
    if (!shared_rst_n) begin
      drop_valid_q <= '0;
      credit_drop_valid_q <= '0;
    end else begin
      drop_valid_q <= drop_valid;
      credit_drop_valid_q <= drop_valid;
    end
  end

  (* keep *) always_ff @(posedge core_clk) begin
    credit_drop_class_q <= drop_class;
    credit_drop_credits_q <= drop_credits;
  end

  // splice acceptance
  // Each ingress port hands its splices into a queue of two entries here against a registered
  // ready, so the engine never waits on the decision below. Each egress port takes, in every
  // cycle, the oldest entry of the lowest ingress port that is for it, and registers that
  // entry's fields for its scheduler. A splice handed over in cycle T reaches the scheduler in
  // T + 2, as when the decision was made on the engine's outputs.
  typedef struct packed {
    logic [7:0] port;
    logic [1:0] tlp_class;
    logic [9:0] head;
    logic [9:0] tail;
    logic [9:0] tail_tlp;
    logic [4:0] count;
    logic [8:0] head_credits;
  } splice_entry_t;

  splice_entry_t [7:0]      offer;
  logic [7:0]               offer_taken;
  logic [7:0][1:0]          queued_q;
  splice_entry_t [7:0][1:0] entry_q;
  logic [7:0]               ready_q;
  logic [7:0]               won;
  logic [7:0]               won_q;
  logic [7:0][7:0]          splice_request;
  logic [7:0][7:0]          splice_win;
  logic [7:0]               long_splice_q;
  logic [7:0]               backlog_q;

  for (genvar p = 0; p < 8; p++) begin : g_queue
    logic [1:0] left;
    logic [1:0] queued_next;

    assign offer[p].port = 8'(1) << (splice_queue[p] / 5'd3);
    assign offer[p].tlp_class = 2'(splice_queue[p] % 5'd3);
    assign offer[p].head = splice_head[p];
    assign offer[p].tail = splice_tail[p];
    assign offer[p].tail_tlp = splice_tail_tlp[p];
    assign offer[p].count = splice_count[p];
    assign offer[p].head_credits = splice_head_credits[p];
    assign offer_taken[p] = splice_valid[p] && ready_q[p];

    // Entry 0 is the oldest. A win shifts entry 1 down a cycle later, from a register, so that
    // no queue waits on the decisions of all eight egress ports. The winner is passed over in
    // that cycle. An offer fills the first free entry.
    assign left = won_q[p] ? {1'b0, queued_q[p][1]} : queued_q[p];
    assign queued_next = offer_taken[p] ? {left[0], 1'b1} : left;

    always_ff @(posedge core_clk) begin
      if (!port_rst_n[p]) begin
        queued_q[p] <= '0;
        ready_q[p] <= 1'b0;
        won_q[p] <= 1'b0;
      end else begin
        won_q[p] <= won[p];
        queued_q[p] <= queued_next;
        ready_q[p] <= !queued_next[1];
      end
    end

    always_ff @(posedge core_clk) begin
      if (won_q[p]) begin
        entry_q[p][0] <= entry_q[p][1];
      end
      if (offer_taken[p]) begin
        if (left[0]) begin
          entry_q[p][1] <= offer[p];
        end else begin
          entry_q[p][0] <= offer[p];
        end
      end
    end

    assign splice_ready[p] = ready_q[p];

    always_ff @(posedge core_clk) begin
      if (port_rst_n[p] && checks_enable) begin
        assert (queued_q[p] != 2'b10);
        assert (!(offer_taken[p] && left[1]));
        assert (!(won[p] && won_q[p]));
      end
    end
  end

  // copies of every splice handed over, for the receive credits
  logic [7:0]       taken_q;
  logic [7:0][1:0]  copy_class_q;
  logic [7:0][4:0]  copy_count_q;
  logic [7:0][12:0] copy_credits_q;

  always_ff @(posedge core_clk) begin
    if (!shared_rst_n) begin
      taken_q <= '0;
    end else begin
      taken_q <= offer_taken;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      copy_class_q[p] <= offer[p].tlp_class;
    end
    copy_count_q <= splice_count;
    copy_credits_q <= splice_credits;
  end

  logic [7:0]       accept_valid_q;
  logic [7:0][1:0]  accept_class_q;
  logic [7:0][9:0]  accept_head_q;
  logic [7:0][9:0]  accept_tail_q;
  logic [7:0][9:0]  accept_tail_tlp_q;
  logic [7:0][4:0]  accept_count_q;
  logic [7:0][8:0]  accept_head_credits_q;
  logic [7:0]       splice_pending;

  // Splices wait while any descriptor write of the queue control has to wait, which bounds
  // the store's write queues. A splice of 16 TLPs leaves one more cycle of sideband report, so
  // the port takes no splice in the cycle after it.
  // The store's backlog flag is registered here, one copy per egress port, because it comes
  // from beside the register files. One more cycle of splices then passes after a write first
  // waits, and the store's write queues are sized for it.
  for (genvar e = 0; e < 8; e++) begin : g_accept
    logic [7:0] long_request;
    logic [7:0] queued_here;

    always_ff @(posedge core_clk) begin
      if (!port_rst_n[e]) begin
        backlog_q[e] <= 1'b0;
      end else begin
        backlog_q[e] <= control_backlog;
      end
    end

    for (genvar p = 0; p < 8; p++) begin : g_request
      assign splice_request[e][p] = queued_q[p][0]
                                 && !won_q[p]
                                 && entry_q[p][0].port[e]
                                 && !backlog_q[e]
                                 && !long_splice_q[e];
      assign long_request[p] = splice_win[e][p] && entry_q[p][0].count[4];
      assign queued_here[p] = (queued_q[p][0] && entry_q[p][0].port[e])
                           || (queued_q[p][1] && entry_q[p][1].port[e]);
    end

    assign splice_win[e] = splice_request[e] & ~(splice_request[e] - 8'd1);
    assign splice_pending[e] = |queued_here || accept_valid_q[e];

    always_ff @(posedge core_clk) begin
      if (!port_rst_n[e]) begin
        long_splice_q[e] <= 1'b0;
      end else begin
        long_splice_q[e] <= |long_request;
      end
    end

    // the winner is one-hot, so its fields are taken with an AND-OR
    logic [1:0] class_taken;
    logic [9:0] head_taken;
    logic [9:0] tail_taken;
    logic [9:0] tail_tlp_taken;
    logic [4:0] count_taken;
    logic [8:0] head_credits_taken;

    always_comb begin
      class_taken = '0;
      head_taken = '0;
      tail_taken = '0;
      tail_tlp_taken = '0;
      count_taken = '0;
      head_credits_taken = '0;
      for (int p = 0; p < 8; p++) begin
        class_taken |= entry_q[p][0].tlp_class & {2{splice_win[e][p]}};
        head_taken |= entry_q[p][0].head & {10{splice_win[e][p]}};
        tail_taken |= entry_q[p][0].tail & {10{splice_win[e][p]}};
        tail_tlp_taken |= entry_q[p][0].tail_tlp & {10{splice_win[e][p]}};
        count_taken |= entry_q[p][0].count & {5{splice_win[e][p]}};
        head_credits_taken |= entry_q[p][0].head_credits & {9{splice_win[e][p]}};
      end
    end

    always_ff @(posedge core_clk) begin
      if (!port_rst_n[e]) begin
        accept_valid_q[e] <= 1'b0;
      end else begin
        accept_valid_q[e] <= |splice_win[e];
      end
    end

    always_ff @(posedge core_clk) begin
      accept_class_q[e] <= class_taken;
      accept_head_q[e] <= head_taken;
      accept_tail_q[e] <= tail_taken;
      accept_tail_tlp_q[e] <= tail_tlp_taken;
      accept_count_q[e] <= count_taken;
      accept_head_credits_q[e] <= head_credits_taken;
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_won
    logic [7:0] column;

    for (genvar e = 0; e < 8; e++) begin : g_column
      assign column[e] = splice_win[e][p];
    end

    assign won[p] = |column;
  end

  // egress schedulers
  logic [7:0]      return_valid;
  logic [7:0][2:0] return_ingress;
  logic [7:0][1:0] return_class;
  logic [7:0][8:0] return_credits;
  logic [7:0]      return_taken;
  logic [7:0]      egress_empty;

  for (genvar e = 0; e < 8; e++) begin : g_egress
    gw_egress_scheduler u_scheduler (
      .clk                 (core_clk),
      .rst_n               (port_rst_n[e]),
      .checks_enable       (checks_enable),
      .splice_valid        (accept_valid_q[e]),
      .splice_class        (accept_class_q[e]),
      .splice_head         (accept_head_q[e]),
      .splice_tail         (accept_tail_q[e]),
      .splice_tail_tlp     (accept_tail_tlp_q[e]),
      .splice_count        (accept_count_q[e]),
      .splice_head_credits (accept_head_credits_q[e]),
      .link_up             (scheduler_link_up[e]),
      .fc_valid            (fc_valid_q[e]),
      .fc_hdr_limit        (fc_hdr_limit_q[e]),
      .fc_data_limit       (fc_data_limit_q[e]),
      .rd_start            (rd_start[e]),
      .rd_cell             (rd_cell[e]),
      .rd_discard          (rd_discard[e]),
      .rd_want_next        (rd_want_next[e]),
      .next_valid          (next_valid[e]),
      .next_cell           (next_cell[e]),
      .next_credits        (next_credits[e]),
      .next_behind_np      (next_behind_np[e]),
      .next_behind_c       (next_behind_c[e]),
      .record_valid        (record_valid[e]),
      .record_ingress      (record_ingress[e]),
      .record_class        (record_class[e]),
      .record_credits      (record_credits[e]),
      .depart_valid        (depart_valid[e]),
      .return_valid        (return_valid[e]),
      .return_ingress      (return_ingress[e]),
      .return_class        (return_class[e]),
      .return_credits      (return_credits[e]),
      .return_taken        (return_taken[e]),
      .link_valid          (link_valid[e]),
      .link_cell           (link_cell[e]),
      .link_next           (link_next[e]),
      .count_valid         (count_valid[e]),
      .count_cell          (count_cell[e]),
      .count_np            (count_np[e]),
      .count_c             (count_c[e]),
      .enq_valid           (sb_enq_valid[e]),
      .enq_class           (sb_enq_class[2*e +: 2]),
      .enq_count           (sb_enq_count[4*e +: 4]),
      .empty               (egress_empty[e])
    );
  end

  // Credit returns, one departure per ingress port per cycle, lowest egress port first. The
  // schedulers sit by their ports, so the grant reaches a scheduler's return queue a cycle
  // later, and that scheduler's head is passed over in the cycle it leaves. A port is granted
  // at most one TLP every two cycles, so this costs no rate on average.
  logic [7:0][7:0] return_request;
  logic [7:0][7:0] return_win;
  logic [7:0]      return_won;
  logic [7:0]      departed_valid_q;
  logic [7:0][1:0] departed_class_q;
  logic [7:0][8:0] departed_credits_q;

  for (genvar p = 0; p < 8; p++) begin : g_return
    for (genvar e = 0; e < 8; e++) begin : g_request
      assign return_request[p][e] = return_valid[e] && !return_taken[e] && return_ingress[e] == 3'(p);
    end

    assign return_win[p] = return_request[p] & ~(return_request[p] - 8'd1);

    logic [1:0] class_taken;
    logic [8:0] credits_taken;

    always_comb begin
      class_taken = '0;
      credits_taken = '0;
      for (int e = 0; e < 8; e++) begin
        class_taken |= return_class[e] & {2{return_win[p][e]}};
        credits_taken |= return_credits[e] & {9{return_win[p][e]}};
      end
    end

    always_ff @(posedge core_clk) begin
      if (!port_rst_n[p]) begin
        departed_valid_q[p] <= 1'b0;
      end else begin
        departed_valid_q[p] <= |return_request[p];
      end
    end

    always_ff @(posedge core_clk) begin
      departed_class_q[p] <= class_taken;
      departed_credits_q[p] <= credits_taken;
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_taken
    logic [7:0] won;

    for (genvar p = 0; p < 8; p++) begin : g_row
      assign won[p] = return_win[p][e];
    end

    assign return_won[e] = |won;
  end

  always_ff @(posedge core_clk) begin
    if (!shared_rst_n) begin
      return_taken <= '0;
    end else begin
      return_taken <= return_won;
    end
  end

  // receive credits
  logic [7:0][2:0][7:0]  alloc_hdr;
  logic [7:0][2:0][11:0] alloc_data;

  for (genvar p = 0; p < 8; p++) begin : g_ingress
    gw_receive_credits u_credits (
      .clk            (core_clk),
      .rst_n          (port_rst_n[p]),
      .link_up        (port_link_up[p]),
      .alloc_hdr      (alloc_hdr[p]),
      .alloc_data     (alloc_data[p]),
      .splice_valid   (taken_q[p]),
      .splice_class   (copy_class_q[p]),
      .splice_count   (copy_count_q[p]),
      .splice_credits (copy_credits_q[p]),
      .drop_valid     (credit_drop_valid_q[p]),
      .drop_class     (credit_drop_class_q[p]),
      .drop_credits   (credit_drop_credits_q[p]),
      .depart_valid   (departed_valid_q[p]),
      .depart_class   (departed_class_q[p]),
      .depart_credits (departed_credits_q[p]),
      .hdr_limit      (cfg_fc_hdr_limit[p]),
      .data_limit     (cfg_fc_data_limit[p]),
      .limits_valid   (cfg_fc_valid[p])
    );
  end

  // port reset handshake and sideband link state
  for (genvar p = 0; p < 8; p++) begin : g_clean
    always_ff @(posedge core_clk) begin
      if (!port_rst_n[p]) begin
        cfg_port_clean[p] <= 1'b0;
        sb_link_up[p] <= 1'b0;
      end else begin
        cfg_port_clean[p] <= port_down[p] & ingress_clean[p] & egress_empty[p] & !splice_pending[p];
        sb_link_up[p] <= port_link_up[p];
      end
    end
  end

  // register crossing
  logic        request_valid;
  logic [42:0] request_data;
  logic        request_ready;
  logic        core_request_valid;
  logic [42:0] core_request_data;
  logic        core_response_valid;
  logic [31:0] core_response_data;
  logic        core_response_ready;
  logic        response_valid;
  logic [31:0] response_data;
  logic        core_handshake_rst_n;
  logic        apb_handshake_rst_n;

  assign core_handshake_rst_n = handshake_core_rst_n && handshake_apb_rst_n;
  assign apb_handshake_rst_n = apb_rst_n && core_rst_n_apb;

  gw_apb_registers u_apb_registers (
    .clk            (apb_clk),
    .rst_n          (apb_rst_n),
    .core_up        (core_rst_n_apb),
    .paddr          (apb_paddr),
    .psel           (apb_psel),
    .pwrite         (apb_pwrite),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .request_valid  (request_valid),
    .request_data   (request_data),
    .request_ready  (request_ready),
    .response_valid (response_valid),
    .response_data  (response_data)
  );

  gw_bundle_sync #(.WIDTH(43)) u_request_sync (
    .src_clk   (apb_clk),
    .src_rst_n (apb_handshake_rst_n),
    .src_valid (request_valid),
    .src_data  (request_data),
    .src_ready (request_ready),
    .dst_clk   (core_clk),
    .dst_rst_n (core_handshake_rst_n),
    .dst_valid (core_request_valid),
    .dst_data  (core_request_data)
  );

  gw_bundle_sync #(.WIDTH(32)) u_response_sync (
    .src_clk   (core_clk),
    .src_rst_n (core_handshake_rst_n),
    .src_valid (core_response_valid),
    .src_data  (core_response_data),
    .src_ready (core_response_ready),
    .dst_clk   (apb_clk),
    .dst_rst_n (apb_handshake_rst_n),
    .dst_valid (response_valid),
    .dst_data  (response_data)
  );

  gw_core_registers u_core_registers (
    .clk             (core_clk),
    .rst_n           (shared_rst_n),
    .window_rst_n    (window_rst_n),
    .alloc_rst_n     (alloc_rst_n),
    .counter_rst_n   (counter_rst_n),
    .handshake_rst_n (core_handshake_rst_n),
    .request_valid   (core_request_valid),
    .request_data    (core_request_data),
    .response_valid  (core_response_valid),
    .response_data   (core_response_data),
    .response_ready  (core_response_ready),
    .link_up         (link_up),
    .drop_valid      (drop_valid_q),
    .drop_event      (drop_event),
    .ur_event        (ur_event),
    .bad_event       (bad_verdict),
    .upstream        (cfg_upstream),
    .mem_base        (cfg_mem_base),
    .mem_limit       (cfg_mem_limit),
    .bus_secondary   (cfg_bus_sec),
    .bus_subordinate (cfg_bus_sub),
    .alloc_hdr       (alloc_hdr),
    .alloc_data      (alloc_data),
    .irq             (sb_irq)
  );

endmodule
