// Two link partners back to back, to check the bench's own models without the switch

`timescale 1ns/1ps

module partner_loopback_tb;
  import bench_pkg::*;

  localparam int CHANNEL_DELAY = 20;

  logic pclk;
  logic [127:0] a_data;
  logic a_valid;
  logic a_start;
  logic a_ready;
  logic [127:0] b_data;
  logic b_valid;
  logic b_start;
  logic b_ready;
  logic [127:0] ab_data;
  logic ab_valid;
  logic ab_start;
  logic [127:0] ba_data;
  logic ba_valid;
  logic ba_start;
  string defect;

  tb_link_partner u_a (
    .port_id(0),
    .pclk(pclk),
    .rx_data(a_data),
    .rx_valid(a_valid),
    .rx_start(a_start),
    .tx_data(ba_data),
    .tx_valid(ba_valid),
    .tx_start(ba_start),
    .tx_ready(a_ready)
  );

  tb_link_partner u_b (
    .port_id(1),
    .pclk(pclk),
    .rx_data(b_data),
    .rx_valid(b_valid),
    .rx_start(b_start),
    .tx_data(ab_data),
    .tx_valid(ab_valid),
    .tx_start(ab_start),
    .tx_ready(b_ready)
  );

  tb_tlp_generator u_generator_a (.port_id(0), .pclk(pclk));
  tb_tlp_generator u_generator_b (.port_id(1), .pclk(pclk));

  tb_scoreboard u_scoreboard (
    .core_clk(pclk),
    .sb_enq_valid(8'h0),
    .sb_enq_class(16'h0),
    .sb_enq_count(32'h0),
    .sb_link_up(8'hFF)
  );

  initial begin
    pclk = 0;
    ab_valid = 0;
    ba_valid = 0;
    flit_beats = 0;
    payload_flits = 0;
    defect_done = 0;
    forever #0.5 pclk = ~pclk;
  end

  // Channel: a delay line of whole beats; a deliberate defect can rewrite one payload flit from A
  typedef struct {
    logic [127:0] data;
    logic valid;
    logic start;
  } beat_t;

  beat_t ab_line [$];
  beat_t ba_line [$];
  int flit_beats;
  int payload_flits;
  bit defect_done;

  function automatic void apply_defect();
    flit_t flit;
    dlp_t dlp;
    int first;
    first = ab_line.size() - BEATS;
    for (int j = 0; j < FLIT_BYTES; j++) flit[j] = ab_line[first + j / 16].data[8 * (j % 16) +: 8];
    dlp = get_dlp(flit);
    if (!dlp.payload || dlp.init) return;
    payload_flits++;
    if (defect != "repair") begin
      if (defect_done || payload_flits != 5) return;
      defect_done = 1;
    end
    if (defect == "corrupt") flit[40] ^= 8'h01;
    if (defect == "erase") for (int j = 0; j < FLIT_TLP_BYTES; j++) flit[j] = 0;
    seal_flit(flit);
    for (int b = 0; b < BEATS; b++) ab_line[first + b].data = flit_beat(flit, b);
  endfunction

  always @(posedge pclk) begin
    beat_t beat;
    beat.data = a_data;
    beat.valid = a_valid;
    beat.start = a_start;
    ab_line.push_back(beat);
    if (a_valid) begin
      flit_beats = a_start ? 1 : flit_beats + 1;
      if (flit_beats == BEATS && defect != "") apply_defect();
    end
    beat.data = b_data;
    beat.valid = b_valid;
    beat.start = b_start;
    ba_line.push_back(beat);
    if (ab_line.size() > CHANNEL_DELAY) begin
      beat = ab_line.pop_front();
      ab_data <= beat.data;
      ab_valid <= beat.valid;
      ab_start <= beat.start;
      beat = ba_line.pop_front();
      ba_data <= beat.data;
      ba_valid <= beat.valid;
      ba_start <= beat.start;
    end else begin
      ab_valid <= 0;
      ba_valid <= 0;
    end
  end

  task automatic cycles(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_quiet(int timeout_cycles, string what);
    int waited;
    int calm;
    waited = 0;
    calm = 0;
    while (calm < 40) begin
      cycles(1);
      waited++;
      if (!lp_busy[0] && !lp_busy[1] && gen_remaining[0] == 0 && gen_remaining[1] == 0 && sb_strict_pending == 0) calm++;
      else calm = 0;
      if (waited > timeout_cycles) begin
        fail($sformatf("%s: not quiet after %0d cycles", what, timeout_cycles));
        void'(u_scoreboard.report_pending(5));
        return;
      end
    end
  endtask

  task automatic inject(int port, int flit, int kind, int positions [$], bit must_fail, bit must_pass);
    inject_t item;
    item.flit = lp_new_flits[port] + flit;
    item.kind = kind;
    item.count = positions.size();
    for (int k = 0; k < 3; k++) begin
      item.position[k] = (k < positions.size()) ? positions[k] : 0;
      item.value[k] = 8'h21 << k;
    end
    item.must_fail = must_fail;
    item.must_pass = must_pass;
    lp_inject[port].push_back(item);
  endtask

  function automatic tb_tlp tlp_of(byte unsigned kind, int data_bytes);
    tb_tlp tlp;
    tlp = make_tlp(kind, data_bytes, 64'h1234_5678_9ABC_DEF0);
    tlp.src = 0;
    return tlp;
  endfunction

  initial begin
    int expected_fail;
    reset_state();
    sb_loopback = 1;
    sb_armed = 1;
    alloc_check = 0;
    if (!$value$plusargs("defect=%s", defect)) defect = "";
    check_codec_vectors();
    check_route_vectors();
    cfg_base[1] = 64'h1_0000_0000;
    cfg_limit[1] = 64'h1_FFFF_FFFF;
    cfg_secondary[1] = 8'h20;
    cfg_subordinate[1] = 8'h2F;
    fork
      begin
        #200000;
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Link initialisation
    lp_enable[0] = 1;
    cycles(37);
    lp_enable[1] = 1;
    while (lp_state[0] != 3 || lp_state[1] != 3 || !lp_switch_fc_valid[0][2] || !lp_switch_fc_valid[1][2]) cycles(1);
    note("loopback link up");

    // Mixed traffic both ways
    gen_dst_mask[0] = 8'h02;
    gen_dst_mask[1] = 8'h01;
    gen_mode[0] = GEN_MIXED;
    gen_mode[1] = GEN_MIXED;
    gen_remaining[0] = 300;
    gen_remaining[1] = 300;
    wait_quiet(60000, "mixed traffic");

    // Injected errors on A's flits, judged by B
    expected_fail = 0;
    inject(0, 0, INJECT_CRC, '{100}, 1, 0);
    expected_fail++;
    lp_queue[0].push_back(tlp_of(TYPE_MWR, 512));
    wait_quiet(4000, "CRC error");
    inject(0, 0, INJECT_FIX, '{100}, 0, 1);
    inject(0, 1, INJECT_FIX, '{7, 8, 9}, 0, 1);
    lp_queue[0].push_back(tlp_of(TYPE_MWR, 512));
    wait_quiet(4000, "corrected payload");
    inject(0, 0, INJECT_FIX, '{2}, 1, 0);
    expected_fail++;
    lp_queue[0].push_back(tlp_of(TYPE_MWR, 512));
    wait_quiet(4000, "corrected Length byte");
    inject(0, 0, INJECT_FIX, '{30, 33}, 1, 0);
    expected_fail++;
    lp_queue[0].push_back(tlp_of(TYPE_MWR, 256));
    wait_quiet(4000, "uncorrectable");
    inject(0, 8, INJECT_CRC, '{50}, 1, 0);
    expected_fail++;
    lp_queue[0].push_back(tlp_of(TYPE_MWR, 4096));
    wait_quiet(6000, "bad flit inside a long write");
    if (inject_failed_ok[0] != expected_fail)
      fail($sformatf("%0d injected errors Naked, expected %0d", inject_failed_ok[0], expected_fail));
    if (inject_passed_ok[0] != 2) fail($sformatf("%0d corrected flits accepted, expected 2", inject_passed_ok[0]));

    // B rejects flits of A
    lp_rx_corrupt[1] = 3;
    gen_remaining[0] = 40;
    wait_quiet(8000, "rejected by the receiver");
    if (lp_rx_corrupt[1] != 0) fail("receiver rejections not used");

    // Credits held by B stop A, and all return
    lp_hold[1][CLASS_P] = 1;
    gen_mode[0] = GEN_FIXED;
    gen_kind[0] = TYPE_MWR;
    gen_data_bytes[0] = 4;
    gen_dst[0] = 1;
    gen_remaining[0] = 100;
    cycles(3000);
    if (lp_held_tlps[1][CLASS_P] != lp_buffer_hdr[1][CLASS_P])
      fail($sformatf("B holds %0d Posted TLPs, expected %0d", lp_held_tlps[1][CLASS_P], lp_buffer_hdr[1][CLASS_P]));
    lp_hold[1][CLASS_P] = 0;
    wait_quiet(8000, "credits held");
    cycles(200);
    for (int c = 0; c < 3; c++)
      if (lp_switch_avail_hdr[0][c] != lp_buffer_hdr[1][c] || lp_switch_avail_data[0][c] != lp_buffer_data[1][c])
        fail($sformatf("class %0d: A sees %0d/%0d credits of B", c, lp_switch_avail_hdr[0][c], lp_switch_avail_data[0][c]));

    // A restarts its link in mid-traffic
    gen_mode[0] = GEN_MIXED;
    gen_remaining[0] = 200;
    gen_remaining[1] = 200;
    cycles(700);
    lp_restart[0] = 1;
    wait_quiet(60000, "restart");
    if (lp_link_resets[1] < 2) fail("B did not follow the restart of A");

    void'(u_scoreboard.report_pending(10));
    note($sformatf("loopback: %0d TLPs delivered, %0d flits replayed by A, %0d by B", sb_delivered,
                   lp_replayed_flits[0], lp_replayed_flits[1]));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule
