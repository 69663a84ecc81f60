// Bench of port_partition alone: pclk resets against the cfg_fc crossing and the egress done pulses

`timescale 1ns/1ps

module partition_tb;
  import bench_pkg::*;

  localparam int OFFSETS = 20;
  localparam int EGRESS_RESETS = 100;
  localparam realtime PCLK_RESET_NS = 4.0;
  localparam realtime PCLK_LONG_RESET_NS = 16.0;
  localparam realtime CORE_RESET_NS = 30.0;

  // A change is due at the pclk side 12 cycles after the partition's input register takes it. We
  // allow one more flit for the flit that was already built, then give the class nine flits for its
  // turn, the longest gap between two updates of one class.
  localparam realtime FC_CROSSING_NS = 12.0;
  localparam realtime FC_FLIT_UNDER_WAY_NS = 16.0;
  localparam int FC_TURN_FLITS = 9;

  // pclk_rst_n puts the link in DOWN at its first pclk edge and clears both ends of the status
  // crossing, so however long the reset, sts_link_up and sts_fc_valid are low in our input
  // register within 1 + 12 cycles and the two boundary registers, 16 ns at any pclk phase.
  localparam realtime STATUS_FALL_NS = 16.0;

  logic core_clk;
  logic core_rst_n;
  logic pclk;
  logic pclk_rst_n;
  realtime pclk_stretch;

  logic [127:0] pipe_rx_data;
  logic pipe_rx_valid;
  logic pipe_rx_start;
  logic [127:0] pipe_tx_data;
  logic pipe_tx_valid;
  logic pipe_tx_start;
  logic pipe_tx_ready;

  logic ing_cell_valid;
  logic [1:0] ing_cell_units;
  logic ing_cell_first;
  logic ing_cell_last;
  logic [4:0] ing_cell_seq;
  logic ing_cell_ckpt;
  logic ing_cell_flit;
  logic ing_cell_resent;
  logic ing_grant;
  logic ing_valid;
  logic [127:0] ing_data;
  logic ing_verdict_valid;
  logic [105:0] ing_verdict_word;

  logic egr_valid;
  logic [127:0] egr_data;
  logic egr_last;
  logic [1:0] egr_dwords;
  logic egr_cell_start;
  logic [2:0] egr_fix_valid;
  logic [17:0] egr_fix_offset;
  logic [23:0] egr_fix_value;
  logic egr_unit_done;
  logic egr_ur_valid;
  logic [15:0] egr_ur_requester;
  logic [7:0] egr_ur_tag;
  logic egr_ur_done;

  logic [23:0] cfg_fc_hdr_limit;
  logic [35:0] cfg_fc_data_limit;
  logic cfg_fc_valid;
  logic [1:0] cfg_fix_release;
  logic cfg_port_clean;
  logic [23:0] sts_fc_hdr_limit;
  logic [35:0] sts_fc_data_limit;
  logic [2:0] sts_fc_valid;
  logic sts_link_up;
  logic sts_port_reset;
  logic [1:0] scan_out;

  port_partition dut (
    .pclk              (pclk),
    .pclk_rst_n        (pclk_rst_n),
    .pipe_rx_data      (pipe_rx_data),
    .pipe_rx_valid     (pipe_rx_valid),
    .pipe_rx_start     (pipe_rx_start),
    .pipe_tx_data      (pipe_tx_data),
    .pipe_tx_valid     (pipe_tx_valid),
    .pipe_tx_start     (pipe_tx_start),
    .pipe_tx_ready     (pipe_tx_ready),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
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
    .ing_verdict_word  (ing_verdict_word),
    .egr_valid         (egr_valid),
    .egr_data          (egr_data),
    .egr_last          (egr_last),
    .egr_dwords        (egr_dwords),
    .egr_cell_start    (egr_cell_start),
    .egr_fix_valid     (egr_fix_valid),
    .egr_fix_offset    (egr_fix_offset),
    .egr_fix_value     (egr_fix_value),
    .egr_unit_done     (egr_unit_done),
    .egr_ur_valid      (egr_ur_valid),
    .egr_ur_requester  (egr_ur_requester),
    .egr_ur_tag        (egr_ur_tag),
    .egr_ur_done       (egr_ur_done),
    .cfg_fc_hdr_limit  (cfg_fc_hdr_limit),
    .cfg_fc_data_limit (cfg_fc_data_limit),
    .cfg_fc_valid      (cfg_fc_valid),
    .cfg_fix_release   (cfg_fix_release),
    .cfg_port_clean    (cfg_port_clean),
    .sts_fc_hdr_limit  (sts_fc_hdr_limit),
    .sts_fc_data_limit (sts_fc_data_limit),
    .sts_fc_valid      (sts_fc_valid),
    .sts_link_up       (sts_link_up),
    .sts_port_reset    (sts_port_reset),
    .port_id           (3'd0),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (2'b00),
    .scan_out          (scan_out)
  );

  tb_link_partner u_partner (
    .port_id  (0),
    .pclk     (pclk),
    .rx_data  (pipe_rx_data),
    .rx_valid (pipe_rx_valid),
    .rx_start (pipe_rx_start),
    .tx_data  (pipe_tx_data),
    .tx_valid (pipe_tx_valid),
    .tx_start (pipe_tx_start),
    .tx_ready (pipe_tx_ready)
  );

  tb_core_side u_core (
    .core_clk          (core_clk),
    .ing_cell_valid    (ing_cell_valid),
    .ing_cell_units    (ing_cell_units),
    .ing_grant         (ing_grant),
    .egr_valid         (egr_valid),
    .egr_data          (egr_data),
    .egr_last          (egr_last),
    .egr_dwords        (egr_dwords),
    .egr_cell_start    (egr_cell_start),
    .egr_fix_valid     (egr_fix_valid),
    .egr_fix_offset    (egr_fix_offset),
    .egr_fix_value     (egr_fix_value),
    .egr_unit_done     (egr_unit_done),
    .egr_ur_valid      (egr_ur_valid),
    .egr_ur_requester  (egr_ur_requester),
    .egr_ur_tag        (egr_ur_tag),
    .egr_ur_done       (egr_ur_done),
    .cfg_fc_hdr_limit  (cfg_fc_hdr_limit),
    .cfg_fc_data_limit (cfg_fc_data_limit),
    .cfg_fc_valid      (cfg_fc_valid),
    .cfg_fix_release   (cfg_fix_release),
    .cfg_port_clean    (cfg_port_clean),
    .sts_fc_hdr_limit  (sts_fc_hdr_limit),
    .sts_fc_data_limit (sts_fc_data_limit),
    .sts_fc_valid      (sts_fc_valid),
    .sts_link_up       (sts_link_up),
    .sts_port_reset    (sts_port_reset)
  );

  tb_flit_monitor u_monitor (
    .pclk     (pclk),
    .tx_data  (pipe_tx_data),
    .tx_valid (pipe_tx_valid),
    .tx_start (pipe_tx_start),
    .tx_ready (pipe_tx_ready)
  );

  // Clocks. A pclk phase step stretches one high phase.
  initial begin
    core_clk = 0;
    forever #0.5 core_clk = ~core_clk;
  end

  initial begin
    pclk = 0;
    pclk_stretch = 0;
    forever begin
      #0.5 pclk = 1;
      #(0.5 + pclk_stretch) pclk = 0;
      pclk_stretch = 0;
    end
  end

  string test;
  int phases;
  int pace_margin;
  int fc_resets;
  int fc_misses;
  int fc_stale;
  int fc_absent;
  int fc_early;
  int fc_status_late;
  realtime fc_worst_ns;
  realtime fc_worst_status_ns;

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Waits for the top's input register to show the link up, or fails after a limit
  task automatic wait_link_up(string what);
    int waited;
    waited = 0;
    while (!u_core.in_sts_link_up && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!u_core.in_sts_link_up) fail($sformatf("%s: link not up after %0d core cycles", what, waited));
  endtask

  task automatic pulse_pclk_reset(realtime delay_ns, realtime length_ns = PCLK_RESET_NS);
    #(delay_ns);
    pclk_rst_n = 0;
    #(length_ns);
    pclk_rst_n = 1;
  endtask

  task automatic bring_up();
    reset_state();
    alloc_check = 0;
    lp_enable[0] = 1;
    lp_reset_expected[0] = 1;
    core_rst_n = 0;
    pclk_rst_n = 0;
    #(CORE_RESET_NS);
    core_rst_n = 1;
    pclk_rst_n = 1;
    wait_link_up("bring-up");
  endtask

  // Limits that differ from the last ones in every class. No TLP arrives here, so the partner's
  // count stays at zero, and a top never gives a header limit more than 127 ahead of it. The first
  // header limits of a new link therefore start again below 88, and the move before the next reset
  // adds at most 40.
  task automatic move_limits(bit new_link);
    @(negedge core_clk);
    for (int c = 0; c < 3; c++) begin
      if (new_link)
        u_core.hdr_limit[8 * c +: 8] = 8'((int'(u_core.hdr_limit[8 * c +: 8]) + $urandom_range(1, 40)) % 88);
      else
        u_core.hdr_limit[8 * c +: 8] += 8'($urandom_range(1, 40));
      u_core.data_limit[12 * c +: 12] += 12'($urandom_range(1, 400));
    end
  endtask

  // Header limit that the partner sees on an idle link: the top's, up to the receive header cap
  function automatic int idle_hdr_limit(int c);
    int limit;
    limit = int'(u_core.hdr_limit[8 * c +: 8]);
    return (limit < RECEIVE_HEADER_CAP) ? limit : RECEIVE_HEADER_CAP;
  endfunction

  // One FC reset case: limits change, pclk_rst_n `offset` core cycles later, then new limits
  // once the link is up. Every class must carry the new limits in its first update that starts
  // after the crossing and the flit under way, and that update must come within its turn.
  task automatic fc_case(int phase, int offset, realtime length_ns);
    realtime asserted;
    realtime status_fall;
    realtime seen;
    realtime bound;
    realtime latency;
    realtime withdrawn;
    logic [23:0] old_hdr;
    logic [35:0] old_data;
    int turn;
    int c;
    bit found;
    bit missed;
    bit late;
    bit held;
    bit released;

    u_monitor.flits.delete();
    move_limits(0);
    old_hdr = u_core.hdr_limit;
    old_data = u_core.data_limit;
    u_core.limits_moved = 1;
    @(posedge core_clk);
    wait_core(offset);
    // The old link's status must be gone soon after the reset asserts, before we look for the
    // new link, also when the reset is long
    asserted = $realtime + 0.1;
    fork
      pulse_pclk_reset(0.1, length_ns);
    join_none
    #0.1;
    held = 0;
    released = 0;
    status_fall = -1.0;
    while ((status_fall < 0.0 || !held) && $realtime - asserted < 200.0) begin
      @(posedge core_clk);
      if (u_core.in_sts_port_reset) held = 1;
      if (status_fall < 0.0 && !u_core.in_sts_link_up && u_core.in_sts_fc_valid == 0) begin
        status_fall = $realtime - asserted;
        released = held && !u_core.in_sts_port_reset;
      end
    end
    if (status_fall < 0.0) status_fall = $realtime - asserted;
    if (!held) fail($sformatf("phase %0d offset %0d: sts_port_reset not seen high after pclk_rst_n", phase, offset));
    while (!pclk_rst_n) @(posedge core_clk);
    if (status_fall > fc_worst_status_ns) fc_worst_status_ns = status_fall;
    late = status_fall > STATUS_FALL_NS;
    if (late) begin
      fc_status_late++;
      fail($sformatf("phase %0d offset %0d: the old link's sts_link_up or sts_fc_valid stays in the input register for %0.1f ns after a %0.0f ns pclk_rst_n%s",
                     phase, offset, status_fall, length_ns, released ? ", after sts_port_reset has fallen" : ""));
    end
    wait_link_up($sformatf("phase %0d offset %0d", phase, offset));

    move_limits(1);
    u_core.limits_armed = 1;
    @(posedge core_clk);
    while (!u_core.limits_valid) @(posedge core_clk);
    seen = u_core.limits_time + 2.0;
    bound = seen + FC_CROSSING_NS + FC_FLIT_UNDER_WAY_NS;
    #(FC_CROSSING_NS + FC_FLIT_UNDER_WAY_NS + (FC_TURN_FLITS + 2) * 16.0 + 4.0);

    // Once the withdrawal has crossed, a flit may advertise only the new limits, and only if its
    // data link payload leaves after they reach the input register
    withdrawn = u_core.withdrawn_time + 2.0 + FC_CROSSING_NS + FC_FLIT_UNDER_WAY_NS;
    missed = 0;
    fc_resets++;
    foreach (u_monitor.flits[i]) begin
      if (u_monitor.flits[i].t_start < withdrawn || !u_monitor.flits[i].fc_valid) continue;
      c = u_monitor.flits[i].fc_class;
      if (u_monitor.flits[i].t_end < seen) begin
        fc_early++;
        missed = 1;
        fail($sformatf("phase %0d offset %0d: flit at %0t advertises class %0d as %0d/%0d while cfg_fc_valid is low (limits before the reset %0d/%0d)",
                       phase, offset, u_monitor.flits[i].t_start, c, u_monitor.flits[i].fc_hdr, u_monitor.flits[i].fc_data,
                       old_hdr[8 * c +: 8], old_data[12 * c +: 12]));
        break;
      end
      if (u_monitor.flits[i].fc_hdr != idle_hdr_limit(c) ||
          u_monitor.flits[i].fc_data != int'(u_core.data_limit[12 * c +: 12])) begin
        fc_stale++;
        missed = 1;
        fail($sformatf("phase %0d offset %0d: flit at %0t advertises class %0d as %0d/%0d, not the new limits %0d/%0d (limits before the reset %0d/%0d)",
                       phase, offset, u_monitor.flits[i].t_start, c, u_monitor.flits[i].fc_hdr, u_monitor.flits[i].fc_data,
                       idle_hdr_limit(c), u_core.data_limit[12 * c +: 12], old_hdr[8 * c +: 8], old_data[12 * c +: 12]));
        break;
      end
    end

    for (c = 0; c < 3; c++) begin
      found = 0;
      turn = 0;
      foreach (u_monitor.flits[i]) begin
        if (u_monitor.flits[i].init || u_monitor.flits[i].t_end < seen) continue;
        if (u_monitor.flits[i].fc_valid && u_monitor.flits[i].fc_class == c &&
            u_monitor.flits[i].fc_hdr == idle_hdr_limit(c) &&
            u_monitor.flits[i].fc_data == int'(u_core.data_limit[12 * c +: 12])) begin
          found = 1;
          latency = u_monitor.flits[i].t_end - seen;
          if (latency > fc_worst_ns) fc_worst_ns = latency;
          break;
        end
        if (u_monitor.flits[i].t_start < bound) continue;
        if (u_monitor.flits[i].fc_valid && u_monitor.flits[i].fc_class == c) begin
          fc_stale++;
          fail($sformatf("phase %0d offset %0d: class %0d update at %0t carries %0d/%0d, not the new limits %0d/%0d (valid %0d)",
                         phase, offset, c, u_monitor.flits[i].t_start, u_monitor.flits[i].fc_hdr, u_monitor.flits[i].fc_data,
                         idle_hdr_limit(c), u_core.data_limit[12 * c +: 12], u_monitor.flits[i].fc_valid));
          break;
        end
        turn++;
        if (turn == FC_TURN_FLITS) break;
      end
      if (!found) begin
        missed = 1;
        if (turn == FC_TURN_FLITS) begin
          fc_absent++;
          fail($sformatf("phase %0d offset %0d: no update of class %0d in %0d flits after the new limits were due",
                         phase, offset, c, FC_TURN_FLITS));
        end
      end
    end
    if (missed || late) fc_misses++;
  endtask

  task automatic run_fc_reset();
    u_core.fc_restore = 0;
    fc_resets = 0;
    fc_misses = 0;
    fc_stale = 0;
    fc_absent = 0;
    fc_early = 0;
    fc_status_late = 0;
    fc_worst_ns = 0;
    fc_worst_status_ns = 0;

    // Minimum-length resets first, then long ones, which the old link's status must not outlive
    for (int pass = 0; pass < 2; pass++) begin
      for (int phase = 0; phase < phases; phase++) begin
        @(negedge pclk);
        pclk_stretch = 1.0 / phases;
        for (int offset = 0; offset < OFFSETS; offset++) begin
          fc_case(phase, offset, pass == 0 ? PCLK_RESET_NS : PCLK_LONG_RESET_NS);
          sb_events.delete();
          if (!u_core.in_sts_link_up) begin
            fail($sformatf("phase %0d offset %0d: the link went down and stayed down", phase, offset));
            return;
          end
        end
      end
    end
    $display("CHECK fc_reset: %0d of %0d resets missed (%0d with a limit advertised while cfg_fc_valid was low, %0d stale updates, %0d classes absent for %0d flits, %0d with the old link's status later than %0.0f ns), latest first update ends %0.1f ns after the input register, latest status fall %0.1f ns after pclk_rst_n",
             fc_misses, fc_resets, fc_early, fc_stale, fc_absent, FC_TURN_FLITS, fc_status_late, STATUS_FALL_NS, fc_worst_ns,
             fc_worst_status_ns);
  endtask

  // About a hundred pclk resets at random times while the egress stream runs
  task automatic run_egress_reset(bit mixed);
    longint units_before;
    longint starved;
    starved = 0;
    u_core.egress_on = 1;
    u_core.mixed_classes = mixed;
    u_core.ur_permille = 30;
    for (int i = 0; i < EGRESS_RESETS; i++) begin
      wait_link_up($sformatf("egress reset %0d", i));
      units_before = u_core.units_done;
      wait_core($urandom_range(60, 400));
      if (u_core.units_done == units_before) starved++;
      if (i % 10 == 0) begin
        @(negedge pclk);
        pclk_stretch = 0.001 * $urandom_range(1, 999);
      end
      @(posedge core_clk);
      pulse_pclk_reset(0.001 * $urandom_range(1, 999));
      sb_events.delete();
      while (!u_core.in_sts_port_reset) @(posedge core_clk);
    end
    wait_link_up("after the last egress reset");
    wait_core(200);
    if (starved != 0) fail($sformatf("egress stream stalled before %0d of %0d resets", starved, EGRESS_RESETS));
    $display("CHECK %s: %0d resets, %0d done pulses and %0d UR done pulses while sts_port_reset is high, free places above 20 in %0d cycles (highest %0d), UR slots above 4 in %0d cycles",
             test, EGRESS_RESETS, u_core.done_in_reset, u_core.ur_done_in_reset, u_core.places_over, u_core.worst_places,
             u_core.ur_over);
    $display("egress traffic: %0d TLPs started, %0d units sent, %0d units done, %0d UR requests, %0d TLPs at the partner",
             u_core.tlps_started, u_core.units_sent, u_core.units_done, u_core.urs_sent, lp_rx_tlps[0]);
  endtask

  // Long TLPs of every size around the landing threshold up to 4 KB, each with every pause plan,
  // and short TLPs between them. Some units come exactly margin + w cycles late and none later.
  task automatic run_egress_pace();
    int long_data [9] = '{4096, 2048, 1024, 512, 260, 256, 244, 240, 224};
    int shorts;
    int kind_pick;
    int waited;
    int expected;
    int tlp_index;
    int ur_index;
    int intact;
    int damaged;
    tb_tlp item;
    byte unsigned header [16];
    bit same;

    lp_reset_expected[0] = 0;
    u_core.pace_margin = pace_margin;
    u_core.ur_sent.delete();
    u_core.pace_sent.delete();
    for (int round = 0; round < 2; round++) begin
      foreach (long_data[i]) begin
        for (int plan = 0; plan < 5; plan++) begin
          if ((i + plan + round) % 2 == 0) item = make_tlp(TYPE_MWR, long_data[i], 64'h0000_0010_8000_0000);
          else item = make_tlp(TYPE_CPLD, long_data[i], 64'h0000_0000_0000_0100);
          u_core.queue_paced(item, ($urandom_range(2) == 0) ? $urandom_range(1, 40) : 0, plan);
          shorts = $urandom_range(0, 2);
          for (int k = 0; k < shorts; k++) begin
            kind_pick = $urandom_range(2);
            if (kind_pick == 0) item = make_tlp(TYPE_MRD, 0, 64'h0000_0010_8000_0040);
            else if (kind_pick == 1) item = make_tlp(TYPE_MWR, 4 * $urandom_range(1, 16), 64'h0000_0010_8000_0000);
            else item = make_tlp(TYPE_CPLD, 4 * $urandom_range(1, 32), 64'h0000_0000_0000_0100);
            u_core.queue_paced(item, ($urandom_range(1) == 0) ? $urandom_range(1, 6) : 0, u_core.PLAN_SPREAD);
          end
        end
      end
    end

    // pclk moves 0.3 ns against core_clk every 1,500 cycles of the run
    sb_events.delete();
    fork
      repeat (5) begin
        wait_core(1500);
        @(negedge pclk);
        pclk_stretch = 0.3;
      end
    join_none
    u_core.ur_permille = 10;
    u_core.pace_on = 1;
    waited = 0;
    while ((u_core.pace_queue.size() != 0 || u_core.reading) && waited < 60000) begin
      @(posedge core_clk);
      waited++;
    end
    u_core.ur_permille = 0;
    if (u_core.pace_queue.size() != 0) fail($sformatf("egress pace: %0d TLPs still queued after %0d cycles", u_core.pace_queue.size(), waited));

    // Every TLP and UR completion must reach the partner intact and in order
    wait_core(4);
    expected = u_core.pace_sent.size() + u_core.ur_sent.size();
    waited = 0;
    while (lp_rx_tlps[0] < expected && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    tlp_index = 0;
    ur_index = 0;
    intact = 0;
    damaged = 0;
    foreach (sb_events[i]) begin
      if (sb_events[i].kind != EV_RECEIVED || sb_events[i].port != 0) continue;
      if (sb_events[i].bytes.size() == 16 && sb_events[i].bytes[0] == TYPE_CPL && sb_events[i].bytes[7] == 8'h01) begin
        if (ur_index >= u_core.ur_sent.size()) begin
          damaged++;
          fail("egress pace: UR completion that was never requested");
          continue;
        end
        for (int b = 0; b < 16; b++) header[b] = 0;
        header[0] = TYPE_CPL;
        header[4] = u_core.ur_sent[ur_index][7:0];
        header[5] = u_core.ur_sent[ur_index][15:8];
        header[6] = u_core.ur_sent[ur_index][23:16];
        header[7] = 8'h01;
        header[8] = u_core.ur_sent[ur_index][7:0];
        header[9] = u_core.ur_sent[ur_index][15:8];
        same = 1;
        for (int b = 0; b < 16; b++) if (sb_events[i].bytes[b] != header[b]) same = 0;
        if (same) intact++;
        else begin
          damaged++;
          fail($sformatf("egress pace: UR completion %0d does not match its request", ur_index));
        end
        ur_index++;
        continue;
      end
      if (tlp_index >= u_core.pace_sent.size()) begin
        damaged++;
        fail($sformatf("egress pace: TLP of %0d bytes that was never sent", sb_events[i].bytes.size()));
        continue;
      end
      same = sb_events[i].bytes.size() == u_core.pace_sent[tlp_index].bytes.size();
      if (same) foreach (sb_events[i].bytes[b]) if (sb_events[i].bytes[b] != u_core.pace_sent[tlp_index].bytes[b]) same = 0;
      if (same) intact++;
      else begin
        damaged++;
        fail($sformatf("egress pace: TLP %0d (%0d bytes sent) arrived as %0d bytes or with other data",
                       tlp_index, u_core.pace_sent[tlp_index].bytes.size(), sb_events[i].bytes.size()));
      end
      tlp_index++;
    end
    if (tlp_index != u_core.pace_sent.size() || ur_index != u_core.ur_sent.size())
      fail($sformatf("egress pace: %0d of %0d TLPs and %0d of %0d UR completions arrived",
                     tlp_index, u_core.pace_sent.size(), ur_index, u_core.ur_sent.size()));

    // The run must have reached the bound, with and without blocked cycles, and filled the landing buffer
    if (u_core.pace_over != 0) fail($sformatf("egress pace: %0d units later than margin + w", u_core.pace_over));
    if (u_core.pace_at_bound == 0 || u_core.pace_at_bound_blocked == 0 || u_core.full_cycles == 0)
      fail("egress pace: the lateness never reached margin + w, or never with w above 0, or the landing buffer never filled");
    $display("CHECK egress_pace: %0d TLPs and %0d UR completions sent, %0d arrived intact, %0d damaged or missing; %0d units, lateness at most %0d + w cycles (margin %0d), reached by %0d TLPs (%0d with w above 0), %0d blocked cycles, %0d cycles without a free landing place; pipe_tx_valid fell %0d times",
             u_core.pace_sent.size(), u_core.ur_sent.size(), intact,
             damaged + (u_core.pace_sent.size() + u_core.ur_sent.size() - tlp_index - ur_index),
             u_core.pace_units, u_core.pace_worst_excess, pace_margin, u_core.pace_at_bound, u_core.pace_at_bound_blocked,
             u_core.blocked_cycles, u_core.full_cycles, lp_tx_gaps[0]);
  endtask

  // Transmit stream after a reset: no gap between the first and the 16th beat that the PHY takes
  bit stream_check_on;
  int stream_beats;
  int stream_gaps;
  int stream_offset;
  int stream_length;

  always @(posedge pclk) begin
    if (!stream_check_on) begin
      stream_beats = 0;
    end else begin
      if (stream_beats != 0 && !pipe_tx_valid) begin
        stream_gaps++;
        fail($sformatf("pipe_tx_ready low from cycle %0d for %0d cycles after pclk_rst_n: pipe_tx_valid low after beat %0d of the flit was taken",
                       stream_offset, stream_length, stream_beats - 1));
        stream_beats = 0;
      end
      if (pipe_tx_valid && pipe_tx_ready) begin
        if (pipe_tx_start) begin
          if (stream_beats != 0)
            fail($sformatf("pipe_tx_ready low from cycle %0d for %0d cycles after pclk_rst_n: flit start after %0d beats",
                           stream_offset, stream_length, stream_beats));
          stream_beats = 1;
        end else if (stream_beats != 0) begin
          stream_beats = (stream_beats + 1) % BEATS;
        end
      end
    end
  end

  // pclk_rst_n of the minimum length, then pipe_tx_ready low for length cycles from offset cycles
  // after its end. Gives the cycle in which pipe_tx_valid first rises, and whether that was in the stall.
  task automatic ready_stall_case(int offset, int length, output int first_beat, output bit caught);
    int cycles;
    stream_offset = offset;
    stream_length = length;
    @(negedge pclk);
    stream_check_on = 0;
    pclk_rst_n = 0;
    #(PCLK_RESET_NS);
    pclk_rst_n = 1;
    stream_check_on = 1;
    first_beat = -1;
    caught = 0;
    cycles = 0;
    while ((cycles < offset + length || first_beat < 0) && cycles < 400) begin
      if (cycles == offset && length != 0) lp_ready_gap_permille[0] = 1000;
      if (cycles == offset + length) lp_ready_gap_permille[0] = 0;
      @(negedge pclk);
      cycles++;
      if (first_beat < 0 && pipe_tx_valid) begin
        first_beat = cycles;
        caught = !pipe_tx_ready;
      end
    end
    lp_ready_gap_permille[0] = 0;
    wait_core(20);
    wait_link_up($sformatf("pipe_tx_ready low from cycle %0d for %0d cycles after pclk_rst_n", offset, length));
    wait_core(40);
  endtask

  // Stalls from every cycle of the first 40 after a reset, at four pclk phases
  task automatic run_reset_ready_stall();
    int lengths [3] = '{12, 18, 25};
    int first_beat;
    int earliest;
    int latest;
    int last_offset;
    int resets;
    int caught_count;
    bit caught;
    stream_gaps = 0;
    resets = 0;
    caught_count = 0;
    earliest = 1000;
    latest = 0;
    for (int phase = 0; phase < 4; phase++) begin
      @(negedge pclk);
      pclk_stretch = 0.13 + 0.25 * phase;
      ready_stall_case(0, 0, first_beat, caught);
      resets++;
      if (first_beat < 0) begin
        fail("pipe_tx_valid did not rise within 400 cycles of pclk_rst_n");
        return;
      end
      if (first_beat < earliest) earliest = first_beat;
      if (first_beat > latest) latest = first_beat;
      last_offset = (first_beat + 16 > 40) ? first_beat + 16 : 40;
      for (int offset = 0; offset <= last_offset; offset++) begin
        foreach (lengths[i]) begin
          ready_stall_case(offset, lengths[i], first_beat, caught);
          resets++;
          if (caught) caught_count++;
        end
      end
    end
    $display("CHECK reset_ready_stall: %0d resets, pipe_tx_ready low for 12, 18 or 25 cycles from each cycle up to 40 after the reset, first beat %0d to %0d cycles after the reset without a stall and %0d times inside a stall; pipe_tx_valid fell %0d times inside a flit",
             resets, earliest, latest, caught_count, stream_gaps);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "fc_reset";
    if (!$value$plusargs("phases=%d", phases)) phases = 5;
    if (!$value$plusargs("pace_margin=%d", pace_margin)) pace_margin = 3;
    bring_up();
    case (test)
      "fc_reset": run_fc_reset();
      "egress_reset": run_egress_reset(0);
      "egress_mixed_reset": run_egress_reset(1);
      "egress_pace": run_egress_pace();
      "reset_ready_stall": run_reset_ready_stall();
      default: fail($sformatf("unknown test %s", test));
    endcase
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

  // Watchdog, longer for more phases
  initial begin
    #1;
    #(100us + phases * 20us);
    fail($sformatf("watchdog: run still going at %0t", $realtime));
    $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule
