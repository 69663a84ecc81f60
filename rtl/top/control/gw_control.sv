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
  input  logic [7:0]            list_append_valid,
  input  logic [7:0]            list_append_tag,
  input  logic [7:0][4:0]       list_append_target,
  input  logic [7:0][9:0]       list_append_head,
  input  logic [7:0][9:0]       list_append_tail,
  input  logic [7:0][8:0]       list_append_credits,
  input  logic [7:0][1:0]       list_clear,
  input  logic [7:0]            list_commit,
  input  logic [7:0]            list_commit_tag,
  output logic [7:0]            list_pending,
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
  input  logic [7:0][1:0]       next_class,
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
  output logic [7:0][1:0]       rd_class,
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

  // Per-flit lists
  // Each ingress port keeps one list per egress queue for each of its two flit tags. The lists
  // are held here, beside the egress port they go to, and each TLP is added as the ingress port
  // appends it. A good verdict raises list_commit for its tag, and every egress port then splices
  // the lists of that tag that are for it, one a cycle, so the lists of one verdict for
  // different egress ports are spliced in the same cycle. Within one egress port the Posted list
  // goes first, so a Non-Posted or Completion TLP of the flit is counted behind every Posted TLP
  // of the flit. Among ingress ports the lowest is served first.
  logic [7:0]               long_splice_q;
  logic [7:0]               backlog_q;
  logic [7:0][7:0]          pending_q;

  logic [7:0]               accept_valid_q;
  logic [7:0][1:0]          accept_class_q;
  logic [7:0][9:0]          accept_head_q;
  logic [7:0][9:0]          accept_tail_q;
  logic [7:0][9:0]          accept_tail_tlp_q;
  logic [7:0][4:0]          accept_count_q;
  logic [7:0][8:0]          accept_head_credits_q;
  logic [7:0]               splice_pending;

  // Splices wait while any descriptor write of the queue control has to wait, which bounds
  // the store's write queues. A splice of more than 15 TLPs leaves one more cycle of sideband
  // report, so the port takes no splice in the cycle after it.
  // The store's backlog flag is registered here, one copy per egress port, because it
  // comes from beside the register files. One more cycle of splices then passes after a write
  // first waits, and the store's write queues are sized for it.
  for (genvar e = 0; e < 8; e++) begin : g_accept
    logic [7:0]      request;
    logic [7:0]      win;
    logic [7:0]      released;
    logic [7:0][1:0] class_of;
    logic [7:0][9:0] head_of;
    logic [7:0][9:0] tail_of;
    logic [7:0][9:0] tail_tlp_of;
    logic [7:0][4:0] count_of;
    logic [7:0][8:0] head_credits_of;
    logic [1:0]      class_taken;
    logic [9:0]      head_taken;
    logic [9:0]      tail_taken;
    logic [9:0]      tail_tlp_taken;
    logic [4:0]      count_taken;
    logic [8:0]      head_credits_taken;

    always_ff @(posedge core_clk) begin
      if (!port_rst_n[e]) begin
        backlog_q[e] <= 1'b0;
      end else begin
        backlog_q[e] <= control_backlog;
      end
    end

    for (genvar p = 0; p < 8; p++) begin : g_ingress
      if (p == e) begin : g_own
        // a TLP is never routed back to its own port
        assign request[p] = 1'b0;
        assign released[p] = 1'b0;
        assign pending_q[e][p] = 1'b0;
        assign class_of[p] = '0;
        assign head_of[p] = '0;
        assign tail_of[p] = '0;
        assign tail_tlp_of[p] = '0;
        assign count_of[p] = '0;
        assign head_credits_of[p] = '0;
      end else begin : g_lists
        logic [1:0][2:0]      valid_q;
        logic [1:0][2:0][9:0] head_q;
        logic [1:0][2:0][9:0] tail_q;
        logic [1:0][9:0]      tail_tlp_q;
        logic [1:0][2:0][4:0] count_q;
        logic [1:0][2:0][8:0] head_credits_q;
        logic                 tag;
        logic [2:0]           ready;
        logic [2:0]           pick;
        logic [2:0]           taken;
        logic                 pending;

        // lists of the released tag, Posted first
        assign tag = list_commit_tag[p];
        assign ready = !list_commit[p] ? 3'b000 : tag ? valid_q[1] : valid_q[0];
        assign pick[CLASS_P] = ready[CLASS_P];
        assign pick[CLASS_NP] = !ready[CLASS_P] && ready[CLASS_NP];
        assign pick[CLASS_C] = !ready[CLASS_P] && !ready[CLASS_NP] && ready[CLASS_C];
        assign request[p] = pick != '0 && !backlog_q[e] && !long_splice_q[e];
        assign released[p] = ready != '0;
        assign taken = win[p] ? pick : 3'b000;

        always_ff @(posedge core_clk) begin
          if (!port_rst_n[e]) begin
            pending <= 1'b0;
          end else begin
            pending <= released[p];
          end
        end

        assign pending_q[e][p] = pending;

        // fields of the list taken, zero unless this port wins
        logic [1:0] class_sel;
        logic [9:0] head_sel;
        logic [9:0] tail_sel;
        logic [4:0] count_sel;
        logic [8:0] head_credits_sel;

        always_comb begin
          class_sel = '0;
          head_sel = '0;
          tail_sel = '0;
          count_sel = '0;
          head_credits_sel = '0;
          for (int c = 0; c < 3; c++) begin
            if (taken[c]) begin
              class_sel = class_sel | 2'(c);
              head_sel = head_sel | (tag ? head_q[1][c] : head_q[0][c]);
              tail_sel = tail_sel | (tag ? tail_q[1][c] : tail_q[0][c]);
              count_sel = count_sel | (tag ? count_q[1][c] : count_q[0][c]);
              head_credits_sel = head_credits_sel | (tag ? head_credits_q[1][c] : head_credits_q[0][c]);
            end
          end
        end

        assign class_of[p] = class_sel;
        assign head_of[p] = head_sel;
        assign tail_of[p] = tail_sel;
        assign count_of[p] = count_sel;
        assign head_credits_of[p] = head_credits_sel;

        assign tail_tlp_of[p] = !win[p] ? 10'd0 : tag ? tail_tlp_q[1] : tail_tlp_q[0];

        for (genvar t = 0; t < 2; t++) begin : g_tag
          logic [2:0] append_here;

          for (genvar c = 0; c < 3; c++) begin : g_class
            assign append_here[c] = list_append_valid[p] && list_append_tag[p] == 1'(t)
                                 && list_append_target[p] == {3'(e), 2'(c)};

            always_ff @(posedge core_clk) begin
              if (!port_rst_n[e]) begin
                valid_q[t][c] <= 1'b0;
              end else if (list_clear[p][t]) begin
                valid_q[t][c] <= 1'b0;
              end else if (append_here[c]) begin
                valid_q[t][c] <= 1'b1;
              end else if (taken[c] && tag == 1'(t)) begin
                valid_q[t][c] <= 1'b0;
              end
            end

            always_ff @(posedge core_clk) begin
              if (append_here[c]) begin
                tail_q[t][c] <= list_append_tail[p];
                if (!valid_q[t][c]) begin
                  head_q[t][c] <= list_append_head[p];
                  head_credits_q[t][c] <= list_append_credits[p];
                  count_q[t][c] <= 5'd1;
                end else begin
                  count_q[t][c] <= count_q[t][c] + 5'd1;
                end
              end
            end

            // a tag's lists grow only while no verdict has released them
            always_ff @(posedge core_clk) begin
              if (port_rst_n[e] && checks_enable) begin
                assert (!(append_here[c] && list_commit[p] && tag == 1'(t)));
              end
            end
          end

          // the first cell of the list's last Posted TLP, which a later Posted splice gives counts
          always_ff @(posedge core_clk) begin
            if (append_here[CLASS_P]) begin
              tail_tlp_q[t] <= list_append_head[p];
            end
          end
        end
      end
    end

    assign win = request & ~(request - 8'd1);
    assign splice_pending[e] = released != '0 || accept_valid_q[e];

    // the winner and its class are one-hot, so their fields are taken with an OR
    assign class_taken = class_of[0] | class_of[1] | class_of[2] | class_of[3]
                       | class_of[4] | class_of[5] | class_of[6] | class_of[7];
    assign head_taken = head_of[0] | head_of[1] | head_of[2] | head_of[3]
                      | head_of[4] | head_of[5] | head_of[6] | head_of[7];
    assign tail_taken = tail_of[0] | tail_of[1] | tail_of[2] | tail_of[3]
                      | tail_of[4] | tail_of[5] | tail_of[6] | tail_of[7];
    assign tail_tlp_taken = tail_tlp_of[0] | tail_tlp_of[1] | tail_tlp_of[2] | tail_tlp_of[3]
                          | tail_tlp_of[4] | tail_tlp_of[5] | tail_tlp_of[6] | tail_tlp_of[7];
    assign count_taken = count_of[0] | count_of[1] | count_of[2] | count_of[3]
                       | count_of[4] | count_of[5] | count_of[6] | count_of[7];
    assign head_credits_taken = head_credits_of[0] | head_credits_of[1] | head_credits_of[2] | head_credits_of[3]
                              | head_credits_of[4] | head_credits_of[5] | head_credits_of[6] | head_credits_of[7];

    always_ff @(posedge core_clk) begin
      if (!port_rst_n[e]) begin
        long_splice_q[e] <= 1'b0;
        accept_valid_q[e] <= 1'b0;
      end else begin
        long_splice_q[e] <= win != '0 && count_taken[4];
        accept_valid_q[e] <= win != '0;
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

  // An ingress port's commit ends once no egress port holds a list of its released tag. The
  // flags lag the lists by a cycle, so the engine reads them from the second cycle of a commit.
  for (genvar p = 0; p < 8; p++) begin : g_pending
    logic [7:0] column;

    for (genvar e = 0; e < 8; e++) begin : g_column
      assign column[e] = pending_q[e][p];
    end

    assign list_pending[p] = |column;
  end

  // Receive credits take the TLPs of a verdict's lists, per class, when the verdict releases
  // them. The sums are kept per ingress port and flit tag as the TLPs are appended.
  logic [7:0][2:0]       taken_q;
  logic [7:0][2:0][4:0]  copy_count_q;
  logic [7:0][2:0][12:0] copy_credits_q;

  for (genvar p = 0; p < 8; p++) begin : g_sums
    logic                  commit_seen_q;
    logic                  commit_rise;
    logic [1:0][2:0][4:0]  sum_count_q;
    logic [1:0][2:0][12:0] sum_credits_q;
    logic [2:0][4:0]       released_count;
    logic [2:0][12:0]      released_credits;

    assign commit_rise = list_commit[p] && !commit_seen_q;
    assign released_count = list_commit_tag[p] ? sum_count_q[1] : sum_count_q[0];
    assign released_credits = list_commit_tag[p] ? sum_credits_q[1] : sum_credits_q[0];

    always_ff @(posedge core_clk) begin
      if (!port_rst_n[p]) begin
        commit_seen_q <= 1'b0;
        taken_q[p] <= '0;
      end else begin
        commit_seen_q <= list_commit[p];
        taken_q[p][0] <= commit_rise && released_count[0] != '0;
        taken_q[p][1] <= commit_rise && released_count[1] != '0;
        taken_q[p][2] <= commit_rise && released_count[2] != '0;
      end
    end

    always_ff @(posedge core_clk) begin
      copy_count_q[p] <= released_count;
      copy_credits_q[p] <= released_credits;
    end

    for (genvar t = 0; t < 2; t++) begin : g_tag
      for (genvar c = 0; c < 3; c++) begin : g_class
        always_ff @(posedge core_clk) begin
          if (!port_rst_n[p] || list_clear[p][t] || (commit_rise && list_commit_tag[p] == 1'(t))) begin
            sum_count_q[t][c] <= '0;
            sum_credits_q[t][c] <= '0;
          end else if (list_append_valid[p] && list_append_tag[p] == 1'(t) && list_append_target[p][1:0] == 2'(c)) begin
            sum_count_q[t][c] <= sum_count_q[t][c] + 5'd1;
            sum_credits_q[t][c] <= sum_credits_q[t][c] + 13'(list_append_credits[p]);
          end
        end
      end
    end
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
      .rd_class            (rd_class[e]),
      .rd_discard          (rd_discard[e]),
      .rd_want_next        (rd_want_next[e]),
      .next_valid          (next_valid[e]),
      .next_class          (next_class[e]),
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
