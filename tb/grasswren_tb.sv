// Self-checking top-level testbench of grasswren

`timescale 1ns/1ps

module grasswren_tb;
  import bench_pkg::*;

  // Minimum reset lengths: cycles of the 1 GHz clocks and of apb_clk
  localparam int PCLK_RESET_CYCLES = 4;
  localparam int CORE_RESET_CYCLES = 30;
  localparam int APB_RESET_CYCLES = 3;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real PCLK_PPM [PORTS] = '{-300.0, 210.0, -120.0, 300.0, 45.0, -250.0, 150.0, -60.0};

  // Throughput targets: the workload figure, and the sustained share of 16-byte TLPs at default credits
  localparam int UTILIZATION_TARGET_PERMILLE = 990;
  localparam int MESSAGE_SHARE_PERMILLE = 260;
  localparam int SHORT_WRITE_SHARE_PERMILLE = 610;

  // Queue latency bound, checked per TLP for a flit whose TLPs go to several ports
  localparam int LATENCY_BOUND_CYCLES = 24;

  // Traffic seeds of the random phases that watch pipe_tx_valid (reset_each, drain, errors)
  localparam int PACE_RESETS_SEED = 1;
  localparam int PACE_RESTARTS_SEED = 12;
  localparam int PACE_DROPS_SEED = 7;

  // Class mix from port 4 to port 5. Four one-cell TLPs a flit is one cell every four cycles, the
  // rate of a port, and a mix of classes must keep 95% of it.
  localparam int MIX_SOURCE = 4;
  localparam int MIX_DESTINATION = 5;
  localparam real MIX_TARGET_TLPS_PER_FLIT = 0.95 * 4.0;
  localparam int MIX_WARM_UP_CYCLES = 1000;
  localparam int MIX_WINDOW_CYCLES = 4000;

  real period_ns;
  real pclk_period_ns [PORTS];
  longint restarts_at_reset [PORTS];
  string test_name;
  int bench_seed;
  bit class_mix_after;

  // Clocks and resets
  logic core_clk;
  logic apb_clk;
  logic [PORTS-1:0] pclk;
  logic core_rst_n;
  logic apb_rst_n;
  logic [PORTS-1:0] pclk_rst_n;

  // APB
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // Sideband and scan
  logic sb_irq;
  logic [7:0] sb_link_up;
  logic [7:0] sb_enq_valid;
  logic [15:0] sb_enq_class;
  logic [31:0] sb_enq_count;
  logic [19:0] scan_out;

  // PIPE, as seen from the switch
  logic [127:0] rx_data [PORTS];
  logic [PORTS-1:0] rx_valid;
  logic [PORTS-1:0] rx_start;
  logic [127:0] tx_data [PORTS];
  logic [PORTS-1:0] tx_valid;
  logic [PORTS-1:0] tx_start;
  logic [PORTS-1:0] tx_ready;

  grasswren dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .sb_irq(sb_irq),
    .sb_link_up(sb_link_up),
    .sb_enq_valid(sb_enq_valid),
    .sb_enq_class(sb_enq_class),
    .sb_enq_count(sb_enq_count),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(20'h0),
    .scan_out(scan_out),
    .pclk0(pclk[0]),
    .pclk0_rst_n(pclk_rst_n[0]),
    .pipe0_rx_data(rx_data[0]),
    .pipe0_rx_valid(rx_valid[0]),
    .pipe0_rx_start(rx_start[0]),
    .pipe0_tx_data(tx_data[0]),
    .pipe0_tx_valid(tx_valid[0]),
    .pipe0_tx_start(tx_start[0]),
    .pipe0_tx_ready(tx_ready[0]),
    .pclk1(pclk[1]),
    .pclk1_rst_n(pclk_rst_n[1]),
    .pipe1_rx_data(rx_data[1]),
    .pipe1_rx_valid(rx_valid[1]),
    .pipe1_rx_start(rx_start[1]),
    .pipe1_tx_data(tx_data[1]),
    .pipe1_tx_valid(tx_valid[1]),
    .pipe1_tx_start(tx_start[1]),
    .pipe1_tx_ready(tx_ready[1]),
    .pclk2(pclk[2]),
    .pclk2_rst_n(pclk_rst_n[2]),
    .pipe2_rx_data(rx_data[2]),
    .pipe2_rx_valid(rx_valid[2]),
    .pipe2_rx_start(rx_start[2]),
    .pipe2_tx_data(tx_data[2]),
    .pipe2_tx_valid(tx_valid[2]),
    .pipe2_tx_start(tx_start[2]),
    .pipe2_tx_ready(tx_ready[2]),
    .pclk3(pclk[3]),
    .pclk3_rst_n(pclk_rst_n[3]),
    .pipe3_rx_data(rx_data[3]),
    .pipe3_rx_valid(rx_valid[3]),
    .pipe3_rx_start(rx_start[3]),
    .pipe3_tx_data(tx_data[3]),
    .pipe3_tx_valid(tx_valid[3]),
    .pipe3_tx_start(tx_start[3]),
    .pipe3_tx_ready(tx_ready[3]),
    .pclk4(pclk[4]),
    .pclk4_rst_n(pclk_rst_n[4]),
    .pipe4_rx_data(rx_data[4]),
    .pipe4_rx_valid(rx_valid[4]),
    .pipe4_rx_start(rx_start[4]),
    .pipe4_tx_data(tx_data[4]),
    .pipe4_tx_valid(tx_valid[4]),
    .pipe4_tx_start(tx_start[4]),
    .pipe4_tx_ready(tx_ready[4]),
    .pclk5(pclk[5]),
    .pclk5_rst_n(pclk_rst_n[5]),
    .pipe5_rx_data(rx_data[5]),
    .pipe5_rx_valid(rx_valid[5]),
    .pipe5_rx_start(rx_start[5]),
    .pipe5_tx_data(tx_data[5]),
    .pipe5_tx_valid(tx_valid[5]),
    .pipe5_tx_start(tx_start[5]),
    .pipe5_tx_ready(tx_ready[5]),
    .pclk6(pclk[6]),
    .pclk6_rst_n(pclk_rst_n[6]),
    .pipe6_rx_data(rx_data[6]),
    .pipe6_rx_valid(rx_valid[6]),
    .pipe6_rx_start(rx_start[6]),
    .pipe6_tx_data(tx_data[6]),
    .pipe6_tx_valid(tx_valid[6]),
    .pipe6_tx_start(tx_start[6]),
    .pipe6_tx_ready(tx_ready[6]),
    .pclk7(pclk[7]),
    .pclk7_rst_n(pclk_rst_n[7]),
    .pipe7_rx_data(rx_data[7]),
    .pipe7_rx_valid(rx_valid[7]),
    .pipe7_rx_start(rx_start[7]),
    .pipe7_tx_data(tx_data[7]),
    .pipe7_tx_valid(tx_valid[7]),
    .pipe7_tx_start(tx_start[7]),
    .pipe7_tx_ready(tx_ready[7])
  );

  // Bench components
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    tb_link_partner u_partner (
      .port_id(p),
      .pclk(pclk[p]),
      .rx_data(rx_data[p]),
      .rx_valid(rx_valid[p]),
      .rx_start(rx_start[p]),
      .tx_data(tx_data[p]),
      .tx_valid(tx_valid[p]),
      .tx_start(tx_start[p]),
      .tx_ready(tx_ready[p])
    );

    tb_tlp_generator u_generator (
      .port_id(p),
      .pclk(pclk[p])
    );
  end

  tb_apb_master u_apb (
    .clk(apb_clk),
    .paddr(apb_paddr),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  tb_scoreboard u_scoreboard (
    .core_clk(core_clk),
    .sb_enq_valid(sb_enq_valid),
    .sb_enq_class(sb_enq_class),
    .sb_enq_count(sb_enq_count),
    .sb_link_up(sb_link_up)
  );

  // Clock generation; the PIPE clocks keep their ppm offsets on average at 1 ps resolution
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    core_period_ns = period_ns;
    core_clk = 0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 0;
    #3.3;
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_pclk
    initial begin
      real next_edge;
      pclk[p] = 0;
      #0.001;
      pclk_period_ns[p] = period_ns * (1.0 + PCLK_PPM[p] * 1.0e-6);
      next_edge = 0.07 * p + 0.011;
      forever begin
        next_edge += pclk_period_ns[p] / 2.0;
        #(next_edge - $realtime) pclk[p] = ~pclk[p];
      end
    end
  end

  // Helpers
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic logic [11:0] port_reg(int port, logic [11:0] offset);
    return REG_PORT_BASE + REG_PORT_STRIDE * 12'(port) + offset;
  endfunction

  // Register write that also updates the bench's copy of the configuration
  task automatic cfg_write(logic [11:0] address, logic [31:0] data);
    int port;
    logic [11:0] offset;
    int cls;

    // A raised allocation may be advertised before the write completes
    if (address >= REG_PORT_BASE && address < REG_PORT_BASE + REG_PORT_STRIDE * PORTS) begin
      port = int'((address - REG_PORT_BASE) / REG_PORT_STRIDE);
      offset = (address - REG_PORT_BASE) % REG_PORT_STRIDE;
      if (offset inside {OFS_ALLOC_P, OFS_ALLOC_NP, OFS_ALLOC_C}) begin
        cls = int'((offset - OFS_ALLOC_P) / 4);
        if (int'(data[7:0]) > alloc_hdr[port][cls]) alloc_hdr[port][cls] = int'(data[7:0]);
        if (int'(data[19:8]) > alloc_data[port][cls]) alloc_data[port][cls] = int'(data[19:8]);
      end
    end
    u_apb.write(address, data);
    if (address == REG_CONTROL) cfg_upstream = int'(data[2:0]);
    if (address >= REG_PORT_BASE && address < REG_PORT_BASE + REG_PORT_STRIDE * PORTS) begin
      port = int'((address - REG_PORT_BASE) / REG_PORT_STRIDE);
      offset = (address - REG_PORT_BASE) % REG_PORT_STRIDE;
      case (offset)
        OFS_MEM_BASE_LO: cfg_base[port][31:0] = data;
        OFS_MEM_BASE_HI: cfg_base[port][63:32] = data;
        OFS_MEM_LIMIT_LO: cfg_limit[port][31:0] = data;
        OFS_MEM_LIMIT_HI: cfg_limit[port][63:32] = data;
        OFS_BUS_RANGE: begin
          cfg_secondary[port] = data[7:0];
          cfg_subordinate[port] = data[15:8];
        end
        OFS_ALLOC_P, OFS_ALLOC_NP, OFS_ALLOC_C: begin
          alloc_hdr[port][(offset - OFS_ALLOC_P) / 4] = int'(data[7:0]);
          alloc_data[port][(offset - OFS_ALLOC_P) / 4] = int'(data[19:8]);
        end
        default: ;
      endcase
    end
  endtask

  // Windows above 4 GB: port p owns [0x10(p+1)_FFFF_FFFF, 0x10(p+1)+8_0000_0000]
  task automatic config_windows();
    for (int p = 0; p < PORTS; p++) begin
      cfg_write(port_reg(p, OFS_MEM_BASE_HI), 32'h10 * (p + 1));
      cfg_write(port_reg(p, OFS_MEM_LIMIT_HI), 32'h10 * (p + 1) + 32'h8);
    end
  endtask

  task automatic config_bus_ranges();
    for (int p = 0; p < PORTS; p++) cfg_write(port_reg(p, OFS_BUS_RANGE), {16'h0, 8'(16 * p + 31), 8'(16 * p + 16)});
  endtask

  task automatic start_links(logic [7:0] mask);
    for (int p = 0; p < PORTS; p++) if (mask[p]) lp_enable[p] = 1;
  endtask

  function automatic bit links_ready(logic [7:0] mask);
    for (int p = 0; p < PORTS; p++) begin
      if (!mask[p]) continue;
      if (!sb_link_up[p] || lp_state[p] != 3) return 0;
      for (int c = 0; c < 3; c++) if (!lp_switch_fc_valid[p][c]) return 0;
    end
    return 1;
  endfunction

  task automatic wait_links(logic [7:0] mask, int timeout_cycles);
    int waited;
    waited = 0;
    while (!links_ready(mask)) begin
      core_cycles(1);
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("links %02h not up after %0d cycles (sb_link_up %02h)", mask, timeout_cycles, sb_link_up));
        finish_run();
      end
    end
  endtask

  // After a reset the old link state may still show for a few cycles, so wait until every partner in
  // the mask has seen its link restart, then until the links are up again
  task automatic wait_relinked(logic [7:0] mask, longint restarts [PORTS]);
    int waited;
    for (int p = 0; p < PORTS; p++) begin
      if (!mask[p]) continue;
      waited = 0;
      while (lp_link_resets[p] == restarts[p]) begin
        core_cycles(1);
        waited++;
        if (waited > 4000) begin
          fail($sformatf("port %0d: link not restarted after a reset", p));
          finish_run();
        end
      end
    end
    wait_links(mask, 4000);
    for (int p = 0; p < PORTS; p++) if (mask[p]) lp_reset_expected[p] = 0;
  endtask

  function automatic bit traffic_idle(logic [7:0] mask = '1);
    for (int p = 0; p < PORTS; p++) begin
      if (!mask[p]) continue;
      if (lp_busy[p] || lp_queue[p].size() != 0) return 0;
      if (gen_mode[p] != GEN_OFF && gen_remaining[p] != 0) return 0;
    end
    return sb_events.size() == 0;
  endfunction

  // All sent, acknowledged and every strict expectation met
  task automatic wait_quiet(int timeout_cycles, string what);
    int waited;
    int calm;
    waited = 0;
    calm = 0;
    while (calm < 40) begin
      core_cycles(1);
      waited++;
      if (traffic_idle() && sb_strict_pending == 0) calm++;
      else calm = 0;
      if (waited > timeout_cycles) begin
        fail($sformatf("%s: not quiet after %0d cycles, %0d expectations open", what, timeout_cycles, sb_strict_pending));
        void'(u_scoreboard.report_pending(8));
        report_busy();
        finish_run();
      end
    end
  endtask

  // As wait_quiet, for the ports of the mask alone, while other ports carry traffic
  task automatic wait_ports_idle(logic [7:0] mask, int timeout_cycles, string what);
    int waited;
    int calm;
    waited = 0;
    calm = 0;
    while (calm < 40) begin
      core_cycles(1);
      waited++;
      if (traffic_idle(mask)) calm++;
      else calm = 0;
      if (waited > timeout_cycles) begin
        fail($sformatf("%s: ports %02h not idle after %0d cycles", what, mask, timeout_cycles));
        report_busy();
        finish_run();
      end
    end
  endtask

  task automatic wait_delivered(tb_tlp tlp, int timeout_cycles, string what);
    int waited;
    waited = 0;
    while (!tlp.delivered && !tlp.ur_seen) begin
      core_cycles(1);
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("%s: %s not delivered after %0d cycles", what, tlp.describe(), timeout_cycles));
        return;
      end
    end
  endtask

  // Until the TLP's first flit is on the wire, or its last beat when whole is set
  task automatic wait_sent(tb_tlp tlp, bit whole, string what);
    int waited;
    waited = 0;
    while (whole ? tlp.t_last_beat == 0 : !tlp.sent) begin
      core_cycles(1);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("%s: %s not sent after 3000 cycles", what, tlp.describe()));
        finish_run();
      end
    end
  endtask

  task automatic send(int port, tb_tlp tlp);
    if (tlp == null) begin
      fail($sformatf("bench: no route for a TLP from port %0d", port));
      return;
    end
    tlp.src = port;
    lp_queue[port].push_back(tlp);
  endtask

  task automatic stop_generators();
    for (int p = 0; p < PORTS; p++) gen_remaining[p] = 0;
  endtask

  task automatic run_generators(int mode, logic [7:0] mask, int count);
    for (int p = 0; p < PORTS; p++) begin
      if (!mask[p]) continue;
      gen_mode[p] = mode;
      gen_remaining[p] = count;
    end
  endtask

  // Error injection on the k-th new payload flit of an idle partner
  task automatic inject(int port, int flit, int kind, int positions [$], bit must_fail, bit must_pass);
    inject_t item;
    item.flit = lp_new_flits[port] + flit;
    item.kind = kind;
    item.count = positions.size();
    for (int k = 0; k < 3; k++) begin
      item.position[k] = (k < positions.size()) ? positions[k] : 0;
      item.value[k] = 8'(1 << ((k + flit) % 8)) | 8'h10;
    end
    item.must_fail = must_fail;
    item.must_pass = must_pass;
    lp_inject[port].push_back(item);
  endtask

  task automatic inject_values(int port, int flit, int positions [$], byte unsigned values [$], bit must_fail, bit must_pass);
    inject_t item;
    item.flit = lp_new_flits[port] + flit;
    item.kind = INJECT_FIX;
    item.count = positions.size();
    for (int k = 0; k < 3; k++) begin
      item.position[k] = (k < positions.size()) ? positions[k] : 0;
      item.value[k] = (k < values.size()) ? values[k] : 8'h00;
    end
    item.must_fail = must_fail;
    item.must_pass = must_pass;
    lp_inject[port].push_back(item);
  endtask

  // Damaged bytes for a replay of the k-th new payload flit, whose replays take the sets in turn
  task automatic inject_replay(int port, int flit, int positions [$], bit must_fail, bit must_pass);
    inject_t item;
    item.flit = lp_new_flits[port] + flit;
    item.kind = INJECT_REPLAY;
    item.count = positions.size();
    for (int k = 0; k < 3; k++) begin
      item.position[k] = (k < positions.size()) ? positions[k] : 0;
      item.value[k] = 8'(1 << ((k + flit) % 8)) | 8'h20;
    end
    item.must_fail = must_fail;
    item.must_pass = must_pass;
    lp_inject[port].push_back(item);
  endtask

  // Lowest share of TLP bytes against flit capacity over the window, per mille
  function automatic int utilization(string what);
    int lowest;
    longint value;
    lowest = 1000000;
    for (int p = 0; p < PORTS; p++) begin
      if (meas_cycles[p] == 0) return 0;
      value = meas_in_bytes[p] * 16 * 1000 / (meas_cycles[p] * FLIT_TLP_BYTES);
      if (value < lowest) lowest = int'(value);
      note($sformatf("%s: port %0d carries %0d per mille into the switch", what, p, value));
      value = meas_out_bytes[p] * 16 * 1000 / (meas_cycles[p] * FLIT_TLP_BYTES);
      if (value < lowest) lowest = int'(value);
      note($sformatf("%s: port %0d carries %0d per mille out of the switch", what, p, value));
    end
    return lowest;
  endfunction

  task automatic measure_window(int cycles);
    for (int p = 0; p < PORTS; p++) begin
      meas_in_bytes[p] = 0;
      meas_out_bytes[p] = 0;
      meas_cycles[p] = 0;
    end
    meas_on = 1;
    core_cycles(cycles);
    meas_on = 0;

    // Received bytes count when their flit has passed its checks, so let the last flits finish
    core_cycles(2 * BEATS);
  endtask

  // Resets, at the minimum lengths of the specification
  function automatic real slowest_fast_clock();
    real longest;
    longest = period_ns;
    for (int p = 0; p < PORTS; p++) if (pclk_period_ns[p] > longest) longest = pclk_period_ns[p];
    return longest;
  endfunction

  function automatic real pclk_reset_ns();
    return PCLK_RESET_CYCLES * slowest_fast_clock() + 0.01;
  endfunction

  function automatic real core_reset_ns();
    real length;
    length = CORE_RESET_CYCLES * slowest_fast_clock();
    if (APB_RESET_CYCLES * APB_PERIOD_NS > length) length = APB_RESET_CYCLES * APB_PERIOD_NS;
    return length + 0.01;
  endfunction

  function automatic real apb_reset_ns();
    real length;
    length = CORE_RESET_CYCLES * period_ns;
    if (APB_RESET_CYCLES * APB_PERIOD_NS > length) length = APB_RESET_CYCLES * APB_PERIOD_NS;
    return length + 0.01;
  endfunction

  task automatic power_on();
    core_rst_n = 0;
    apb_rst_n = 0;
    pclk_rst_n = '0;
    #(core_reset_ns() + 1.0);
    #($urandom_range(900) / 1000.0);
    pclk_rst_n = '1;
    core_rst_n = 1;
    apb_rst_n = 1;
    repeat (APB_RESET_CYCLES + 1) @(posedge apb_clk);
    sb_armed = 1;
  endtask

  // A core reset also returns both copies of the registers to their defaults
  task automatic reset_core();
    restarts_at_reset = lp_link_resets;
    for (int p = 0; p < PORTS; p++) lp_reset_expected[p] = 1;
    u_scoreboard.relax_all();
    core_rst_n = 0;
    #(core_reset_ns());
    @(posedge core_clk);
    core_rst_n <= 1;
    config_defaults();
  endtask

  task automatic reset_apb();
    apb_rst_n = 0;
    #(apb_reset_ns());
    @(posedge apb_clk);
    apb_rst_n <= 1;
  endtask

  // APB transfer whose setup phase is in the first cycle after a reset; it must be refused
  task automatic first_access_refused(string what);
    logic [31:0] data;
    bit slverr;
    bit completed;
    u_apb.transfer(0, REG_ID, 32'h0, data, slverr, completed, 1);
    if (!completed || !slverr) fail($sformatf("APB access in the first cycle after %s not refused", what));
  endtask

  task automatic finish_run();
    u_scoreboard.process_events();
    for (int p = 0; p < PORTS; p++)
      if (lp_tx_gaps[p] != 0) note($sformatf("port %0d: pipe_tx_valid fell %0d times out of DOWN", p, lp_tx_gaps[p]));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  // A Nak needs an ack sequence, so a bad first payload flit after INIT1 is recovered only by the
  // replay timer. Each downstream port sends one message first, so that errors injected later are Naked.
  task automatic warm_up();
    for (int p = 0; p < PORTS; p++) if (p != cfg_upstream) send(p, make_routed(p, cfg_upstream, TYPE_MSG, 0));
    wait_quiet(2000, "warm-up");
  endtask

  // Fill the partner's credits of one class, all but leave of them, so that the next TLPs of that
  // class wait in the switch. The fillers come from every port that can reach the egress port,
  // starting with source, so that no single port's credit loop paces them.
  task automatic exhaust_credits(int egress, int cls, int source, string what, int leave = 0);
    tb_tlp fillers [$];
    tb_tlp tlp;
    byte unsigned kind;
    int from;
    lp_hold[egress][cls] = 1;
    kind = (cls == CLASS_P) ? TYPE_MSG : (cls == CLASS_NP) ? TYPE_CFGRD : TYPE_CPL;
    if (cls == CLASS_NP && egress == cfg_upstream) kind = TYPE_MRD;
    if (cls == CLASS_P && egress != cfg_upstream) kind = TYPE_MWR;
    from = source;
    while (fillers.size() < lp_buffer_hdr[egress][cls] - leave) begin
      tlp = make_routed(from, egress, kind, 4);
      if (tlp != null) begin
        fillers.push_back(tlp);
        send(from, tlp);
      end
      from = (from + 1) % PORTS;
    end
    foreach (fillers[i]) wait_delivered(fillers[i], 3000, what);
  endtask

  // Until the partner has taken a Nak for one more of its injected errors
  task automatic wait_naked(int port, longint count, string what);
    int waited;
    waited = 0;
    while (inject_failed_ok[port] == count) begin
      core_cycles(1);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("%s: no Nak on port %0d after 3000 cycles", what, port));
        finish_run();
      end
    end
  endtask

  task automatic wait_acked(tb_tlp tlp, int timeout_cycles, string what);
    int waited;
    waited = 0;
    while (!tlp.acked) begin
      core_cycles(1);
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("%s: %s not acknowledged after %0d cycles", what, tlp.describe(), timeout_cycles));
        return;
      end
    end
  endtask

  // Falls of pipe_tx_valid out of DOWN since the counts in earlier, per port. The partner has
  // already failed the run at the first fall of each port.
  function automatic void check_falls(longint earlier [PORTS], string what);
    longint falls;
    falls = 0;
    for (int p = 0; p < PORTS; p++) begin
      note($sformatf("%s: port %0d: pipe_tx_valid fell %0d times out of DOWN", what, p, lp_tx_gaps[p] - earlier[p]));
      falls += lp_tx_gaps[p] - earlier[p];
    end
    if (falls != 0) fail($sformatf("%s: pipe_tx_valid fell %0d times out of DOWN", what, falls));
    else note($sformatf("%s: pipe_tx_valid stayed high on every port", what));
  endfunction

  // Each random-traffic phase restarts the bench's random numbers from its own seed, offset by
  // +seed. +phase_seed=N replaces the stated seed, to search for another.
  function automatic void reseed(int seed, string what);
    int chosen;
    if ($value$plusargs("phase_seed=%d", chosen)) seed = chosen;
    void'($urandom(seed + bench_seed));
    note($sformatf("%s: traffic seed %0d", what, seed + bench_seed));
  endfunction

  // Random TLPs of every type on all eight ports, each partner with one corrected data byte in the
  // share fix_permille of its new payload flits, and gen_drop_permille of the TLPs dropped
  task automatic start_random_traffic(int fix_permille, int long_permille, int drop_permille);
    config_windows();
    config_bus_ranges();
    gen_long_permille = long_permille;
    gen_drop_permille = drop_permille;
    for (int p = 0; p < PORTS; p++) begin
      gen_depth[p] = 32;
      gen_dst_mask[p] = 8'hFF;
      lp_fix_permille[p] = fix_permille;
    end
    run_generators(GEN_RANDOM, '1, -1);
  endtask

  task automatic stop_random_traffic(string what);
    longint fixed;
    stop_generators();
    wait_quiet(20000, what);
    fixed = 0;
    for (int p = 0; p < PORTS; p++) begin
      fixed += lp_fixed_flits[p];
      lp_fix_permille[p] = 0;
    end
    gen_drop_permille = 0;
    gen_long_permille = 0;
    note($sformatf("%s: %0d flits with a corrected data byte in the run", what, fixed));
  endtask

  // Random TLPs of every type from every port to random destinations, as fast as the credits allow,
  // with up to 64 DW of data and one in 200 up to 4 KB. The partners fail the run at the first fall
  // of pipe_tx_valid out of DOWN, and the falls of this phase alone are reported per port.
  task automatic random_stream();
    longint gaps [PORTS];
    config_bus_ranges();
    gaps = lp_tx_gaps;
    gen_long_permille = 5;
    for (int p = 0; p < PORTS; p++) gen_depth[p] = 32;
    run_generators(GEN_RANDOM, '1, -1);
    core_cycles(5000);
    stop_generators();
    wait_quiet(20000, "random TLPs");

    check_falls(gaps, "random TLPs");
    u_scoreboard.check_splice_totals();
    check_credits('1, "random TLPs");
  endtask

  // Sustained load on every port in both directions
  task automatic test_workload();
    int figure;
    power_on();
    sb_enq_order_check = 1;
    start_links('1);
    config_windows();
    wait_links('1, 4000);
    run_generators(GEN_WORKLOAD, '1, -1);
    core_cycles(1500);
    measure_window(2000);
    stop_generators();
    figure = utilization("workload");
    $display("FIGURE link_utilization_permille %0d", figure);
    wait_quiet(8000, "workload drain");
    u_scoreboard.check_splice_totals();
    check_credits('1, "workload");
    random_stream();
  endtask

  // One uncontended transfer, from the core edge at or after the pclk edge that samples the last beat
  // of its last flit, to the core edge that samples its sb_enq_valid pulse
  task automatic measure_latency(int port, tb_tlp tlps [$], int egress, ref int worst, input string what);
    int waited;
    int total;
    int latency;
    realtime t_enq;
    realtime t_start;
    wait_quiet(3000, what);
    enq_log.delete();
    enq_log_on = 1;
    foreach (tlps[i]) send(port, tlps[i]);
    waited = 0;
    while (tlps[tlps.size() - 1].t_last_beat == 0 && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
    total = 0;
    t_enq = 0;
    waited = 0;
    while (total < tlps.size() && waited < 400) begin
      core_cycles(1);
      waited++;
      total = 0;
      foreach (enq_log[i]) begin
        if (enq_log[i].port != egress || enq_log[i].cls != tlps[0].cls) continue;
        total += enq_log[i].count;
        if (total >= tlps.size() && t_enq == 0) t_enq = enq_log[i].t;
      end
    end
    enq_log_on = 0;
    if (total < tlps.size() || tlps[tlps.size() - 1].t_last_beat == 0) begin
      fail($sformatf("%s: %0d of %0d TLPs shown on sb_enq of port %0d", what, total, tlps.size(), egress));
      return;
    end
    t_start = ($ceil((tlps[tlps.size() - 1].t_last_beat - period_ns / 2.0) / period_ns - 0.0001) + 0.5) * period_ns;
    latency = int'((t_enq - t_start) / period_ns);
    note($sformatf("%s: %0d core cycles", what, latency));
    if (latency > worst) worst = latency;
  endtask

  // Every port ends a flit with seven reads and seven completions for fourteen different queues,
  // and at once a flit with seven more for seven queues, one of them a completion with a corrected
  // data byte, so that a verdict with a fix meets the commit of the flit before while it is still
  // splicing. The Non-Posted allocations rise to 13 headers for this (16 at port 3) and the Posted
  // ones fall to 24, 1,019 cells in all.
  task automatic many_queues();
    tb_tlp tlps [$];
    longint restarts [PORTS];
    int waited;
    bit ready;
    wait_quiet(3000, "before flits for many queues");
    for (int p = 0; p < PORTS; p++) cfg_write(port_reg(p, OFS_ALLOC_P), {12'h0, 12'd256, 8'd24});
    for (int p = 0; p < PORTS; p++) if (p != 3) cfg_write(port_reg(p, OFS_ALLOC_NP), {12'h0, 12'd8, 8'd13});
    waited = 0;
    ready = 0;
    while (!ready && waited < 1000) begin
      core_cycles(1);
      waited++;
      ready = 1;
      for (int p = 0; p < PORTS; p++) if (lp_switch_avail_hdr[p][CLASS_NP] < 13) ready = 0;
    end
    if (!ready) fail("raised Non-Posted allocations not advertised within 1000 cycles");
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 1; k < PORTS; k++) tlps.push_back(make_routed(p, (p + k) % PORTS, TYPE_CFGRD, 0));
      for (int k = 1; k < PORTS; k++) tlps.push_back(make_routed(p, (p + k) % PORTS, TYPE_CPL, 0));
      for (int k = 1; k < PORTS - 1; k++) tlps.push_back(make_routed(p, (p + k) % PORTS, TYPE_CFGRD, 0));
      tlps.push_back(make_routed(p, (p + 7) % PORTS, TYPE_CPLD, 64));
      inject(p, 1, INJECT_FIX, '{120}, 0, 1);
    end
    foreach (tlps[i]) send(i / 21, tlps[i]);
    foreach (tlps[i]) wait_delivered(tlps[i], 2000, "flits for many queues");

    // With everything gone no credit is in use, so every link that restarts advertises its whole
    // allocation again, within the receive header cap
    wait_quiet(3000, "flits for many queues");
    restarts = lp_link_resets;
    for (int p = 0; p < PORTS; p++) lp_restart[p] = 1;
    wait_relinked('1, restarts);
    waited = 0;
    ready = 0;
    while (!ready && waited < 300) begin
      core_cycles(1);
      waited++;
      ready = sources_credits_back('1);
    end
    check_credits('1, "links restarted after flits for many queues");
  endtask

  // Every partner takes no beats while six completions come to its port and its own request to
  // itself is dropped, so that the Unsupported Request completion waits behind units in the landing
  // buffer. Once the partner takes beats again, the completion must go out between two TLPs.
  task automatic ur_behind_stall();
    tb_tlp requests [$];
    wait_quiet(3000, "before requests dropped behind a stalled link");
    for (int p = 0; p < PORTS; p++) lp_ready_gap_permille[p] = 1000;
    for (int p = 0; p < PORTS; p++) for (int i = 0; i < 6; i++) send((p + 1) % PORTS, make_routed((p + 1) % PORTS, p, TYPE_CPLD, 48));
    core_cycles(100);
    for (int p = 0; p < PORTS; p++) begin
      requests.push_back(make_tlp(TYPE_CFGRD, 0, {48'h0, cfg_secondary[p], 8'h00}));
      send(p, requests[$]);
    end
    core_cycles(200);
    for (int p = 0; p < PORTS; p++) lp_ready_gap_permille[p] = 0;
    foreach (requests[i]) wait_delivered(requests[i], 1000, "request dropped behind a stalled link");
  endtask

  // Every port but the upstream one ends two flits in a row with a list of one TLP, another of
  // one and a third of five messages, so that the third list of a flit holds five TLPs under
  // either flit tag. The second flit begins with the end of a completion that the first started.
  task automatic lists_of_five();
    tb_tlp tlps [$];
    wait_quiet(3000, "before lists of five");
    for (int p = 1; p < PORTS; p++) begin
      tlps = {make_routed(p, (p + 1) % PORTS, TYPE_CFGRD, 0), make_routed(p, (p + 2) % PORTS, TYPE_CPL, 0)};
      repeat (5) tlps.push_back(make_routed(p, 0, TYPE_MSG, 0));
      tlps.push_back(make_routed(p, (p + 3) % PORTS, TYPE_CPLD, 192));
      tlps.push_back(make_routed(p, (p + 4) % PORTS, TYPE_CFGRD, 0));
      repeat (5) tlps.push_back(make_routed(p, 0, TYPE_MSG, 0));
      foreach (tlps[i]) send(p, tlps[i]);
    end
    wait_quiet(3000, "lists of five");
  endtask

  // Port 3 ends one flit with fourteen reads, two to each other port, so that the flit's TLPs go to
  // seven queues. Every read must reach its queue within the latency bound.
  task automatic reads_to_seven_ports(ref int worst);
    tb_tlp tlps [$];
    int egress [$];
    int seen [PORTS];
    int latency [PORTS];
    int waited;
    int done;
    realtime t_start;
    for (int p = 0; p < PORTS; p++) begin
      if (p == 3 || p == cfg_upstream) continue;
      cfg_write(port_reg(p, OFS_MEM_BASE_HI), 32'h10 * (p + 1));
      cfg_write(port_reg(p, OFS_MEM_LIMIT_HI), 32'h10 * (p + 1) + 32'h8);
    end
    wait_quiet(3000, "before reads to seven ports");
    for (int k = 1; k < PORTS; k++) begin
      repeat (2) tlps.push_back(make_routed(3, (3 + k) % PORTS, TYPE_MRD, 0));
      egress.push_back((3 + k) % PORTS);
    end
    enq_log.delete();
    enq_log_on = 1;
    foreach (tlps[i]) send(3, tlps[i]);
    waited = 0;
    while (tlps[$].t_last_beat == 0 && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
    done = 0;
    waited = 0;
    while (done < egress.size() && waited < 400) begin
      core_cycles(1);
      waited++;
      done = 0;
      foreach (egress[i]) begin
        seen[egress[i]] = 0;
        foreach (enq_log[j]) begin
          if (enq_log[j].port != egress[i] || enq_log[j].cls != CLASS_NP) continue;
          seen[egress[i]] += enq_log[j].count;
          if (seen[egress[i]] >= 2) begin
            done++;
            break;
          end
        end
      end
    end
    enq_log_on = 0;
    if (tlps[$].t_last_beat == 0) begin
      fail("reads to seven ports: flit not sent");
      return;
    end
    t_start = ($ceil((tlps[$].t_last_beat - period_ns / 2.0) / period_ns - 0.0001) + 0.5) * period_ns;
    foreach (egress[i]) begin
      seen[egress[i]] = 0;
      latency[egress[i]] = -1;
      foreach (enq_log[j]) begin
        if (enq_log[j].port != egress[i] || enq_log[j].cls != CLASS_NP) continue;
        seen[egress[i]] += enq_log[j].count;
        if (seen[egress[i]] >= 2) begin
          latency[egress[i]] = int'((enq_log[j].t - t_start) / period_ns);
          break;
        end
      end
      if (latency[egress[i]] < 0) begin
        fail($sformatf("reads to seven ports: %0d of 2 reads shown on sb_enq of port %0d", seen[egress[i]], egress[i]));
        continue;
      end
      note($sformatf("reads to seven ports: port %0d after %0d core cycles", egress[i], latency[egress[i]]));
      if (latency[egress[i]] > worst) worst = latency[egress[i]];
      if (latency[egress[i]] > LATENCY_BOUND_CYCLES)
        fail($sformatf("reads to seven ports: reads for port %0d queued after %0d core cycles, bound %0d", egress[i],
                       latency[egress[i]], LATENCY_BOUND_CYCLES));
    end
  endtask

  task automatic test_latency();
    int worst;
    tb_tlp tlps [$];
    power_on();
    sb_enq_order_check = 1;
    start_links('1);
    config_bus_ranges();
    cfg_write(port_reg(3, OFS_ALLOC_NP), {12'h0, 12'd8, 8'd16});
    wait_links('1, 4000);
    worst = 0;
    for (int p = 1; p < PORTS; p++) begin
      tlps = {make_routed(p, 0, TYPE_MWR, 4)};
      measure_latency(p, tlps, 0, worst, $sformatf("20-byte write from port %0d", p));
    end
    tlps = {make_routed(4, 0, TYPE_MRD, 0)};
    measure_latency(4, tlps, 0, worst, "read from port 4");
    tlps = {make_routed(5, 0, TYPE_MSG, 0)};
    measure_latency(5, tlps, 0, worst, "message from port 5");
    tlps = {make_routed(2, 0, TYPE_MWR, 512)};
    measure_latency(2, tlps, 0, worst, "528-byte write from port 2");
    tlps = {make_routed(6, 0, TYPE_MWR, 4096)};
    measure_latency(6, tlps, 0, worst, "4 KB write from port 6");
    lp_lead_nops[7] = 40;
    tlps = {make_routed(7, 0, TYPE_MWR, 256)};
    measure_latency(7, tlps, 0, worst, "write across a flit boundary from port 7");
    tlps = {make_routed(0, 1, TYPE_CPL, 0)};
    measure_latency(0, tlps, 1, worst, "completion from port 0 to port 1");
    tlps = {make_routed(0, 7, TYPE_CPLD, 256)};
    measure_latency(0, tlps, 7, worst, "256-byte completion from port 0 to port 7");
    tlps.delete();
    for (int i = 0; i < 14; i++) tlps.push_back(make_routed(3, 0, TYPE_MRD, 0));
    measure_latency(3, tlps, 0, worst, "flit that ends 14 reads from port 3");
    reads_to_seven_ports(worst);
    $display("FIGURE queue_latency_cycles %0d", worst);
    lists_of_five();
    many_queues();
    ur_behind_stall();
    wait_quiet(3000, "latency drain");
    u_scoreboard.check_splice_totals();
    check_credits('1, "latency");
  endtask

  // Error features of every partition, all ports at once. Each partition decodes its own flits,
  // owns its own byte-fix entries and numbers its own cells, and each egress port applies the fixes
  // of the cells that it reads.
  task automatic errors_on_every_port(ref int expected_fail [PORTS]);
    tb_tlp held [$];
    tb_tlp refused [$];
    tb_tlp tlps [$];
    longint naked [PORTS];
    int egress;
    wait_quiet(3000, "before the errors on every port");

    // Both byte-fix entries of every port held by completions that wait for credits at port 3
    // (port 4 for port 3's own), so that a fixed cell in the next flit of the port finds no entry
    exhaust_credits(3, CLASS_C, 0, "Completion credits of port 3 held");
    exhaust_credits(4, CLASS_C, 3, "Completion credits of port 4 held");
    for (int p = 0; p < PORTS; p++) begin
      inject(p, 0, INJECT_FIX, '{100, 150}, 0, 1);
      held.push_back(make_routed(p, (p == 3) ? 4 : 3, TYPE_CPLD, 240));
      send(p, held[$]);
    end
    foreach (held[i]) wait_acked(held[i], 2000, "fixed cells that hold both entries");
    for (int p = 0; p < PORTS; p++) begin
      naked[p] = inject_failed_ok[p];
      inject(p, 0, INJECT_FIX, '{40}, 1, 0);
      refused.push_back(make_routed(p, (p == 3) ? 4 : 3, TYPE_CPLD, 64));
      send(p, refused[$]);
      expected_fail[p]++;
    end
    for (int p = 0; p < PORTS; p++) wait_naked(p, naked[p], "fixed cell with both entries of its port held");
    core_cycles(50);
    foreach (held[i]) if (held[i].delivered) fail($sformatf("%s left without Completion credits", held[i].describe()));
    lp_hold[3][CLASS_C] = 0;
    lp_hold[4][CLASS_C] = 0;
    foreach (held[i]) wait_delivered(held[i], 2000, "fixed cells held for credits");

    // Once their cells have left, both entries are free again. Cells 1 and 2 are fixed, and every
    // egress port sends two fixed cells back to back.
    wait_quiet(3000, "held fixed cells");
    tlps.delete();
    for (int p = 0; p < PORTS; p++) begin
      egress = (p + 3) % PORTS;
      inject(p, 0, INJECT_FIX, '{100, 150}, 0, 1);
      tlps.push_back(make_routed(p, egress, TYPE_CPLD, 240));
      send(p, tlps[$]);
    end
    foreach (tlps[i]) wait_delivered(tlps[i], 2000, "two fixed cells from every port");

    // A corrected byte 237, then a corrected byte 236, each of which leaves the raw sequence
    // number out of order while the corrected one is in order
    wait_quiet(3000, "two fixed cells from every port");
    for (int p = 0; p < PORTS; p++) begin
      inject(p, 0, INJECT_FIX, '{237}, 0, 1);
      inject(p, 1, INJECT_FIX, '{236}, 0, 1);
      send(p, make_routed(p, (p + 5) % PORTS, TYPE_CPLD, 480));
    end

    // Two bad bytes in the FEC check bytes of one codeword, on every port and in each codeword.
    // The CRC still matches, but the syndromes point past the end of the codeword, so the flit is
    // uncorrectable and must be rejected.
    for (int k = 0; k < 3; k++) begin
      wait_quiet(3000, "before uncorrectable check bytes on every port");
      for (int p = 0; p < PORTS; p++) begin
        inject_values(p, 0, '{250 + k, 253 + k}, '{8'h01, 8'h02}, 1, 0);
        send(p, make_routed(p, (p + 6) % PORTS, TYPE_CPLD, 64));
        expected_fail[p]++;
      end
    end
    wait_quiet(3000, "uncorrectable check bytes on every port");

    // A 68-byte completion behind one NOP ends with two units in one beat, the fourth unit of
    // cell 0 and the only unit of cell 1. The byte fixed in the second one belongs to cell 1.
    for (int p = 0; p < PORTS; p++) begin
      lp_lead_nops[p] = 1;
      inject(p, 0, INJECT_FIX, '{68}, 0, 1);
      send(p, make_routed(p, (p + 2) % PORTS, TYPE_CPLD, 52));
    end
    wait_quiet(3000, "fixed byte in a cell that starts in the last beat of a TLP");

    // A flit cut short and followed by an idle flit. The idle flit's first beats have zero
    // syndromes, and the cut flit must still be Naked at once, not left to the replay timer.
    for (int p = 0; p < PORTS; p++) begin
      naked[p] = inject_failed_ok[p];
      inject(p, 0, INJECT_TRUNCATE, '{10}, 1, 0);
      send(p, make_routed(p, (p + 1) % PORTS, TYPE_CPLD, 48));
      expected_fail[p]++;
    end
    for (int p = 0; p < PORTS; p++) wait_naked(p, naked[p], "flit cut short before an idle flit");
    wait_quiet(3000, "flit cut short before an idle flit");
  endtask

  // Port 5's partner rejects a flit of a 1 KB completion and its Nak comes with a correctable
  // error in byte 238, which leaves the raw ack sequence two ahead. Only the corrected DLP is
  // used, so the switch must replay from the rejected flit.
  task automatic corrected_nak_sequence();
    longint rejected;
    tb_tlp tlp;
    wait_quiet(3000, "before a Nak with a corrected ack sequence");
    rejected = lp_rx_bad[5];
    lp_rx_corrupt[5] = 1;
    lp_nak_ack_fix[5] = 1;
    tlp = make_routed(1, 5, TYPE_CPLD, 1024);
    send(1, tlp);
    wait_delivered(tlp, 3000, "completion replayed after a Nak with a corrected ack sequence");
    if (lp_rx_bad[5] - rejected != 1)
      fail($sformatf("port 5 rejected %0d flits of the switch, expected 1", lp_rx_bad[5] - rejected));
    if (lp_nak_ack_fix[5]) fail("bench: port 5 sent no Nak with a corrected ack sequence");
    wait_quiet(3000, "Nak with a corrected ack sequence");
  endtask

  // FEC and CRC errors, replay, byte fixes and their limits
  task automatic test_errors();
    tb_tlp tlp;
    tb_tlp first;
    tb_tlp first_writes [$];
    longint first_passed [PORTS];
    longint restarts [PORTS];
    tb_tlp resumed [$];
    int expected_fail [PORTS];
    logic [31:0] value;
    longint naked;
    longint naks;
    check_codec_vectors();
    power_on();
    sb_enq_order_check = 1;

    // A smaller Completion buffer at every partner, so that its credits are used up with fewer fillers
    for (int p = 0; p < PORTS; p++) lp_buffer_hdr[p][CLASS_C] = 16;

    // After the power-on reset, the first TLP from ports 1, 4 and 7 is a write with a fixed byte in
    // its cell 0, which is open at the end of the first payload flit
    restarts = lp_link_resets;
    start_links('1);
    fixed_first_cells(8'h92, restarts, first_writes, first_passed);
    config_bus_ranges();
    wait_links('1, 4000);
    check_fixed_first_cells(first_writes, first_passed, "fixed first cell after the power-on reset");
    wait_quiet(3000, "fixed first cells after the power-on reset");
    warm_up();
    for (int p = 0; p < PORTS; p++) expected_fail[p] = 0;

    // The single-port cases run in groups with one case per port, since each partition decodes,
    // judges and rewinds its own flits. Their TLPs all go to port 0.
    wait_quiet(3000, "errors");

    // CRC error in a payload flit
    inject(1, 0, INJECT_CRC, '{100}, 1, 0);
    send(1, make_routed(1, 0, TYPE_MWR, 512));
    expected_fail[1]++;

    // Bad flit in the middle of a 4 KB write
    inject(2, 8, INJECT_CRC, '{50}, 1, 0);
    send(2, make_routed(2, 0, TYPE_MWR, 4096));
    expected_fail[2]++;

    // Corrected payload bytes
    inject(3, 0, INJECT_FIX, '{100}, 0, 1);
    inject(3, 1, INJECT_FIX, '{7, 8}, 0, 1);
    send(3, make_routed(3, 0, TYPE_MWR, 512));

    // Corrected Length byte and address byte
    inject(4, 0, INJECT_FIX, '{2}, 1, 0);
    send(4, make_routed(4, 0, TYPE_MWR, 512));
    expected_fail[4]++;
    inject(5, 0, INJECT_FIX, '{8}, 1, 0);
    send(5, make_routed(5, 0, TYPE_MWR, 512));
    expected_fail[5]++;

    // Corrected NOP byte
    lp_lead_nops[6] = 2;
    inject(6, 0, INJECT_FIX, '{1}, 1, 0);
    send(6, make_routed(6, 0, TYPE_MWR, 64));
    expected_fail[6]++;

    // Three fixed cells in one flit
    inject(7, 0, INJECT_FIX, '{30, 100, 170}, 1, 0);
    send(7, make_routed(7, 0, TYPE_MWR, 512));
    expected_fail[7]++;
    wait_quiet(3000, "first group of single-port errors");

    // Corrections in the data link payload and the CRC never make a flit bad
    inject(2, 0, INJECT_FIX, '{240, 245}, 0, 1);
    send(2, make_routed(2, 0, TYPE_MWR, 128));

    // A flit cut short by the next start
    inject(1, 0, INJECT_TRUNCATE, '{10}, 1, 0);
    send(1, make_routed(1, 0, TYPE_MWR, 512));
    expected_fail[1]++;

    // Uncorrectable codeword
    inject(5, 0, INJECT_FIX, '{30, 33}, 1, 0);
    send(5, make_routed(5, 0, TYPE_MWR, 256));
    expected_fail[5]++;

    // Two corrected flits in one cell of a 4 KB write with three fixes in all are taken, and the
    // second names the entry of cell 3 again. A fixed cell in the third flit takes the port's
    // other entry, so a fixed cell in the fourth finds none and is Naked.
    inject(3, 0, INJECT_FIX, '{198, 199}, 0, 1);
    inject(3, 1, INJECT_FIX, '{3}, 0, 1);
    inject(3, 2, INJECT_FIX, '{100}, 0, 1);
    inject(3, 3, INJECT_FIX, '{150}, 1, 0);
    send(3, make_routed(3, 0, TYPE_MWR, 4096));
    expected_fail[3]++;

    // Two corrected flits in one cell, the second with a fourth fix for cell 3
    naked = inject_failed_ok[6];
    inject(6, 0, INJECT_FIX, '{198, 199, 200}, 0, 1);
    inject(6, 1, INJECT_FIX, '{3}, 1, 0);
    send(6, make_routed(6, 0, TYPE_MWR, 4096));
    expected_fail[6]++;

    // More fixed cells than free entries. Cell 3 keeps one entry until the write leaves, the next
    // fixed cell takes the other and a third is Naked. Flits that went out before the replay are
    // discarded unjudged, so these errors go into new flits after it.
    wait_naked(6, naked, "fourth fix in one cell");
    inject(6, 1, INJECT_FIX, '{50}, 0, 1);
    inject(6, 4, INJECT_FIX, '{20}, 1, 0);
    expected_fail[6]++;
    wait_quiet(3000, "second group of single-port errors");

    // Corrected bytes 236 and 237 leave the raw sequence number out of order, and the corrected
    // one is in order
    inject(2, 0, INJECT_FIX, '{236, 237}, 0, 1);
    send(2, make_routed(2, 0, TYPE_MWR, 128));

    // A cell resumed after a bad flit, with three units kept
    lp_lead_nops[3] = 12;
    inject(3, 1, INJECT_CRC, '{60}, 1, 0);
    send(3, make_routed(3, 0, TYPE_MWR, 1024));
    expected_fail[3]++;
    wait_quiet(3000, "third group of single-port errors");

    // A corrected flit ahead of the expected sequence, between a bad flit and its replay, is
    // discarded, and the replay is taken at once
    naks = lp_naks[2];
    inject(2, 0, INJECT_CRC, '{60}, 1, 0);
    inject(2, 1, INJECT_FIX, '{50}, 0, 0);
    send(2, make_routed(2, 0, TYPE_MWR, 1024));
    expected_fail[2]++;
    wait_quiet(3000, "corrected flit ahead of the expected sequence");
    if (lp_naks[2] - naks != 1)
      fail($sformatf("port 2: %0d Naks for one bad flit, so its replay behind a corrected flit was rejected",
                     lp_naks[2] - naks));

    // Entries held by a TLP that waits for credits
    exhaust_credits(0, CLASS_P, 1, "byte-fix entries held");
    inject(7, 0, INJECT_FIX, '{30, 100}, 0, 1);
    first = make_routed(7, 0, TYPE_MWR, 512);
    send(7, first);
    wait_acked(first, 1000, "write holding both entries");
    inject(7, 0, INJECT_FIX, '{40}, 1, 0);
    tlp = make_routed(7, 0, TYPE_MWR, 64);
    send(7, tlp);
    wait_acked(tlp, 1000, "write finding no free entry");
    expected_fail[7]++;
    core_cycles(100);
    if (first.delivered) fail("write holding both byte-fix entries left without credits");
    lp_hold[0][CLASS_P] = 0;

    // A cell resumed with two kept units while the other ports load the core. A 76-byte write puts
    // units 8 and 9 of the 1 KB write in the good flit and units 10 and 11 in the bad one, and more
    // writes from port 5 follow it through the same assembly buffer.
    wait_quiet(3000, "byte-fix entries held");
    for (int p = 0; p < PORTS; p++) begin
      if (p == 5) continue;
      gen_mode[p] = GEN_FIXED;
      gen_kind[p] = (p == 0) ? TYPE_CPLD : TYPE_MWR;
      gen_data_bytes[p] = 128;
      gen_dst[p] = (p == 0) ? -1 : 0;
      gen_dst_mask[p] = 8'hDE;
      gen_remaining[p] = 24;
    end
    core_cycles(100);
    inject(5, 1, INJECT_CRC, '{60}, 1, 0);
    resumed = {make_routed(5, 0, TYPE_MWR, 60), make_routed(5, 0, TYPE_MWR, 1024)};
    for (int i = 0; i < 4; i++) resumed.push_back(make_routed(5, 0, TYPE_MWR, 48));
    foreach (resumed[i]) send(5, resumed[i]);
    expected_fail[5]++;
    foreach (resumed[i]) wait_delivered(resumed[i], 3000, "cell resumed with two kept units");
    if (resumed[1].first_flit != resumed[0].first_flit)
      fail($sformatf("bench: the 1 KB write starts in flit %0d, not at byte 76 of flit %0d", resumed[1].first_flit,
                     resumed[0].first_flit));

    // A fixed cell through every egress port at once, since each applies the fixes of the cells
    // that it reads
    wait_quiet(3000, "cell resumed with two kept units");
    resumed.delete();
    for (int d = 0; d < PORTS; d++) begin
      inject((d + 1) % PORTS, 0, INJECT_FIX, '{40 + 8 * d}, 0, 1);
      resumed.push_back(make_routed((d + 1) % PORTS, d, TYPE_CPLD, 128));
      send((d + 1) % PORTS, resumed[$]);
    end
    foreach (resumed[i]) wait_delivered(resumed[i], 1000, "fixed cell through an egress port");

    // A corrected DLP byte and then an uncorrectable codeword on every port, since each partition
    // decodes its own flits
    wait_quiet(3000, "fixed cells through the egress ports");
    for (int p = 0; p < PORTS; p++) begin
      inject(p, 0, INJECT_FIX, '{240}, 0, 1);
      inject(p, 1, INJECT_FIX, '{30, 33}, 1, 0);
      send(p, (p == 0) ? make_routed(0, 1, TYPE_CPLD, 512) : make_routed(p, 0, TYPE_MWR, 512));
      expected_fail[p]++;
    end

    errors_on_every_port(expected_fail);
    corrected_nak_sequence();

    // Flits of the switch that we reject are replayed. The completion is 1 KB, which is what the
    // default Completion allocation of port 0 allows.
    wait_quiet(3000, "corrected DLP and uncorrectable codeword on every port");
    value = lp_rx_bad[4];
    lp_rx_corrupt[4] = 2;
    send(0, make_routed(0, 4, TYPE_CPLD, 1024));
    send(0, make_routed(0, 4, TYPE_CPL, 0));
    wait_quiet(3000, "replay by the switch");
    if (lp_rx_bad[4] - value != 2) fail($sformatf("port 4 rejected %0d flits of the switch, expected 2", lp_rx_bad[4] - value));
    if (lp_rx_corrupt[4] != 0) fail("the switch sent too few payload flits to port 4");

    // A rejected flit from each replay SRAM, slots 0 to 15 and then 16 to 31. Completions from six
    // ports at once bring the switch's sequence to the next SRAM within a few rounds.
    for (int bank = 0; bank < 2; bank++) begin
      value = lp_rx_bad[4];
      lp_rx_corrupt_bank[4] = bank;
      for (int i = 0; i < 6 && lp_rx_corrupt_bank[4] >= 0; i++) begin
        resumed.delete();
        for (int p = 0; p < PORTS; p++) if (p != 0 && p != 4) resumed.push_back(make_routed(p, 4, TYPE_CPLD, 256));
        foreach (resumed[k]) send(resumed[k].src, resumed[k]);
        foreach (resumed[k]) wait_delivered(resumed[k], 3000, "completions until a flit of a replay SRAM is rejected");
      end
      wait_quiet(3000, "replay from either SRAM");
      if (lp_rx_corrupt_bank[4] >= 0 || lp_rx_bad[4] - value != 1)
        fail($sformatf("port 4 rejected %0d flits of the switch with sequence bit 4 at %0d, expected 1", lp_rx_bad[4] - value,
                       bank));
    end

    // A stuck lane bit that the FEC corrects in every flit, in a CRC byte and in both bytes that hold
    // the sequence number
    wait_quiet(3000, "before a stuck lane bit");
    stuck_bit_replay(242, 20, 1, expected_fail);
    stuck_bit_replay(236, 40, 0, expected_fail);
    stuck_bit_replay(237, 40, 0, expected_fail);
    fix_of_dropped_write(expected_fail);
    fix_held_at_restart();
    late_verdicts_behind_backlog(expected_fail);
    fixes_of_freed_cells();

    // Every injected error was Naked, and counted
    for (int p = 0; p < PORTS; p++) begin
      if (inject_failed_ok[p] != expected_fail[p])
        fail($sformatf("port %0d: %0d injected errors Naked, expected %0d", p, inject_failed_ok[p], expected_fail[p]));
      u_apb.read(port_reg(p, OFS_BAD_FLIT_COUNT), value);
      if (expected_fail[p] == 0 && value != 0) fail($sformatf("port %0d: BAD_FLIT_COUNT %0d with no errors", p, value));
      if (value < expected_fail[p])
        fail($sformatf("port %0d: BAD_FLIT_COUNT %0d, at least %0d expected", p, value, expected_fail[p]));
    end
    u_apb.write(port_reg(5, OFS_BAD_FLIT_COUNT), 32'h0);
    u_apb.expect_value(port_reg(5, OFS_BAD_FLIT_COUNT), 32'h0);
    u_scoreboard.check_splice_totals();
    check_credits('1, "errors");

    // After the counter checks, since a corrected flit that finds no free byte-fix entry is Naked
    fixes_and_drops_in_random_traffic(PACE_DROPS_SEED, 10000);
  endtask

  // Random TLPs with a corrected data byte in 40% of the partners' new payload flits and 15% of the
  // TLPs dropped, writes and reads alike. Every link stays up, so pipe_tx_valid must never fall.
  task automatic fixes_and_drops_in_random_traffic(int seed, int cycles);
    longint gaps [PORTS];
    string what;
    what = "corrected bytes and drops in random TLPs";
    wait_quiet(3000, $sformatf("before %s", what));
    reseed(seed, what);
    gaps = lp_tx_gaps;
    start_random_traffic(400, 5, 150);
    core_cycles(cycles);
    stop_random_traffic(what);
    check_falls(gaps, what);
    u_scoreboard.check_splice_totals();
    check_credits('1, what);
  endtask

  // Port 1's partner flips bit 0 of one byte in every flit it sends, which the FEC corrects each
  // time. One payload flit of a burst of writes is uncorrectable: the last one when last is set,
  // so that only idle flits follow it, else the third, so that payload flits follow it before
  // the Nak comes back. The first replay is corrected like every other flit and must be taken,
  // so the writes arrive after one Nak and the few repeats of the round trip.
  task automatic stuck_bit_replay(int position, int writes, bit last, ref int expected_fail [PORTS]);
    tb_tlp burst [$];
    tb_tlp tlp;
    longint naks;
    longint replays;
    int bytes;
    int waited;
    int missing;
    string what;
    what = $sformatf("stuck bit in byte %0d", position);
    lp_stuck_byte[1] = position;
    lp_stuck_mask[1] = 8'h01;
    core_cycles(64);
    naks = lp_naks[1];
    replays = lp_replayed_flits[1];

    // 80-byte writes pack back to back, so the burst fills ceil(80 * writes / 236) flits
    bytes = 80 * writes;
    inject(1, last ? (bytes + 235) / 236 - 1 : 2, INJECT_FIX, '{30, 33}, 1, 0);
    expected_fail[1]++;
    for (int i = 0; i < writes; i++) begin
      tlp = make_routed(1, 0, TYPE_MWR, 64);
      burst.push_back(tlp);
      send(1, tlp);
    end

    waited = 0;
    do begin
      core_cycles(1);
      waited++;
      missing = 0;
      foreach (burst[i]) if (!burst[i].delivered) missing++;
    end while (missing != 0 && waited < 3000);
    if (missing != 0)
      fail($sformatf("%s: %0d of %0d writes not delivered after 3000 cycles, %0d Naks and %0d replayed flits", what,
                     missing, writes, lp_naks[1] - naks, lp_replayed_flits[1] - replays));
    else if (lp_naks[1] - naks > 6)
      fail($sformatf("%s: %0d Naks for one bad flit", what, lp_naks[1] - naks));
    note($sformatf("%s: %0d Naks, %0d replayed flits", what, lp_naks[1] - naks, lp_replayed_flits[1] - replays));

    lp_stuck_byte[1] = -1;
    wait_quiet(4000, what);
  endtask

  // Late verdicts behind a backlog, on ports 1, 3, 5 and 7 in turn. The partner flips bit 0 of
  // byte 236 in every flit, so each flit is corrected and judged a few cycles after it ends, and the
  // third flit of 40 back-to-back 80-byte writes is uncorrectable. The flits dropped until its replay leave their verdict entries
  // in the unit store, the replay adds its kept units, and the writes that follow need 0.92 units a
  // cycle, so the store keeps a backlog behind a full ingress FIFO for several flits. The verdict of
  // each corrected flit then comes after the next flit has ended, and a good flit must still be
  // taken unless the store refuses one of its units. The bench cannot see a refusal, so each case
  // allows one Nak beyond the bad flit's own, for a replay that meets the store still full. A
  // second refusal would need the backlog to grow again, and with one port writing it only
  // shrinks, since the core side takes a unit every cycle against the 0.92 that arrive.
  task automatic late_verdicts_behind_backlog(ref int expected_fail [PORTS]);
    tb_tlp burst [$];
    longint naks;
    longint replays;
    int waited;
    int missing;
    string what;
    wait_quiet(3000, "before late verdicts behind a backlog");
    config_windows();

    for (int port = 1; port < PORTS; port += 2) begin
      what = $sformatf("late verdicts behind a backlog on port %0d", port);
      lp_stuck_byte[port] = 236;
      lp_stuck_mask[port] = 8'h01;
      core_cycles(64);
      naks = lp_naks[port];
      replays = lp_replayed_flits[port];
      inject(port, 2, INJECT_FIX, '{30, 33}, 1, 0);
      expected_fail[port]++;
      burst.delete();
      for (int i = 0; i < 40; i++) begin
        burst.push_back(make_routed(port, (port + 1) % PORTS, TYPE_MWR, 64));
        send(port, burst[$]);
      end

      waited = 0;
      do begin
        core_cycles(1);
        waited++;
        missing = 0;
        foreach (burst[i]) if (!burst[i].delivered) missing++;
      end while (missing != 0 && waited < 3000);
      if (missing != 0)
        fail($sformatf("%s: %0d of 40 writes not delivered after 3000 cycles, %0d Naks", what, missing,
                       lp_naks[port] - naks));
      else if (lp_naks[port] - naks > 2)
        fail($sformatf("%s: %0d Naks for one bad flit, so good flits were rejected", what, lp_naks[port] - naks));
      note($sformatf("%s: %0d Naks, %0d replayed flits", what, lp_naks[port] - naks, lp_replayed_flits[port] - replays));

      lp_stuck_byte[port] = -1;
      wait_quiet(4000, what);
    end
  endtask

  // Port p sends write X (260 bytes, five cells), which the switch drops, and right behind it
  // completion Y (156 bytes, three cells) to another port. Flit A ends with X's first bytes, and flit
  // B carries the rest of X, with corrected bytes 150 to 152 of X (cell 2, offsets 22 to 24, one in
  // each codeword), and then the first y_in_b bytes of Y, so that Y's cell 0 is complete in B and Y
  // is still open at B's verdict. The top frees X's later cells as it takes them, so Y's cell 0 can
  // take the number of X's cell 2 before the verdict names that cell with its fix. The fix then
  // belongs to no cell, and Y must arrive intact.
  //
  // Which number Y's cell 0 takes depends on the free counts of the quads and on when the cells are
  // taken. Before X, one-cell completions are held for credits at two other ports in the order of
  // the plan, and those marked r are let go again, so each case meets its own free-pool order.
  task automatic fix_of_freed_cell(int port, int egress, int keep_port, int free_port, string plan, int y_in_b);
    tb_tlp dropped;
    tb_tlp kept;
    tb_tlp held [$];
    tb_tlp freed [$];
    tb_tlp tlp;
    logic [63:0] address;
    int start;
    int position;
    string what;
    what = $sformatf("fix of a freed cell on port %0d", port);
    wait_quiet(3000, $sformatf("before the %s", what));

    // Free counts of the quads
    exhaust_credits(keep_port, CLASS_C, port, $sformatf("%s: Completion credits of port %0d held", what, keep_port));
    exhaust_credits(free_port, CLASS_C, port, $sformatf("%s: Completion credits of port %0d held", what, free_port));
    foreach (plan[i]) begin
      tlp = make_routed(port, (plan[i] == "k") ? keep_port : free_port, TYPE_CPLD, 4);
      if (plan[i] == "k") held.push_back(tlp);
      else freed.push_back(tlp);
      send(port, tlp);
      wait_acked(tlp, 1000, $sformatf("%s: held completion", what));
      core_cycles(30);
    end
    lp_hold[free_port][CLASS_C] = 0;
    foreach (freed[i]) wait_delivered(freed[i], 1000, $sformatf("%s: released completion", what));
    core_cycles(50);

    // X and Y across flits A, B and C
    address = (port == cfg_upstream) ? 64'h0000_00F0_0000_1000 : cfg_base[port] + 64'h1000;
    dropped = make_tlp(TYPE_MWR, 244, address);
    dropped.src = port;
    if (route_tlp(dropped) >= 0 && route_tlp(dropped) != port) fail($sformatf("bench: %s is routed", dropped.describe()));
    kept = make_routed(port, egress, TYPE_CPLD, 140);
    start = 2 * FLIT_TLP_BYTES - dropped.length() - y_in_b;
    position = 150 - (FLIT_TLP_BYTES - start);
    lp_lead_nops[port] = start / 4;
    inject(port, 1, INJECT_FIX, '{position, position + 1, position + 2}, 0, 1);
    send(port, dropped);
    send(port, kept);
    wait_delivered(kept, 3000, what);
    if (dropped.last_flit != dropped.first_flit + 1 || kept.first_flit != dropped.last_flit || kept.last_flit != kept.first_flit + 1)
      fail($sformatf("bench: %s: X in flits %0d to %0d and Y in %0d to %0d", what, dropped.first_flit, dropped.last_flit,
                     kept.first_flit, kept.last_flit));

    lp_hold[keep_port][CLASS_C] = 0;
    foreach (held[i]) wait_delivered(held[i], 1000, $sformatf("%s: held completion", what));
    wait_quiet(3000, what);
  endtask

  task automatic fixes_of_freed_cells();
    fix_of_freed_cell(0, 1, 3, 5, "k", 68);
    fix_of_freed_cell(2, 6, 4, 7, "krk", 120);
    fix_of_freed_cell(5, 2, 1, 6, "rk", 64);
    fix_of_freed_cell(7, 4, 3, 2, "kkk", 100);
    fix_of_freed_cell(3, 0, 6, 1, "rrk", 100);
    fix_of_freed_cell(1, 7, 5, 4, "kkkrk", 100);
  endtask

  // Lowered allocations are not taken back from a running link, so every link restarts after the
  // writes and then advertises exactly the new allocations, within the receive header cap
  task automatic set_allocations_relinked(logic [31:0] allocations [PORTS][3]);
    longint restarts [PORTS];
    int waited;
    alloc_check = 0;
    for (int p = 0; p < PORTS; p++) for (int c = 0; c < 3; c++) cfg_write(port_reg(p, OFS_ALLOC_P + 12'(4 * c)), allocations[p][c]);
    restarts = lp_link_resets;
    for (int p = 0; p < PORTS; p++) lp_restart[p] = 1;
    wait_relinked('1, restarts);
    waited = 0;
    while (!sources_credits_back('1) && waited < 300) begin
      core_cycles(1);
      waited++;
    end
    check_credits('1, "links restarted with new allocations");
    alloc_check = 1;
  endtask

  // Non-Posted allocations that add up to 255 headers (36 on seven ports, 3 on port 3), all sources
  // send their reads to port 3, where one write waits for a Posted credit. Every read must be
  // committed behind that write, and a later write from each source to another port must not wait.
  task automatic reads_behind_one_write();
    tb_tlp waiting;
    tb_tlp reads [$];
    tb_tlp writes [$];
    tb_tlp tlp;
    int sources [$];
    int committed;
    int pending;
    int waited;
    logic [31:0] allocations [PORTS][3];
    wait_quiet(3000, "before reads behind one write");
    cfg_write(port_reg(3, OFS_MEM_BASE_HI), 32'h40);
    cfg_write(port_reg(3, OFS_MEM_LIMIT_HI), 32'h48);
    cfg_write(port_reg(5, OFS_MEM_BASE_HI), 32'h60);
    cfg_write(port_reg(5, OFS_MEM_LIMIT_HI), 32'h68);
    for (int p = 0; p < PORTS; p++) begin
      if (p != 3) sources.push_back(p);
      allocations[p][CLASS_P] = {12'h0, 12'd32, 8'd8};
      allocations[p][CLASS_NP] = {12'h0, 12'd8, (p == 3) ? 8'd3 : 8'd36};
      allocations[p][CLASS_C] = DEFAULT_ALLOC_REG[CLASS_C];
    end
    set_allocations_relinked(allocations);

    exhaust_credits(3, CLASS_P, 1, "port 3 Posted credits held for reads behind one write");
    waiting = make_routed(1, 3, TYPE_MWR, 4);
    send(1, waiting);
    wait_acked(waiting, 1000, "write that waits at port 3");
    core_cycles(50);

    enq_log.delete();
    enq_log_on = 1;
    foreach (sources[i]) begin
      repeat (30) begin
        tlp = make_routed(sources[i], 3, TYPE_MRD, 0);
        reads.push_back(tlp);
        send(sources[i], tlp);
      end
    end
    waited = 0;
    do begin
      core_cycles(1);
      waited++;
      pending = 0;
      foreach (reads[i]) if (!reads[i].acked) pending++;
    end while (pending != 0 && waited < 3000);
    if (pending != 0) fail($sformatf("reads behind one write: %0d of %0d reads to port 3 not acknowledged", pending, reads.size()));

    // Each source then writes to a port other than 3, which must not wait for the reads
    foreach (sources[i]) begin
      tlp = make_routed(sources[i], (sources[i] == 0) ? 5 : 0, TYPE_MWR, 4);
      writes.push_back(tlp);
      send(sources[i], tlp);
    end
    waited = 0;
    do begin
      core_cycles(1);
      waited++;
      pending = 0;
      foreach (writes[i]) if (!writes[i].delivered) pending++;
    end while (pending != 0 && waited < 1500);
    foreach (writes[i])
      if (!writes[i].delivered) fail($sformatf("reads behind one write: %s not delivered within 1500 cycles", writes[i].describe()));

    committed = 0;
    foreach (enq_log[i]) if (enq_log[i].port == 3 && enq_log[i].cls == CLASS_NP) committed += enq_log[i].count;
    enq_log_on = 0;
    if (committed != reads.size())
      fail($sformatf("reads behind one write: %0d of %0d reads to port 3 committed", committed, reads.size()));
    if (waiting.delivered) fail("write to port 3 left without a Posted credit");
    foreach (reads[i]) if (reads[i].delivered) fail($sformatf("%s passed an older write", reads[i].describe()));

    lp_hold[3][CLASS_P] = 0;
    wait_delivered(waiting, 1000, "write to port 3 after its credit returned");
    wait_quiet(8000, "reads behind one write");
    for (int p = 0; p < PORTS; p++) allocations[p] = DEFAULT_ALLOC_REG;
    set_allocations_relinked(allocations);
  endtask

  // Port 2 sends write X to its own window, so X is dropped, and then write Y to port 0. X starts
  // behind 35 NOPs, so its cell 1 is open at the end of flit A with a fixed byte in it. The first
  // copy of flit B is uncorrectable. Its replay has a fixed byte in the rest of X's cell 1 and one in
  // Y's cell 0. Flit C went out behind B, so it comes again after B's replay, first uncorrectable
  // and then with fixed bytes in Y's cells 1 and 3, by when every release of B's verdict has reached
  // the partition. The entry of X's cell 1 may be used again only after a good verdict has covered
  // that cell, so Y must arrive intact.
  task automatic fix_of_dropped_write(ref int expected_fail [PORTS]);
    tb_tlp dropped;
    tb_tlp kept;
    wait_quiet(3000, "before a fixed cell of a dropped write");
    cfg_write(port_reg(2, OFS_MEM_BASE_LO), 32'h0);
    cfg_write(port_reg(2, OFS_MEM_BASE_HI), 32'h20);
    cfg_write(port_reg(2, OFS_MEM_LIMIT_LO), 32'h00F0_0000);
    cfg_write(port_reg(2, OFS_MEM_LIMIT_HI), 32'h20);
    dropped = make_tlp(TYPE_MWR, 256, 64'h20_0000_1000);
    kept = make_routed(2, 0, TYPE_MWR, 400);
    lp_lead_nops[2] = 35;
    inject(2, 0, INJECT_FIX, '{210}, 0, 1);
    inject(2, 1, INJECT_FIX, '{30, 33}, 1, 0);
    inject_replay(2, 1, '{5, 192}, 0, 1);
    inject_replay(2, 2, '{30, 33}, 1, 0);
    inject_replay(2, 2, '{20, 150}, 0, 0);
    send(2, dropped);
    send(2, kept);
    expected_fail[2] += 2;
    wait_delivered(kept, 3000, "write behind a fixed cell of a dropped write");
    wait_quiet(3000, "fixed cell of a dropped write");
  endtask

  // Every partner sends a TLP X whose cell k is open at the end of flit F with a corrected data
  // byte in its received part, and restarts its link once F is out, or on some ports only once F
  // is acknowledged. The restart ends X, so the fix held for cell k must die with it, and the next
  // two TLPs from the port must arrive intact. Together they have 34 cells, so every cell number
  // modulo 32 comes up whatever number the cells take after the restart. Lead NOPs, the flit and
  // the byte place the fix at cell 3 offset 41, 7/20, 0/40, 2/50, 0/20, 3/43, 5/25 and 6/17 on
  // ports 0 to 7, each offset on data in any cell.
  task automatic fix_held_at_restart();
    int lead_nops [PORTS] = '{0, 0, 45, 14, 50, 0, 30, 12};
    int fix_flit [PORTS] = '{0, 1, 0, 0, 0, 0, 1, 1};
    int fix_byte [PORTS] = '{233, 232, 220, 234, 220, 235, 229, 213};
    bit wait_ack [PORTS] = '{1, 0, 0, 1, 1, 0, 1, 0};
    tb_tlp cut [PORTS];
    tb_tlp next [$];
    longint flit_f [PORTS];
    longint passed [PORTS];
    longint restarts [PORTS];
    int stage [PORTS];
    int waited;
    bit busy;
    wait_quiet(3000, "before fixed cells open at a restart");

    for (int p = 0; p < PORTS; p++) begin
      lp_lead_nops[p] = lead_nops[p];
      flit_f[p] = lp_new_flits[p] + fix_flit[p];
      passed[p] = inject_passed_ok[p];
      inject(p, fix_flit[p], INJECT_FIX, '{fix_byte[p]}, 0, 1);
      cut[p] = (p == 0) ? make_routed(0, 1, TYPE_CPLD, 512) : make_routed(p, 0, TYPE_MWR, 512);
      send(p, cut[p]);
      stage[p] = 0;
    end

    // Restart once F is out, or pause then and restart once F is acknowledged
    restarts = lp_link_resets;
    waited = 0;
    do begin
      core_cycles(1);
      waited++;
      busy = 0;
      for (int p = 0; p < PORTS; p++) begin
        case (stage[p])
          0: if (lp_new_flits[p] > flit_f[p]) stage[p] = 1;
          1: if (lp_out_beat[p] == 0) begin
            if (wait_ack[p]) begin
              lp_idle_cycles[p] = 100000;
              stage[p] = 2;
            end else begin
              lp_restart[p] = 1;
              stage[p] = 3;
            end
          end
          2: if (inject_passed_ok[p] != passed[p]) begin
            lp_restart[p] = 1;
            lp_idle_cycles[p] = 0;
            stage[p] = 3;
          end
          default: ;
        endcase
        if (stage[p] != 3) busy = 1;
      end
    end while (busy && waited < 2000);
    for (int p = 0; p < PORTS; p++) begin
      if (stage[p] != 3) begin
        fail($sformatf("fixed cell open at a restart: port %0d stuck at step %0d", p, stage[p]));
        lp_idle_cycles[p] = 0;
        finish_run();
      end
    end
    wait_relinked('1, restarts);

    for (int p = 0; p < PORTS; p++) begin
      if (cut[p].delivered) fail($sformatf("fixed cell open at a restart: %s delivered, though its link restarted", cut[p].describe()));
      repeat (2) begin
        next.push_back((p == 0) ? make_routed(0, 1, TYPE_CPLD, 1024) : make_routed(p, 0, TYPE_MWR, 1024));
        send(p, next[$]);
      end
    end
    foreach (next[i]) wait_delivered(next[i], 3000, "TLP after a fixed cell open at a restart");
    wait_quiet(3000, "fixed cells open at a restart");

    // The restart gave the held entry back, so a flit with two fixed cells finds both entries
    for (int p = 0; p < PORTS; p++) begin
      inject(p, 0, INJECT_FIX, '{100, 150}, 0, 1);
      send(p, (p == 0) ? make_routed(0, 1, TYPE_CPLD, 240) : make_routed(p, 0, TYPE_MWR, 240));
    end
    wait_quiet(3000, "two fixed cells after a restart");
  endtask

  // Ordering between classes and the return of every credit to its source
  task automatic test_ordering();
    tb_tlp write_a;
    tb_tlp write_b;
    tb_tlp read_a;
    tb_tlp read_b;
    tb_tlp read_c;
    tb_tlp blocked;
    tb_tlp tlp;
    tb_tlp older_writes [$];
    tb_tlp held [$];
    power_on();
    sb_enq_order_check = 1;

    // Smaller Non-Posted and Completion buffers at every partner, so that their credits are used
    // up with fewer fillers
    for (int p = 0; p < PORTS; p++) begin
      lp_buffer_hdr[p][CLASS_NP] = 16;
      lp_buffer_hdr[p][CLASS_C] = 16;
    end
    start_links('1);
    config_bus_ranges();
    wait_links('1, 4000);

    // Mixed traffic between the upstream port and every downstream port
    for (int p = 1; p < PORTS; p++) gen_dst_mask[p] = 8'h01;
    gen_dst_mask[0] = 8'hFE;
    run_generators(GEN_MIXED, 8'hFE, 60);
    run_generators(GEN_MIXED, 8'h01, 200);
    wait_quiet(8000, "mixed traffic");

    // A read behind two writes from the same source while Posted credits are held
    exhaust_credits(0, CLASS_P, 5, "Posted credits held");
    write_a = make_routed(1, 0, TYPE_MWR, 64);
    write_b = make_routed(1, 0, TYPE_MWR, 64);
    read_a = make_routed(1, 0, TYPE_MRD, 0);
    send(1, write_a);
    send(1, write_b);
    send(1, read_a);
    core_cycles(300);
    if (read_a.delivered) fail("a read passed two older writes that wait for credits");
    lp_hold[0][CLASS_P] = 0;
    wait_quiet(3000, "read behind writes");

    // More than 1,024 Posted TLPs pass a read that waits for credits
    exhaust_credits(0, CLASS_NP, 2, "Non-Posted credits held");
    read_b = make_routed(1, 0, TYPE_MRD, 0);
    send(1, read_b);

    // Meanwhile at port 3, with no Non-Posted or Completion credits: reads A and B from port 0 and
    // completions A and B from port 1, each in its own flit, every one behind an older write
    cfg_write(port_reg(3, OFS_MEM_BASE_HI), 32'h40);
    cfg_write(port_reg(3, OFS_MEM_LIMIT_HI), 32'h48);
    exhaust_credits(3, CLASS_P, 5, "port 3 Posted credits held");
    exhaust_credits(3, CLASS_NP, 6, "port 3 Non-Posted credits held");
    exhaust_credits(3, CLASS_C, 7, "port 3 Completion credits held");
    for (int i = 0; i < 2; i++) begin
      tlp = make_routed(0, 3, TYPE_MWR, 64);
      older_writes.push_back(tlp);
      send(0, tlp);
      wait_acked(tlp, 1000, "older write to port 3");
      tlp = make_routed(0, 3, TYPE_CFGRD, 0);
      held.push_back(tlp);
      send(0, tlp);
      wait_acked(tlp, 1000, "read to port 3");
      tlp = make_routed(1, 3, TYPE_CPL, 0);
      held.push_back(tlp);
      send(1, tlp);
      wait_acked(tlp, 1000, "completion to port 3");
    end
    lp_hold[3][CLASS_P] = 0;
    foreach (older_writes[i]) wait_delivered(older_writes[i], 1000, "older write to port 3");

    // 1,100 messages to port 0 and 1,100 writes to port 3 pass the held requests
    for (int p = 1; p <= 6; p++) begin
      gen_mode[p] = GEN_FIXED;
      gen_kind[p] = (p <= 4) ? TYPE_MSG : TYPE_MWR;
      gen_data_bytes[p] = 4;
      gen_dst[p] = (p <= 4) ? 0 : 3;
      gen_remaining[p] = (p <= 4) ? 275 : 550;
    end
    begin
      int waited;
      waited = 0;
      while (!(traffic_idle() && sb_strict_pending == 1 + held.size()) && waited < 8000) begin
        core_cycles(1);
        waited++;
      end
      if (waited >= 8000)
        fail($sformatf("1,100 messages and 1,100 writes not through while reads and completions wait (%0d open)",
                       sb_strict_pending));
    end
    if (read_b.delivered) fail("a read left without Non-Posted credits");

    // Port 3 credits return after the Posted traffic has stopped: no hang, each class in order and
    // behind both older writes
    foreach (held[i]) if (held[i].delivered) fail($sformatf("port 3: %s left without credits", held[i].describe()));
    lp_hold[3][CLASS_NP] = 0;
    lp_hold[3][CLASS_C] = 0;
    foreach (held[i]) wait_delivered(held[i], 1000, "request held at port 3 after its credits returned");
    for (int i = 0; i < 2; i++) begin
      if (held[i].delivered && held[i + 2].delivered && held[i + 2].delivered_index < held[i].delivered_index)
        fail($sformatf("port 3: %s left before the older %s", held[i + 2].describe(), held[i].describe()));
    end
    foreach (held[i]) begin
      if (!held[i].delivered) continue;
      for (int w = 0; w <= i / 2; w++)
        if (held[i].delivered_index < older_writes[w].delivered_index)
          fail($sformatf("port 3: %s passed the older %s", held[i].describe(), older_writes[w].describe()));
    end

    // A write blocked by credits, then a second read committed behind it in a later flit
    exhaust_credits(0, CLASS_P, 4, "Posted credits held again");
    blocked = make_routed(3, 0, TYPE_MWR, 4);
    send(3, blocked);
    wait_acked(blocked, 1000, "blocked write");
    core_cycles(50);
    read_c = make_routed(2, 0, TYPE_MRD, 0);
    send(2, read_c);
    wait_acked(read_c, 1000, "second read");
    core_cycles(50);
    lp_hold[0][CLASS_NP] = 0;
    wait_delivered(read_b, 1000, "older read after its credits return");
    core_cycles(300);
    if (read_c.delivered) fail("a read passed an older write that waits for credits");
    lp_hold[0][CLASS_P] = 0;
    wait_quiet(3000, "ordering");
    if (read_c.t_delivered < blocked.t_delivered) fail("second read left before the blocked write");
    reused_head_cell();
    wait_quiet(3000, "after the reused head cell");
    u_scoreboard.check_splice_totals();
    check_credits('1, "ordering");
    reads_behind_one_write();
    check_credits('1, "reads behind one write");
  endtask

  // The commit model's lookahead case (Commit model in Models), as far as the ports can lead it.
  // Writes A and B from port 2 are spliced together to port 6, whose partner has one Posted credit
  // left, so A is granted with B behind it and B waits. A's cell is freed, and C, D and E from
  // ports 3, 4 and 5 are spliced behind B one at a time, so in an otherwise empty buffer C takes A's
  // old cell and D's splice writes a link into it. B to E must leave in order when credits return.
  task automatic reused_head_cell();
    tb_tlp first;
    tb_tlp later [$];
    longint spliced;
    int waited;
    cfg_write(port_reg(6, OFS_MEM_BASE_HI), 32'h70);
    cfg_write(port_reg(6, OFS_MEM_LIMIT_HI), 32'h78);
    wait_quiet(3000, "before the reused head cell");
    exhaust_credits(6, CLASS_P, 7, "port 6 Posted credits held but one", 1);
    first = make_routed(2, 6, TYPE_MWR, 4);
    later = {make_routed(2, 6, TYPE_MWR, 4)};
    send(2, first);
    send(2, later[0]);
    wait_delivered(first, 1000, "write granted with the last credit");
    if (first.first_flit != later[0].last_flit)
      fail($sformatf("bench: writes A and B end in flits %0d and %0d, so they are not spliced together", first.last_flit,
                     later[0].last_flit));
    for (int p = 3; p <= 5; p++) begin
      spliced = u_scoreboard.spliced(6, CLASS_P);
      later.push_back(make_routed(p, 6, TYPE_MWR, 4));
      send(p, later[$]);
      waited = 0;
      while (u_scoreboard.spliced(6, CLASS_P) == spliced && waited < 1000) begin
        core_cycles(1);
        waited++;
      end
      if (waited >= 1000) fail($sformatf("port 6: write from port %0d not spliced behind a held write", p));
    end
    core_cycles(50);
    foreach (later[i]) if (later[i].delivered) fail($sformatf("port 6: %s left without credits", later[i].describe()));
    lp_hold[6][CLASS_P] = 0;
    foreach (later[i]) wait_delivered(later[i], 1000, "writes behind the reused head cell");
    for (int i = 1; i < later.size(); i++)
      if (later[i].delivered && later[i - 1].delivered && later[i].delivered_index < later[i - 1].delivered_index)
        fail($sformatf("port 6: %s left before %s, which was spliced ahead of it", later[i].describe(),
                       later[i - 1].describe()));
  endtask

  // Every TLP type from every port, with each port upstream in turn
  task automatic send_route_matrix(int src);
    logic [63:0] addresses [$];
    byte unsigned buses [$];
    byte unsigned kinds [4];
    tb_tlp tlp;
    int pick;
    kinds = '{TYPE_CFGRD, TYPE_CFGWR, TYPE_CPL, TYPE_CPLD};
    for (int t = 0; t < PORTS; t++) begin
      addresses = {cfg_base[t], cfg_limit[t], cfg_base[t] - 64'd4, cfg_limit[t] + 64'd1};
      buses = {cfg_secondary[t], cfg_subordinate[t], 8'(cfg_secondary[t] - 1), 8'(cfg_subordinate[t] + 1)};
      foreach (addresses[i]) begin
        tlp = make_tlp(((i + t + src) % 2 == 0) ? TYPE_MWR : TYPE_MRD, 4 * (1 + i), addresses[i]);
        send(src, tlp);
      end
      foreach (buses[i]) begin
        pick = (i + t + src) % 4;
        tlp = make_tlp(kinds[pick], 8 * (1 + i), {48'h0, buses[i], 8'h00});
        send(src, tlp);
      end
    end
    send(src, make_tlp(TYPE_MSG, 0, 0));
  endtask

  task automatic check_drop_counters(string what);
    logic [31:0] value;
    for (int p = 0; p < PORTS; p++) begin
      u_apb.read(port_reg(p, OFS_DROP_COUNT), value);
      if (value < sb_drop_strict[p] || value > sb_drop_strict[p] + sb_drop_maybe[p])
        fail($sformatf("%s: port %0d DROP_COUNT %0d, expected %0d to %0d", what, p, value, sb_drop_strict[p],
                       sb_drop_strict[p] + sb_drop_maybe[p]));
      u_apb.read(port_reg(p, OFS_UR_COUNT), value);
      if (value < sb_ur_strict[p] || value > sb_ur_strict[p] + sb_ur_maybe[p])
        fail($sformatf("%s: port %0d UR_COUNT %0d, expected %0d to %0d", what, p, value, sb_ur_strict[p],
                       sb_ur_strict[p] + sb_ur_maybe[p]));
    end
  endtask

  task automatic test_routing();
    power_on();

    // Every port takes 16 Posted and 16 Non-Posted header credits before its link comes up, 976
    // cells in all. With this mix the drain check at port 3 fails on a read engine that stops while
    // the link is down, and with the defaults it does not.
    for (int p = 0; p < PORTS; p++) begin
      cfg_write(port_reg(p, OFS_ALLOC_P), {12'h0, 12'd256, 8'd16});
      cfg_write(port_reg(p, OFS_ALLOC_NP), {12'h0, 12'd8, 8'd16});
    end
    start_links('1);
    for (int p = 0; p < PORTS; p++) begin
      cfg_write(port_reg(p, OFS_MEM_BASE_LO), 32'h8000_0000 + 32'h10_0000 * p);
      cfg_write(port_reg(p, OFS_MEM_BASE_HI), 32'h10 * (p + 1));
      cfg_write(port_reg(p, OFS_MEM_LIMIT_LO), 32'h000F_FFFF + 32'h10_0000 * p);
      cfg_write(port_reg(p, OFS_MEM_LIMIT_HI), 32'h10 * (p + 1) + 1);
      cfg_write(port_reg(p, OFS_BUS_RANGE), {16'h0, 8'(32 * p + 16), 8'(32 * p + 1)});
    end
    for (int p = 0; p < PORTS; p++) lp_gap_permille[p] = 30;
    wait_links('1, 4000);

    for (int upstream = 0; upstream < PORTS; upstream++) begin
      cfg_write(REG_CONTROL, upstream);
      for (int src = 0; src < PORTS; src++) send_route_matrix(src);
      wait_quiet(6000, $sformatf("routing with upstream port %0d", upstream));
    end

    // Overlapping windows: the lower port wins
    cfg_write(REG_CONTROL, 0);
    cfg_write(port_reg(6, OFS_MEM_BASE_HI), cfg_base[5][63:32]);
    cfg_write(port_reg(6, OFS_MEM_BASE_LO), cfg_base[5][31:0]);
    for (int src = 0; src < PORTS; src++) send_route_matrix(src);
    wait_quiet(6000, "overlapping windows");
    check_drop_counters("routing");

    // Port 3 goes down in mid-traffic and comes back. While it is down its queues are drained without
    // a credit check, so every source has all its credits back before the link returns.
    for (int p = 0; p < PORTS; p++) lp_gap_permille[p] = 0;
    for (int p = 0; p < PORTS; p++) gen_dst_mask[p] = 8'h08 | (1 << ((p + 1) % PORTS));
    gen_dst_mask[3] = 8'h01;
    run_generators(GEN_MIXED, 8'hFF, -1);
    lp_hold[3][CLASS_P] = 1;
    core_cycles(400);
    gen_remaining[3] = 0;
    core_cycles(200);
    lp_hold_init[3] = 1;
    lp_restart[3] = 1;
    begin
      int waited;
      int queued;
      waited = 0;
      while (sb_link_up[3] && waited < 2000) begin
        core_cycles(1);
        waited++;
      end
      if (sb_link_up[3]) fail("port 3 link stays up after its partner restarted");
      queued = u_scoreboard.queued_for(3);
      core_cycles(300);
      stop_generators();
      waited = 0;
      while (!(traffic_idle(8'hF7) && sb_strict_pending == 0) && waited < 1000) begin
        core_cycles(1);
        waited++;
      end
      core_cycles(200);
      note($sformatf("port 3 down: %0d TLPs queued for it, %0d cycles until the other ports were idle", queued, waited));
      if (queued == 0) fail("bench: no TLP was queued for port 3 when its link went down, so no drain was seen");
      if (sb_link_up[3] || lp_state[3] == 3) fail("bench: port 3 link came back before its credits were checked");
      check_credits(8'hF7, "port 3 down, before its link returns");
    end

    // A write sent to port 3 while it is down is routed from the copy that the switch accepts. Port
    // 1's partner holds pipe1_tx_ready low, so the Nak of its first copy waits until port 3 is up
    // again, at least 200 cycles after the send, and the replay must then be delivered. It needs
    // port 1 idle with a Posted credit.
    if (lp_queue[1].size() != 0 || lp_switch_avail_hdr[1][CLASS_P] == 0 || lp_switch_avail_data[1][CLASS_P] < 2) begin
      note("port 3 down: port 1 has no Posted credit or is busy, so the write replayed after the link returns is left out");
      lp_hold[3][CLASS_P] = 0;
      lp_hold_init[3] = 0;
      wait_links(8'h08, 3000);
    end else begin
      tb_tlp late;
      realtime t_up;
      lp_ready_gap_permille[1] = 1000;
      inject(1, 0, INJECT_CRC, '{100}, 1, 0);
      late = make_routed(1, 3, TYPE_MWR, 32);
      send(1, late);
      wait_sent(late, 1, "write to port 3 while it is down");
      core_cycles(200);
      lp_hold[3][CLASS_P] = 0;
      lp_hold_init[3] = 0;
      wait_links(8'h08, 3000);
      t_up = $realtime;
      core_cycles(20);
      lp_ready_gap_permille[1] = 0;
      wait_delivered(late, 2000, "write replayed after port 3 came back");
      note($sformatf("write to port 3 sent %0d ns before its link came back, delivered %0d ns after",
                     int'(t_up - late.t_sent), int'(late.t_delivered - t_up)));
    end
    run_generators(GEN_MIXED, 8'hFF, -1);
    core_cycles(600);
    stop_generators();
    wait_quiet(8000, "port 3 down and up");
    check_drop_counters("port down");

    // The longest TLPs use ports that the restarts leave alone, so the two run side by side
    fork
      begin
        restarts_in_stream();
        check_drop_counters("restarts in a stream");
      end
      longest_tlps();
    join
    check_credits('1, "routing");
  endtask

  task automatic wait_spliced(int port, int cls, longint count, string what);
    int waited;
    waited = 0;
    while (u_scoreboard.spliced(port, cls) < count) begin
      core_cycles(1);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("%s: no splice into queue (%0d, %0d) after 3000 cycles", what, port, cls));
        finish_run();
      end
    end
  endtask

  function automatic bit sources_credits_back(logic [7:0] mask);
    for (int p = 0; p < PORTS; p++) if (mask[p] && !credits_back(p)) return 0;
    return 1;
  endfunction

  // Port 3 goes down while a 2 KB write from port 1 is read to it, and a request, a completion and a
  // write from other ports wait behind it. While the link is down the queued TLPs are drained and
  // the write is either read to its end or discarded, so every source must have all its credits back
  // before the link returns, whatever part of the write had been read. The partner restarts delay
  // cycles after the write is spliced or, with ahead_flits set, once it has taken that many payload
  // flits of a 2 KB write from port 2 that went first on a link that takes beats half the time.
  task automatic drain_at_phase(string phase, int delay, int ahead_flits);
    tb_tlp write;
    tb_tlp ahead;
    tb_tlp behind [$];
    longint spliced;
    longint flits;
    realtime t_spliced;
    int waited;
    bit drained;
    wait_quiet(3000, $sformatf("port 3 down %s", phase));
    spliced = u_scoreboard.spliced(3, CLASS_P);

    // The write ahead, on a slow link
    if (ahead_flits != 0) begin
      lp_ready_gap_permille[3] = 500;
      ahead = make_routed(2, 3, TYPE_MWR, 2048);
      send(2, ahead);
      wait_spliced(3, CLASS_P, spliced + 1, phase);
      spliced++;
    end
    flits = lp_rx_flits[3];

    write = make_routed(1, 3, TYPE_MWR, 2048);
    send(1, write);
    wait_spliced(3, CLASS_P, spliced + 1, phase);
    t_spliced = $realtime;
    behind = {make_routed(0, 3, TYPE_CFGRD, 0), make_routed(4, 3, TYPE_CPLD, 64), make_routed(5, 3, TYPE_MWR, 128),
              make_routed(6, 3, TYPE_CPL, 0)};
    foreach (behind[i]) send(behind[i].src, behind[i]);

    // Restart of the partner, which then stays in INIT1
    if (ahead_flits == 0) begin
      core_cycles(delay);
    end else begin
      waited = 0;
      while (lp_rx_flits[3] - flits < ahead_flits && waited < 3000) begin
        core_cycles(1);
        waited++;
      end
    end
    lp_hold_init[3] = 1;
    lp_restart[3] = 1;
    waited = 0;
    while (sb_link_up[3] && waited < 500) begin
      core_cycles(1);
      waited++;
    end
    if (sb_link_up[3]) begin
      fail($sformatf("port 3 down %s: link stays up after its partner restarted", phase));
      finish_run();
    end
    note($sformatf("port 3 down %s: link down %0d ns after the splice of the 2 KB write, %0d payload flits taken",
                   phase, int'($realtime - t_spliced), lp_rx_flits[3] - flits));

    // Credits of every source back while the link is down
    waited = 0;
    drained = 0;
    while (!drained && waited < 500) begin
      core_cycles(1);
      waited++;
      drained = traffic_idle(8'hF7) && sources_credits_back(8'hF7);
    end
    if (sb_link_up[3] || lp_state[3] == 3) fail($sformatf("bench: port 3 link came back %s before its credits were checked", phase));
    if (drained) note($sformatf("port 3 down %s: every source has its credits back %0d cycles after the link fell", phase, waited));
    else check_credits(8'hF7, $sformatf("port 3 down %s, 500 cycles later", phase));

    lp_ready_gap_permille[3] = 0;
    lp_hold_init[3] = 0;
    wait_links(8'h08, 3000);
  endtask

  task automatic test_drain();
    power_on();
    start_links('1);

    // Every TLP of this run goes to port 3
    cfg_write(port_reg(3, OFS_MEM_BASE_HI), 32'h40);
    cfg_write(port_reg(3, OFS_MEM_LIMIT_HI), 32'h48);
    cfg_write(port_reg(3, OFS_BUS_RANGE), 32'h0000_4F40);
    wait_links('1, 4000);
    drain_at_phase("at the splice", 0, 0);
    drain_at_phase("40 cycles after the splice", 40, 0);
    drain_at_phase("100 cycles after the splice", 100, 0);
    drain_at_phase("behind a write 6 flits in", 0, 6);
    drain_at_phase("behind a write 7 flits in", 0, 7);
    drain_at_phase("behind a write 8 flits in", 0, 8);
    wait_quiet(3000, "drain");
    restarts_after_moved_limits();
    check_credits('1, "drain");
    restarts_in_random_traffic(PACE_RESTARTS_SEED, 4, 6000);
  endtask

  // Random TLPs with corrected data bytes and one TLP in eight of 65 to 1,024 DW, in which every
  // partner restarts its link at once, rounds times. A partner restart takes the link through
  // INIT, not DOWN, so pipe_tx_valid must stay high throughout.
  task automatic restarts_in_random_traffic(int seed, int rounds, int interval);
    longint gaps [PORTS];
    longint restarts [PORTS];
    string what;
    what = "restarts of every link in random TLPs";
    wait_quiet(3000, $sformatf("before %s", what));
    reseed(seed, what);
    gaps = lp_tx_gaps;
    start_random_traffic(200, 125, 0);
    for (int round = 0; round < rounds; round++) begin
      core_cycles(interval);
      restarts = lp_link_resets;
      for (int p = 0; p < PORTS; p++) lp_restart[p] = 1;
      wait_relinked('1, restarts);
      note($sformatf("%s: round %0d, every link up again", what, round + 1));
    end
    core_cycles(interval);
    stop_random_traffic(what);
    check_falls(gaps, what);
    check_credits('1, what);
  endtask

  // Port 3's writes move the switch's cumulative Posted limits past the allocation, and then its
  // partner restarts the link, one beat later in the switch's flit each round. The new link's limits
  // start again from the allocation, which the partner checks in every init and idle flit.
  task automatic restarts_after_moved_limits();
    tb_tlp tlp;
    for (int round = 0; round < 16; round++) begin
      for (int i = 0; i < 30; i++) begin
        tlp = make_routed(3, 0, TYPE_MWR, 16);
        send(3, tlp);
      end
      wait_delivered(tlp, 2000, "writes from port 3 before its restart");
      wait_quiet(3000, "writes from port 3 before its restart");
      lp_idle_cycles[3] = 1;
      core_cycles(2);
      lp_restart[3] = 1;
      core_cycles(100);
      wait_links(8'h08, 3000);
    end
    wait_quiet(3000, "restarts after moved limits");
  endtask

  // Writes and completions of 1,021 to 1,024 DW, each of which needs every data credit of its
  // class, so a credit that does not come back stops the next one. Port 4's Completion allocation
  // is raised to 256 data credits for them, which brings the allocations to all 1,024 cells.
  task automatic longest_tlps();
    tb_tlp write;
    tb_tlp completion;
    int errors_before;
    errors_before = error_count;
    cfg_write(port_reg(4, OFS_ALLOC_C), {12'h0, 12'd256, 8'd8});
    for (int length = 1021; length <= 1024; length++) begin
      write = make_routed(2, 5, TYPE_MWR, 4 * length);
      completion = make_routed(4, 6, TYPE_CPLD, 4 * length);
      send(2, write);
      send(4, completion);
      wait_delivered(write, 2000, "longest writes");
      wait_delivered(completion, 2000, "longest completions");
      wait_ports_idle(8'h74, 2000, $sformatf("write and completion of %0d DW", length));
      check_credits(8'h14, $sformatf("write and completion of %0d DW", length));
      if (error_count != errors_before) finish_run();
    end
  endtask

  // Port 3's partner restarts while the switch streams 80-byte writes to it. The switch's flit grid
  // never realigns, so one idle cycle of the partner before each restart moves the restart one beat
  // on in the switch's flit, and over 16 rounds some restart falls inside a payload flit with the
  // next write already waiting. The first flit after each restart must start with a TLP.
  task automatic restarts_in_stream();
    tb_tlp tlp;
    tb_tlp after;
    int sources [4];
    sources = '{1, 5, 6, 7};
    for (int round = 0; round < 16; round++) begin
      for (int i = 0; i < 32; i++) begin
        tlp = make_routed(sources[i % 4], 3, TYPE_MWR, 64);
        send(sources[i % 4], tlp);
      end
      wait_sent(tlp, 1, "write streamed to port 3");
      if (after != null) wait_delivered(after, 2000, "write after a restart of port 3");
      lp_idle_cycles[3] = round;
      lp_restart[3] = 1;
      core_cycles(100);
      wait_links(8'h08, 3000);
      after = make_routed(0, 3, TYPE_MWR, 256);
      send(0, after);
    end
    wait_delivered(after, 2000, "write after a restart of port 3");
    wait_quiet(6000, "restarts in a stream");
  endtask

  // Release a port reset so that the partner's next flit starts in the first cycle after it
  task automatic reset_port_aligned(int port);
    lp_reset_expected[port] = 1;
    u_scoreboard.relax_port(port, 1, $realtime - 100.0);
    pclk_rst_n[port] = 0;
    #(pclk_reset_ns());
    do @(negedge pclk[port]); while (lp_out_beat[port] != 0);
    @(posedge pclk[port]);
    pclk_rst_n[port] <= 1;
  endtask

  // Port reset of exactly the minimum length, at whatever phase the partner is in
  task automatic reset_port_minimum(int port);
    lp_reset_expected[port] = 1;
    u_scoreboard.relax_port(port, 1, $realtime - 100.0);
    pclk_rst_n[port] = 0;
    #(pclk_reset_ns());
    pclk_rst_n[port] = 1;
  endtask

  // The first TLP of each new link in the mask is a 512-byte write to the upstream port behind 50
  // NOPs, so its header fills flit bytes 200 to 215 and its cell 0 is still open when the first
  // payload flit ends. One data byte of that cell in the flit (byte 216 to 231, one codeword) is
  // corrected by the FEC. The setup waits until the partner has restarted its link, so that no
  // flit of the old link takes it.
  task automatic fixed_first_cells(logic [7:0] mask, longint restarts [PORTS], ref tb_tlp writes [$],
                                   ref longint passed [PORTS]);
    tb_tlp tlp;
    int waited;
    for (int p = 0; p < PORTS; p++) begin
      if (!mask[p]) continue;
      waited = 0;
      while (lp_link_resets[p] == restarts[p]) begin
        core_cycles(1);
        waited++;
        if (waited > 4000) begin
          fail($sformatf("port %0d: link not restarted before a fixed first cell", p));
          finish_run();
        end
      end
      if (lp_state[p] == 3) fail($sformatf("bench: port %0d link up before its fixed first cell was queued", p));
      tlp = make_routed(p, cfg_upstream, TYPE_MWR, 512);
      if (tlp == null) begin
        fail($sformatf("bench: no route for a write from port %0d to the upstream port", p));
        continue;
      end
      passed[p] = inject_passed_ok[p];
      lp_lead_nops[p] = 50;
      inject(p, 0, INJECT_FIX, '{216 + 5 * (p % 4)}, 0, 1);
      lp_queue[p].push_front(tlp);
      writes.push_back(tlp);
    end
  endtask

  // Every write must arrive intact, and its first flit must have been taken at its first copy, or
  // a clean replay carried the byte and no fix was made
  task automatic check_fixed_first_cells(tb_tlp writes [$], longint passed [PORTS], string what);
    foreach (writes[i]) begin
      wait_delivered(writes[i], 3000, what);
      wait_acked(writes[i], 1000, what);
      if (inject_passed_ok[writes[i].src] == passed[writes[i].src])
        fail($sformatf("%s: port %0d did not take the flit with the fixed byte at its first copy", what, writes[i].src));
    end
  endtask

  // Ports 1, 3 and 6 reset one at a time in mixed traffic, and the first TLP of every new link is a
  // write whose cell 0 is open at the end of the first payload flit with a fixed byte in it
  task automatic fixed_first_cell_after_port_reset();
    tb_tlp writes [$];
    longint passed [PORTS];
    longint restarts [PORTS];
    int ports [3] = '{1, 3, 6};
    foreach (ports[i]) begin
      core_cycles(100 + $urandom_range(100));
      writes.delete();
      restarts = lp_link_resets;
      reset_port_minimum(ports[i]);
      fixed_first_cells(8'(1 << ports[i]), restarts, writes, passed);
      wait_relinked(8'(1 << ports[i]), restarts);
      check_fixed_first_cells(writes, passed, $sformatf("fixed first cell after a port %0d reset", ports[i]));
    end
  endtask

  // Five port 2 resets, each in the middle of a 512-byte write from its partner, with a Posted
  // allocation of 40 cells (8 headers and 128 data credits). Two of the writes hold a byte-fix entry
  // when they are cut.
  task automatic resets_in_mid_write();
    tb_tlp tlp;
    tb_tlp after [$];
    longint restarts;
    int waited;
    int delivered;
    alloc_check = 0;
    cfg_write(port_reg(2, OFS_ALLOC_P), {12'h0, 12'd128, 8'd8});
    for (int round = 0; round < 5; round++) begin
      if (round == 2 || round == 4) inject(2, 0, INJECT_FIX, '{100}, 0, 1);
      tlp = make_routed(2, 0, TYPE_MWR, 512);
      send(2, tlp);
      wait_sent(tlp, 0, "write before a port 2 reset");
      core_cycles(8 + 8 * round);
      restarts = lp_link_resets[2];
      reset_port_minimum(2);
      waited = 0;
      while (lp_link_resets[2] == restarts && waited < 4000) begin
        core_cycles(1);
        waited++;
      end
      if (lp_link_resets[2] == restarts) begin
        fail($sformatf("port 2: link not back within 4000 cycles after reset %0d in the middle of a write", round + 1));
        finish_run();
      end
      wait_links(8'h04, 4000);
      lp_reset_expected[2] = 0;
      alloc_check = 1;

      // The first update of each class may still be on its way
      waited = 0;
      while (waited < 150 && !credits_back(2)) begin
        core_cycles(1);
        waited++;
      end
      check_credits(8'h04, $sformatf("port 2 after reset %0d in the middle of a write", round + 1));
    end

    // Traffic through port 2 in both directions, using its Posted credits twice over. A stall is
    // reported and the run goes on, since the port resets that follow restart the link.
    for (int i = 0; i < 12; i++) begin
      tlp = (i < 8) ? make_routed(2, 0, TYPE_MWR, 512) : make_routed(0, 2, TYPE_CPLD, 256);
      after.push_back(tlp);
      send(tlp.src, tlp);
    end
    waited = 0;
    delivered = 0;
    while (delivered < after.size() && waited < 4000) begin
      core_cycles(1);
      waited++;
      delivered = 0;
      foreach (after[i]) if (after[i].delivered) delivered++;
    end
    if (delivered < after.size()) begin
      fail($sformatf("port 2: %0d of %0d TLPs through in 4000 cycles after five resets in the middle of a write", delivered,
                     after.size()));
    end else begin
      wait_quiet(3000, "traffic after five port 2 resets");
      check_credits('1, "traffic after five port 2 resets");
    end
    cfg_write(port_reg(2, OFS_ALLOC_P), DEFAULT_ALLOC_REG[CLASS_P]);
  endtask

  function automatic bit credits_back(int port);
    for (int c = 0; c < 3; c++)
      if (!lp_switch_fc_valid[port][c] || lp_switch_avail_hdr[port][c] != idle_hdr_credits(port, c) ||
          lp_switch_avail_data[port][c] != alloc_data[port][c])
        return 0;
    return 1;
  endfunction

  // After a core reset the bench drops its unsent TLPs, since they were routed by the old configuration
  task automatic after_core_reset(logic [7:0] mask);
    for (int p = 0; p < PORTS; p++) lp_queue[p].delete();
    wait_relinked(mask, restarts_at_reset);
  endtask

  // Every buffer cell must be allocatable: allocations that add up to 1,024 cells, all held in queues
  task automatic fill_buffer();
    alloc_check = 0;

    // Completions only, to rotating downstream ports, so that the drain runs on seven egress ports at
    // once. Bus ranges always reach a downstream port, while a random bus for the upstream port may not.
    for (int p = 0; p < PORTS; p++) begin
      cfg_write(port_reg(p, OFS_ALLOC_P), 32'h0);
      cfg_write(port_reg(p, OFS_ALLOC_NP), 32'h0);
      cfg_write(port_reg(p, OFS_ALLOC_C), {12'h0, 12'd4, 8'd127});
    end

    // Twice, so that every cell that the first fill used and freed must be allocatable again
    for (int round = 0; round < 2; round++) begin
      fill_round(round);
      if (error_count != 0) break;
    end
  endtask

  task automatic fill_round(int round);
    longint sent_before [PORTS];
    longint committed;
    alloc_check = 0;
    for (int p = 0; p < PORTS; p++) lp_buffer_hdr[p][CLASS_C] = 0;

    // Restart every link so that the partners advertise no credit for the held class
    restarts_at_reset = lp_link_resets;
    for (int p = 0; p < PORTS; p++) begin
      lp_reset_expected[p] = 1;
      pclk_rst_n[p] = 0;
    end
    #(pclk_reset_ns());
    pclk_rst_n = '1;
    wait_relinked('1, restarts_at_reset);
    alloc_check = 1;
    u_scoreboard.clear_order_state();
    for (int p = 0; p < PORTS; p++) begin
      lp_reset_expected[p] = 0;
      sent_before[p] = lp_sent_tlps[p];
      gen_mode[p] = GEN_FIXED;
      gen_kind[p] = TYPE_CPL;
      gen_dst[p] = -1;
      gen_dst_mask[p] = 8'hFE;
      gen_remaining[p] = 140;
    end
    for (int p = 0; p < PORTS; p++) send(p, make_routed(p, p % 7 + 1, TYPE_CPLD, 64));
    core_cycles(800);
    committed = 0;
    for (int p = 0; p < PORTS; p++) committed += u_scoreboard.spliced(p, CLASS_C);
    for (int p = 0; p < PORTS; p++) begin
      if (lp_sent_tlps[p] - sent_before[p] != 127)
        fail($sformatf("buffer fill %0d: port %0d sent %0d TLPs against 127 header credits", round + 1, p,
                       lp_sent_tlps[p] - sent_before[p]));
      if (lp_unacked[p] != 0)
        fail($sformatf("buffer fill %0d: port %0d has %0d flits unacknowledged, so cells are missing", round + 1, p,
                       lp_unacked[p]));
    end
    if (committed != 8 * 127) fail($sformatf("buffer fill %0d: %0d TLPs spliced, %0d expected", round + 1, committed, 8 * 127));
    for (int p = 0; p < PORTS; p++) lp_buffer_hdr[p][CLASS_C] = 64;
    wait_quiet(8000, "buffer fill");
    check_credits('1, "buffer fill");
  endtask

  // One-cell writes to a port whose partner holds pipe_tx_ready low, so that the egress FIFO and the
  // landing buffer fill and the rest wait in the queue. The writes that were read are counted from
  // the Posted data credits that come back to the source. The header credits cannot count them,
  // because the receive header cap holds them at 24 while more than 24 of the allocation are free.
  task automatic stalled_reads(int port, int source, int count, ref tb_tlp writes [$], output int taken);
    int start;
    int last;
    int stable;
    int waited;
    int credits;

    // Credits of earlier writes first, so that every return counts
    waited = 0;
    while ((lp_switch_avail_hdr[source][CLASS_P] != idle_hdr_credits(source, CLASS_P) ||
            lp_switch_avail_data[source][CLASS_P] != alloc_data[source][CLASS_P]) && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
    if (waited >= 2000)
      fail($sformatf("port %0d: %0d/%0d of %0d/%0d Posted credits back before writes to stalled port %0d", source,
                     lp_switch_avail_hdr[source][CLASS_P], lp_switch_avail_data[source][CLASS_P],
                     idle_hdr_credits(source, CLASS_P), alloc_data[source][CLASS_P], port));

    lp_ready_gap_permille[port] = 1000;
    core_cycles(4);
    credits = data_credits_of(48);
    start = lp_switch_avail_data[source][CLASS_P];
    writes.delete();
    for (int i = 0; i < count; i++) begin
      writes.push_back(make_routed(source, port, TYPE_MWR, 48));
      send(source, writes[i]);
    end
    foreach (writes[i]) wait_acked(writes[i], 2000, "write to a stalled port");

    // A class that alone returns credits is updated at least every 32 cycles, so 100 cycles
    // without a change is final
    last = lp_switch_avail_data[source][CLASS_P];
    stable = 0;
    waited = 0;
    while (stable < 100 && waited < 3000) begin
      core_cycles(1);
      waited++;
      stable++;
      if (lp_switch_avail_data[source][CLASS_P] != last) stable = 0;
      last = lp_switch_avail_data[source][CLASS_P];
    end
    taken = ((last - start + count * credits) & 4095) / credits;
  endtask

  // Port 6 resets while the read of the last write queued for it waits for landing places, or just
  // after that read was granted (design review R23). Its partner holds pipe6_tx_ready low, so the
  // writes ahead fill the egress FIFO and the landing buffer. No write queued before the reset may
  // reach the link that comes up after it, and once stalled again the port must take no more reads
  // than before, or the top counts more landing places than the partition has.
  task automatic reset_with_read_waiting();
    tb_tlp writes [$];
    longint restarts [PORTS];
    int baseline;
    int taken;
    string moment;
    cfg_write(port_reg(6, OFS_MEM_BASE_HI), 32'h70);
    cfg_write(port_reg(6, OFS_MEM_LIMIT_HI), 32'h78);
    wait_quiet(3000, "before the stalled port 6");
    stalled_reads(6, 4, 16, writes, baseline);
    note($sformatf("port 6 stalled: %0d of 16 one-cell writes read", baseline));
    if (baseline == 0 || baseline >= 16) begin
      fail($sformatf("bench: %0d of 16 writes to the stalled port 6 read, so none waits for landing places", baseline));
      lp_ready_gap_permille[6] = 0;
      return;
    end
    lp_ready_gap_permille[6] = 0;
    wait_quiet(3000, "writes to the stalled port 6");

    // One write more than the stalled port takes, so the last one queued is the one that waits
    stalled_reads(6, 4, baseline + 1, writes, taken);
    if (taken != baseline)
      fail($sformatf("port 6: %0d writes read while stalled, %0d the first time", taken, baseline));

    // The reset meets the waiting read, or the read granted 6, 12 or 18 cycles after the partner
    // takes beats again
    for (int round = 0; round < 4; round++) begin
      moment = (round == 0) ? "with the read waiting" : $sformatf("%0d cycles after the partner took beats again",
                                                                  6 * round);
      if (round != 0) begin
        lp_ready_gap_permille[6] = 0;
        core_cycles(6 * round);
      end
      foreach (writes[i]) if (!writes[i].delivered) writes[i].t_port_reset = $realtime;
      restarts = lp_link_resets;
      lp_ready_gap_permille[6] = 0;
      note($sformatf("port 6 reset %s", moment));
      reset_port_minimum(6);
      wait_relinked(8'h40, restarts);
      stalled_reads(6, 4, baseline + 1, writes, taken);
      if (taken > baseline)
        fail({$sformatf("port 6: %0d writes read while stalled after the reset %s, %0d before, ", taken, moment, baseline),
              "so the top counts more landing places than the partition has"});
    end
    lp_ready_gap_permille[6] = 0;
    wait_quiet(3000, "port 6 after resets with a read on its way");
    check_credits('1, "port 6 after resets with a read on its way");
    cfg_write(port_reg(6, OFS_MEM_BASE_HI), 32'hFFFF_FFFF);
    cfg_write(port_reg(6, OFS_MEM_LIMIT_HI), 32'h0);
  endtask

  // Port 2 resets with 112 short requests and completions queued for it, eight of each class
  // from every other port. The top cannot drain them in the time that a link takes to come back,
  // and the link must stay in DOWN until the queues are empty (Port reset cleanup), so none of
  // them may reach the new link.
  task automatic reset_with_long_queue();
    tb_tlp queued [$];
    longint restarts [PORTS];
    longint spliced;
    int waited;
    wait_quiet(3000, "before a port 2 reset with a long queue");
    lp_ready_gap_permille[2] = 1000;
    spliced = u_scoreboard.spliced(2, CLASS_NP) + u_scoreboard.spliced(2, CLASS_C);
    for (int s = 0; s < PORTS; s++) begin
      if (s == 2) continue;
      repeat (8) queued.push_back(make_routed(s, 2, TYPE_CFGRD, 0));
      repeat (8) queued.push_back(make_routed(s, 2, TYPE_CPL, 0));
    end
    foreach (queued[i]) send(queued[i].src, queued[i]);
    spliced += queued.size();
    waited = 0;
    while (u_scoreboard.spliced(2, CLASS_NP) + u_scoreboard.spliced(2, CLASS_C) < spliced && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
    if (waited >= 2000)
      fail("port 2: requests and completions from every other port not queued within 2000 cycles");
    foreach (queued[i]) queued[i].t_port_reset = $realtime;
    restarts = lp_link_resets;
    reset_port_minimum(2);
    lp_ready_gap_permille[2] = 0;
    wait_relinked(8'h04, restarts);
    wait_quiet(3000, "port 2 reset with a long queue");
    waited = 0;
    while (waited < 300 && !sources_credits_back('1)) begin
      core_cycles(1);
      waited++;
    end
    check_credits('1, "port 2 reset with a long queue");
  endtask

  // Port 4 sends a 272-byte write behind 35 NOPs, so its cell 1 is open at the end of the flit with
  // a fixed byte in it, and the next flit is uncorrectable. pclk4_rst_n asserts 9 to 14 ns after the
  // partner starts the replay, in steps of 0.5 ns, so that it meets the units of cell 1 that the
  // partition sends again after its rewind. The port must clean up and come back each time.
  task automatic reset_after_rewind();
    tb_tlp tlp;
    longint restarts [PORTS];
    longint replays;
    real start;
    for (int k = 0; k <= 10; k++) begin
      wait_quiet(3000, "before a port reset after a rewind");
      tlp = make_routed(4, 0, TYPE_MWR, 256);
      lp_lead_nops[4] = 35;
      inject(4, 0, INJECT_FIX, '{210}, 0, 0);
      inject(4, 1, INJECT_FIX, '{30, 33}, 1, 0);
      replays = lp_replayed_flits[4];
      send(4, tlp);
      wait_sent(tlp, 1, "write before a port reset after a rewind");
      start = $realtime;
      while (lp_replayed_flits[4] == replays && $realtime - start < 500.0) #0.1;
      if (lp_replayed_flits[4] == replays) begin
        fail("port 4: uncorrectable flit not replayed within 500 ns");
        return;
      end
      #(9.0 + 0.5 * k);
      restarts = lp_link_resets;
      reset_port_minimum(4);
      wait_relinked(8'h10, restarts);
      tlp = make_routed(4, 0, TYPE_MWR, 256);
      send(4, tlp);
      wait_delivered(tlp, 2000, $sformatf("write after a port reset %.1f ns into a replay", 9.0 + 0.5 * k));
    end
    wait_quiet(3000, "port resets after a rewind");
  endtask

  // The switch restarts port 5's link with a port reset while the partner stays up and sends a
  // payload flit with sequence 0, the one that the switch expects after the restart. The flit
  // reaches the switch in INIT1, where only an init flit is acted on, so its TLP must never arrive.
  task automatic payload_in_init1();
    tb_tlp tlp;
    longint restarts [PORTS];
    longint ignored;
    int waited;
    wait_quiet(3000, "before a payload flit in INIT1");
    restarts = lp_link_resets;
    lp_restart[5] = 1;
    wait_relinked(8'h20, restarts);
    ignored = lp_restarts_ignored[5];
    lp_ignore_restart[5] = 1;
    restarts = lp_link_resets;
    reset_port_minimum(5);
    waited = 0;
    while (lp_restarts_ignored[5] == ignored && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
    if (lp_restarts_ignored[5] == ignored)
      fail("port 5: no init flit from the switch within 2000 cycles of a port reset");
    tlp = make_routed(5, 1, TYPE_CPLD, 32);
    send(5, tlp);
    wait_sent(tlp, 1, "completion sent while the switch is in INIT1");
    core_cycles(40);
    lp_ignore_restart[5] = 0;
    wait_relinked(8'h20, restarts);
    wait_quiet(3000, "after a payload flit in INIT1");
    if (tlp.delivered)
      fail($sformatf("port 5: %s was taken from a payload flit while the link was in INIT1", tlp.describe()));
  endtask

  // Port 2's partner sends mixed traffic, so the top changes port 2's receive limits of every class
  // every few cycles, and pclk2_rst_n of the minimum length falls at random among those changes.
  // After each reset every class must have its limit on the link soon after the link is up again.
  task automatic resets_in_fc_crossing(int rounds);
    longint restarts;
    int waited;
    int missing;
    gen_mode[2] = GEN_MIXED;
    gen_dst_mask[2] = 8'hFB;
    gen_depth[2] = 8;
    gen_remaining[2] = -1;
    for (int round = 0; round < rounds; round++) begin
      core_cycles(60 + $urandom_range(60));
      #($urandom_range(999) / 1000.0);
      restarts = lp_link_resets[2];
      reset_port_minimum(2);
      waited = 0;
      while ((lp_link_resets[2] == restarts || !sb_link_up[2] || lp_state[2] != 3) && waited < 4000) begin
        core_cycles(1);
        waited++;
      end
      if (waited >= 4000) begin
        fail($sformatf("port 2: link not up 4000 cycles after reset %0d of %0d", round + 1, rounds));
        break;
      end

      // 12 cycles across, and then a class waits at most nine flits for its turn
      waited = 0;
      do begin
        missing = 0;
        for (int c = 0; c < 3; c++) if (!lp_switch_fc_valid[2][c]) missing++;
        if (missing == 0) break;
        core_cycles(1);
        waited++;
      end while (waited < 200);
      if (missing != 0) begin
        fail($sformatf("port 2: %0d classes without a limit 200 cycles after the link came up from reset %0d of %0d",
                       missing, round + 1, rounds));
        break;
      end
      lp_reset_expected[2] = 0;
    end
    gen_remaining[2] = 0;
    gen_dst_mask[2] = 8'hFF;
    wait_quiet(4000, "resets in a flow-control crossing");
  endtask

  // Random TLPs with corrected data bytes while each pclkN_rst_n in turn, at the minimum length,
  // cuts its own link. The check of pipe_tx_valid is off only for the port in reset until its link
  // is back, so every other port must keep its stream.
  task automatic resets_in_random_traffic(int seed, int rounds);
    longint gaps [PORTS];
    longint restarts [PORTS];
    int port;
    string what;
    what = "port resets in random TLPs";
    wait_quiet(3000, $sformatf("before %s", what));
    reseed(seed, what);
    gaps = lp_tx_gaps;
    start_random_traffic(200, 5, 0);
    core_cycles(1000);
    for (int round = 0; round < rounds; round++) begin
      port = round % PORTS;
      #($urandom_range(999) / 1000.0);
      restarts = lp_link_resets;
      note($sformatf("%s: pclk%0d_rst_n", what, port));
      reset_port_minimum(port);
      wait_relinked(8'(1 << port), restarts);
      note($sformatf("%s: port %0d up again", what, port));
      core_cycles(200 + $urandom_range(400));
    end
    stop_random_traffic(what);
    check_falls(gaps, what);
    check_credits('1, what);
  endtask

  task automatic test_reset_each();
    tb_tlp long_tlp;
    tb_tlp first_writes [$];
    longint first_passed [PORTS];
    longint restarts [PORTS];
    logic [31:0] data;
    bit slverr;
    bit completed;
    power_on();
    start_links('1);
    config_bus_ranges();
    wait_links('1, 4000);
    resets_in_mid_write();
    reset_with_read_waiting();
    reset_with_long_queue();
    payload_in_init1();
    resets_in_fc_crossing(96);
    reset_after_rewind();
    for (int p = 0; p < PORTS; p++) gen_dst_mask[p] = 8'hFF;
    run_generators(GEN_MIXED, '1, -1);
    core_cycles(300);

    // Each PIPE reset alone, in the middle of a long TLP from that port: a 4 KB write, or from the
    // upstream port a 1 KB completion, which is what its Completion allocation allows. The partner
    // takes no beats meanwhile, so that TLPs for the port pile up in its queues and the cleanup has
    // to drain them before the link may come back.
    for (int p = 0; p < PORTS; p++) begin
      long_tlp = (p == 0) ? make_routed(0, 1, TYPE_CPLD, 1024) : make_routed(p, 0, TYPE_MWR, 4096);
      send(p, long_tlp);
      wait_sent(long_tlp, 0, "long TLP before a port reset");
      lp_ready_gap_permille[p] = 1000;
      core_cycles((p == 0) ? 20 + $urandom_range(30) : 60 + $urandom_range(120));
      restarts = lp_link_resets;
      note($sformatf("port %0d reset with %0d TLPs queued for it", p, u_scoreboard.queued_for(p)));
      reset_port_aligned(p);
      lp_ready_gap_permille[p] = 0;
      wait_relinked(8'(1 << p), restarts);
    end
    fixed_first_cell_after_port_reset();

    // Core reset alone, and on ports 2, 5 and 7 the first TLP of the new link a write with a fixed
    // byte in its open cell 0
    core_cycles(100 + $urandom_range(100));
    stop_generators();
    reset_core();
    first_access_refused("the core reset");
    for (int p = 0; p < PORTS; p++) lp_queue[p].delete();
    fixed_first_cells(8'hA4, restarts_at_reset, first_writes, first_passed);
    wait_relinked('1, restarts_at_reset);
    check_fixed_first_cells(first_writes, first_passed, "fixed first cell after a core reset");
    u_apb.expect_value(port_reg(4, OFS_BUS_RANGE), 32'h0000_00FF);
    config_bus_ranges();
    run_generators(GEN_MIXED, '1, -1);
    core_cycles(300);

    // APB reset alone: the block returns to its defaults, and traffic goes on with the core's copy
    reset_apb();
    first_access_refused("the APB reset");
    u_apb.expect_value(REG_CONTROL, 32'h0);
    u_apb.expect_value(port_reg(5, OFS_BUS_RANGE), 32'h0000_00FF);
    core_cycles(300);
    config_bus_ranges();
    core_cycles(200);
    stop_generators();
    wait_quiet(8000, "resets alone");
    check_credits('1, "resets alone");
    resets_in_random_traffic(PACE_RESETS_SEED, 16);
    fill_buffer();
  endtask

  task automatic reset_everything();
    restarts_at_reset = lp_link_resets;
    for (int p = 0; p < PORTS; p++) lp_reset_expected[p] = 1;
    u_scoreboard.relax_all();
    core_rst_n = 0;
    apb_rst_n = 0;
    pclk_rst_n = '0;
    #(core_reset_ns());
    @(posedge apb_clk);
    core_rst_n <= 1;
    apb_rst_n <= 1;
    pclk_rst_n <= '1;
    config_defaults();
  endtask

  task automatic test_reset_all();
    logic [31:0] data;
    bit slverr;
    bit completed;
    tb_tlp tlp;
    realtime start;
    realtime reset_time;
    power_on();
    start_links('1);
    config_bus_ranges();
    wait_links('1, 4000);
    for (int p = 0; p < PORTS; p++) gen_dst_mask[p] = 8'hFF;
    run_generators(GEN_MIXED, '1, -1);
    core_cycles(300 + $urandom_range(500));

    // All resets together from a random state
    stop_generators();
    reset_everything();
    first_access_refused("all resets");
    after_core_reset('1);
    config_bus_ranges();
    run_generators(GEN_MIXED, '1, 100);
    wait_quiet(8000, "after all resets");

    // All resets in each cycle of a TLP's way from the pins of port 1 into its queue
    for (int offset = 0; offset < 24; offset += 2) begin
      tlp = make_routed(1, 0, TYPE_MWR, 64);
      send(1, tlp);
      wait_sent(tlp, 1, "TLP before all resets");
      start = tlp.t_last_beat;
      while ($realtime < start + offset * period_ns) @(posedge core_clk);
      reset_everything();
      after_core_reset('1);
      send(2, make_routed(2, 0, TYPE_MWR, 128));
      send(0, make_tlp(TYPE_MRD, 0, 64'h1000));
      wait_quiet(4000, $sformatf("all resets %0d cycles after the last beat", offset));
    end

    // APB reset in each cycle of a register write
    for (int offset = 0; offset < 8; offset++) begin
      fork
        u_apb.transfer(1, REG_CONTROL, 32'h5, data, slverr, completed);
        begin
          repeat (offset) @(posedge apb_clk);
          #1.0;
          reset_time = $realtime;
          reset_apb();
        end
      join
      // The answer driven before the reset is still sampled at the first apb_clk edge after it
      if (!completed) fail($sformatf("APB write cut by a reset %0d cycles in did not complete", offset));
      else if (u_apb.last_complete > reset_time + APB_PERIOD_NS && !slverr)
        fail($sformatf("APB write completed during its reset (%0d cycles in) without pslverr", offset));
      else if (u_apb.last_complete < reset_time && slverr)
        fail($sformatf("APB write completed before its reset (%0d cycles in) with pslverr", offset));
      core_cycles(40);
      u_apb.expect_value(REG_CONTROL, 32'h0);
      cfg_write(REG_CONTROL, 32'h0);
      send(3, make_routed(3, 0, TYPE_MWR, 32));
      send(0, make_tlp(TYPE_MRD, 0, 64'h2000));
      wait_quiet(3000, $sformatf("APB reset %0d cycles into a write", offset));
    end
    check_credits('1, "reset_all");
  endtask

  // 16-byte and 20-byte TLPs at line rate, with allocations above the defaults
  task automatic test_overload();
    tb_tlp burst [$];
    tb_tlp tlp;
    longint naks;
    longint first;
    power_on();
    for (int p = 1; p <= 3; p++) begin
      cfg_write(port_reg(p, OFS_MEM_BASE_HI), 32'h10 * (p + 1));
      cfg_write(port_reg(p, OFS_MEM_LIMIT_HI), 32'h10 * (p + 1) + 32'h8);
    end
    for (int p = 4; p <= 6; p++) begin
      cfg_write(port_reg(p, OFS_ALLOC_P), 32'h0);
      cfg_write(port_reg(p, OFS_ALLOC_NP), 32'h0);
      cfg_write(port_reg(p, OFS_ALLOC_C), 32'h0);
    end
    for (int p = 0; p <= 3; p++) cfg_write(port_reg(p, OFS_ALLOC_P), {12'h0, 12'd256, 8'd127});
    sb_enq_order_check = 1;
    start_links(8'h0F);
    wait_links(8'h0F, 4000);

    // Eleven 20-byte writes and the header of a twelfth fill one flit with 23 units. The unit store
    // is empty, so it has more than the 30 free entries that a flit needs, and the flit must be taken.
    // One write goes first, since the switch can Nak only after a good payload flit.
    send(1, make_routed(1, 2, TYPE_MWR, 4));
    wait_quiet(2000, "write before the flit of eleven 20-byte writes");
    naks = lp_naks[1];
    for (int i = 0; i < 12; i++) begin
      tlp = make_routed(1, 2, TYPE_MWR, 4);
      burst.push_back(tlp);
      send(1, tlp);
    end
    foreach (burst[i]) wait_delivered(burst[i], 2000, "flit of eleven 20-byte writes");
    first = burst[0].first_flit;
    foreach (burst[i])
      if (burst[i].first_flit != first || burst[i].last_flit != first + ((i == 11) ? 1 : 0))
        fail($sformatf("bench: %s in flits %0d to %0d, not in the flit of eleven 20-byte writes (%0d)", burst[i].describe(),
                       burst[i].first_flit, burst[i].last_flit, first));
    if (lp_naks[1] != naks)
      fail($sformatf("port 1: a flit of eleven 20-byte writes into an empty unit store was Naked %0d times", lp_naks[1] - naks));

    for (int p = 0; p < 4; p++) begin
      gen_mode[p] = GEN_FIXED;
      gen_depth[p] = 32;
      gen_remaining[p] = 600;
      gen_kind[p] = TYPE_MWR;
      gen_data_bytes[p] = 4;
    end
    gen_dst[1] = 2;
    gen_dst[2] = 1;
    gen_dst[0] = 3;
    gen_kind[3] = TYPE_MSG;
    gen_dst[3] = 0;
    wait_quiet(12000, "overload");
    // A replay that comes soon after a drop can find the store still filling and be dropped again.
    // The partners fail only one that came long enough after its previous copy.
    for (int p = 0; p < 4; p++)
      note($sformatf("overload: port %0d Naked %0d times, %0d flits replayed, %0d replays rejected again", p, lp_naks[p],
                     lp_replayed_flits[p], lp_repeat_naks[p]));
    u_scoreboard.check_splice_totals();
    check_credits(8'h0F, "overload");
  endtask

  // Delay a partner's flits so that they start offset cycles after the switch's flits on the same
  // link. The phase at which a link trains sets this alignment, and with it how long a credit
  // returned in the switch's flit waits for the partner's next flit.
  task automatic align_partner_flits(int port, int offset);
    int cycles;
    do @(negedge pclk[port]); while (!(tx_valid[port] && tx_start[port]));
    cycles = 0;
    while (lp_out_beat[port] != 0) begin
      @(negedge pclk[port]);
      cycles++;
    end
    lp_idle_cycles[port] = (offset - cycles + BEATS) % BEATS;
  endtask

  // Writes of one size from each source to its own destination as fast as the credits allow, each
  // pair at its own alignment of the partners' flits against the switch's. A pair carries the lower
  // of its source's share into the switch and its destination's share out of it. A pair below the
  // target fails the run, which goes on to the next pair.
  task automatic pairs_at_alignments(string what, int sources [$], int destinations [$], int offsets [$],
                                     int data_bytes, int target);
    longint naks [PORTS];
    longint share_in;
    longint share_out;
    longint share;
    int source;
    int destination;
    string pair;
    foreach (sources[i]) begin
      align_partner_flits(sources[i], offsets[i]);
      align_partner_flits(destinations[i], offsets[i]);
    end
    core_cycles(2 * BEATS);

    foreach (sources[i]) begin
      source = sources[i];
      gen_mode[source] = GEN_FIXED;
      gen_kind[source] = TYPE_MWR;
      gen_data_bytes[source] = data_bytes;
      gen_dst[source] = destinations[i];
      gen_depth[source] = 32;
      gen_remaining[source] = -1;
      naks[source] = lp_naks[source];
    end
    core_cycles(2000);
    measure_window(8000);
    stop_generators();

    foreach (sources[i]) begin
      source = sources[i];
      destination = destinations[i];
      share_in = meas_in_bytes[source] * 16 * 1000 / (meas_cycles[source] * FLIT_TLP_BYTES);
      share_out = meas_out_bytes[destination] * 16 * 1000 / (meas_cycles[destination] * FLIT_TLP_BYTES);
      share = (share_in < share_out) ? share_in : share_out;
      pair = $sformatf("%s: port %0d to port %0d, flits %0d cycles after the switch's", what, source, destination, offsets[i]);
      note($sformatf("%s, carry %0d per mille (%0d in, %0d out), %0d Naks", pair, share, share_in, share_out,
                     lp_naks[source] - naks[source]));
      if (share < target) fail($sformatf("%s, carry %0d per mille, below %0d", pair, share, target));
      else note($sformatf("%s, reach %0d per mille", pair, target));
    end
    wait_quiet(6000, what);
  endtask

  // Posted allocations of 48 headers and 512 data credits at the raised ports, paid for by 8 and 64
  // at the lowered ones, whose links restart because a running link keeps what it has advertised
  task automatic move_posted_allocations(int raised [$], int lowered [$]);
    longint restarts [PORTS];
    logic [7:0] mask;
    int waited;
    alloc_check = 0;
    mask = '0;
    foreach (lowered[i]) begin
      cfg_write(port_reg(lowered[i], OFS_ALLOC_P), {12'h0, 12'd64, 8'd8});
      mask[lowered[i]] = 1;
    end
    restarts = lp_link_resets;
    foreach (lowered[i]) lp_restart[lowered[i]] = 1;
    wait_relinked(mask, restarts);
    foreach (raised[i]) cfg_write(port_reg(raised[i], OFS_ALLOC_P), {12'h0, 12'd512, 8'd48});
    waited = 0;
    while (!sources_credits_back('1) && waited < 300) begin
      core_cycles(1);
      waited++;
    end
    check_credits('1, "Posted allocations moved");
    alloc_check = 1;
  endtask

  // 64-byte writes on every port at full rate, then 16-byte messages, with the default credits
  task automatic test_credits_full_rate();
    int lowest;
    longint share;
    longint naks [PORTS];
    power_on();
    sb_enq_order_check = 1;
    start_links('1);
    config_windows();
    wait_links('1, 4000);
    for (int p = 0; p < PORTS; p++) begin
      gen_mode[p] = GEN_FIXED;
      gen_kind[p] = TYPE_MWR;
      gen_data_bytes[p] = 48;
      gen_dst[p] = (p + 1) % PORTS;
      gen_depth[p] = 8;
      gen_remaining[p] = -1;
    end
    core_cycles(800);
    measure_window(1500);
    stop_generators();
    lowest = utilization("64-byte writes");
    note($sformatf("64-byte writes: lowest utilization %0d per mille", lowest));
    if (lowest < UTILIZATION_TARGET_PERMILLE)
      fail($sformatf("64-byte writes at full rate carry %0d per mille, below %0d", lowest, UTILIZATION_TARGET_PERMILLE));
    wait_quiet(6000, "64-byte writes");

    gen_mode[3] = GEN_FIXED;
    gen_kind[3] = TYPE_MSG;
    gen_dst[3] = 0;
    gen_depth[3] = 32;
    gen_remaining[3] = -1;
    core_cycles(400);
    measure_window(800);
    stop_generators();
    share = meas_in_bytes[3] * 16 * 1000 / (meas_cycles[3] * FLIT_TLP_BYTES);
    note($sformatf("16-byte messages: %0d per mille of the link", share));
    if (share < MESSAGE_SHARE_PERMILLE)
      fail($sformatf("16-byte messages carry %0d per mille, below %0d", share, MESSAGE_SHARE_PERMILLE));
    wait_quiet(6000, "16-byte messages");

    // 36-byte writes, three units each, from every port to the next one, the odd sources and then
    // the even ones, so that no port sends and receives at once. The partner spends its credits at
    // the line rate, faster than the unit rate, so the unit store takes the bursts.
    lowest = 1000;
    for (int first = 1; first >= 0; first--) begin
      for (int p = first; p < PORTS; p += 2) begin
        gen_mode[p] = GEN_FIXED;
        gen_kind[p] = TYPE_MWR;
        gen_data_bytes[p] = 20;
        gen_dst[p] = (p + 1) % PORTS;
        gen_depth[p] = 32;
        gen_remaining[p] = -1;
        naks[p] = lp_naks[p];
      end
      core_cycles(2000);
      measure_window(8000);
      stop_generators();
      for (int p = first; p < PORTS; p += 2) begin
        share = meas_in_bytes[p] * 16 * 1000 / (meas_cycles[p] * FLIT_TLP_BYTES);
        note($sformatf("36-byte writes: port %0d carries %0d per mille, %0d Naks", p, share, lp_naks[p] - naks[p]));
        if (share < lowest) lowest = int'(share);
      end
      wait_quiet(6000, "36-byte writes");
    end
    if (lowest < SHORT_WRITE_SHARE_PERMILLE)
      fail($sformatf("36-byte writes carry %0d per mille, below %0d", lowest, SHORT_WRITE_SHARE_PERMILLE));

    // One source to one destination at four flit alignments, four pairs at a time
    pairs_at_alignments("128-byte writes", '{0, 2, 4, 6}, '{1, 3, 5, 7}, '{0, 4, 8, 12}, 112, UTILIZATION_TARGET_PERMILLE);
    pairs_at_alignments("36-byte writes", '{0, 2, 4, 6}, '{1, 3, 5, 7}, '{0, 4, 8, 12}, 20, SHORT_WRITE_SHARE_PERMILLE);

    // The raised Posted allocations are paid for by the idle ports, so two rounds of two pairs
    move_posted_allocations('{0, 2}, '{4, 5, 6, 7});
    pairs_at_alignments("36-byte writes at 48 Posted headers", '{0, 2}, '{1, 3}, '{0, 4}, 20, SHORT_WRITE_SHARE_PERMILLE);
    move_posted_allocations('{4, 6}, '{0, 1, 2, 3});
    pairs_at_alignments("36-byte writes at 48 Posted headers", '{4, 6}, '{5, 7}, '{8, 12}, 20, SHORT_WRITE_SHARE_PERMILLE);

    u_scoreboard.check_splice_totals();
    check_credits('1, "credits_full_rate");
  endtask

  // One-cell TLPs in random order, kept 32 ahead of the source's partner: 36-byte writes to the
  // destination's window, 16-byte reads of it and 36-byte completions to a bus of its range
  bit mix_on;
  tb_tlp mix_sent [$];

  task automatic feed_class_mix(int write_percent, int read_percent);
    int pick;
    tb_tlp tlp;
    while (mix_on) begin
      @(posedge pclk[MIX_SOURCE]);
      if (!mix_on || lp_queue[MIX_SOURCE].size() >= 32) continue;
      pick = $urandom_range(99);
      if (pick < write_percent) tlp = make_routed(MIX_SOURCE, MIX_DESTINATION, TYPE_MWR, 20);
      else if (pick < write_percent + read_percent) tlp = make_routed(MIX_SOURCE, MIX_DESTINATION, TYPE_MRD, 0);
      else tlp = make_routed(MIX_SOURCE, MIX_DESTINATION, TYPE_CPLD, 20);
      send(MIX_SOURCE, tlp);
      mix_sent.push_back(tlp);
    end
  endtask

  // TLPs a flit on the source's link, counted as they start in new payload flits, and the mean time
  // from a TLP's first beat there to the end of the flit that brings its last byte to the destination
  task automatic class_mix_case(string what, int write_percent, int read_percent, bit judged);
    longint started;
    longint naks;
    realtime window_start;
    realtime window_end;
    realtime first_beat;
    real tlps_per_flit;
    real latency_ns;
    int counted;

    mix_sent.delete();
    mix_on = 1;
    fork
      feed_class_mix(write_percent, read_percent);
    join_none
    core_cycles(MIX_WARM_UP_CYCLES);

    started = lp_sent_tlps[MIX_SOURCE];
    naks = lp_naks[MIX_SOURCE];
    meas_cycles[MIX_SOURCE] = 0;
    window_start = $realtime;
    meas_on = 1;
    core_cycles(MIX_WINDOW_CYCLES);
    meas_on = 0;
    window_end = $realtime;
    started = lp_sent_tlps[MIX_SOURCE] - started;
    naks = lp_naks[MIX_SOURCE] - naks;
    mix_on = 0;
    wait_quiet(6000, what);

    tlps_per_flit = 16.0 * started / meas_cycles[MIX_SOURCE];
    latency_ns = 0.0;
    counted = 0;
    foreach (mix_sent[i]) begin
      first_beat = mix_sent[i].t_sent + mix_sent[i].first_beat * pclk_period_ns[MIX_SOURCE];
      if (first_beat < window_start || first_beat >= window_end || !mix_sent[i].delivered) continue;
      latency_ns += mix_sent[i].t_delivered - first_beat;
      counted++;
    end
    if (counted != 0) latency_ns /= counted;

    note($sformatf("%s: %0d TLPs in %0d cycles of port %0d, %0d Naks", what, started, meas_cycles[MIX_SOURCE],
                   MIX_SOURCE, naks));
    $display("FIGURE %s_tlps_per_flit %.2f", what, tlps_per_flit);
    $display("FIGURE %s_latency_ns %.1f", what, latency_ns);
    if (judged && tlps_per_flit < MIX_TARGET_TLPS_PER_FLIT)
      fail($sformatf("%s: port %0d carries %.2f TLPs a flit, below %.2f", what, MIX_SOURCE, tlps_per_flit,
                     MIX_TARGET_TLPS_PER_FLIT));
  endtask

  // One-cell TLPs of two or three classes from one port to one other, at the default allocations and
  // at raised ones, against one class alone at the raised allocations. Every link starts at the
  // default allocations with nothing in flight.
  task automatic class_mix_cases();
    int waited;
    for (int c = 0; c < 3; c++) begin
      lp_buffer_hdr[MIX_DESTINATION][c] = 100;
      lp_buffer_data[MIX_DESTINATION][c] = 2000;
    end
    start_links('1);
    config_windows();
    config_bus_ranges();
    wait_links('1, 4000);

    // Reads and completions each about once in 27 cycles at the port's rate
    class_mix_case("class_mix_a", 70, 15, 1);

    // Port 4 raised to 48/512, 24/8 and 24/128, paid for by Posted 8/64 on ports 1 and 2 (1,004 cells)
    move_posted_allocations('{MIX_SOURCE}, '{1, 2});
    cfg_write(port_reg(MIX_SOURCE, OFS_ALLOC_NP), {12'h0, 12'd8, 8'd24});
    cfg_write(port_reg(MIX_SOURCE, OFS_ALLOC_C), {12'h0, 12'd128, 8'd24});
    waited = 0;
    while (!credits_back(MIX_SOURCE) && waited < 300) begin
      core_cycles(1);
      waited++;
    end
    check_credits('1, "class_mix allocations raised");

    class_mix_case("class_mix_reads_alone", 0, 100, 0);
    class_mix_case("class_mix_completions_alone", 0, 0, 0);
    class_mix_case("class_mix_b", 0, 50, 1);
    class_mix_case("class_mix_c", 50, 25, 1);

    u_scoreboard.check_splice_totals();
    check_credits('1, "class_mix");
  endtask

  task automatic test_class_mix();
    power_on();
    sb_enq_order_check = 1;
    class_mix_cases();
  endtask

  // The class-mix cases at the end of another run, on links restarted with the default allocations
  task automatic class_mix_after_run();
    logic [31:0] allocations [PORTS][3];
    for (int p = 0; p < PORTS; p++) for (int c = 0; c < 3; c++) allocations[p][c] = DEFAULT_ALLOC_REG[c];
    start_links('1);
    wait_links('1, 4000);
    set_allocations_relinked(allocations);
    class_mix_cases();
  endtask

  // Every egress port held without Posted credits while one write for each of ports 1 to 7 and then
  // a burst from every port queue up, then all credits return at once
  task automatic test_egress_burst();
    tb_tlp heads [$];
    tb_tlp tlp;
    longint flits_before [PORTS];
    longint share;
    int waited;
    bit started;
    power_on();
    sb_enq_order_check = 1;
    config_windows();

    // Twelve 512-byte writes held from every port, 960 cells in all, so that each egress queue holds
    // about 450 cycles of its link when the credits return. The links start after these writes,
    // since a lowered allocation never takes back what was advertised.
    for (int p = 0; p < PORTS; p++) begin
      cfg_write(port_reg(p, OFS_ALLOC_P), {12'h0, 12'd384, 8'd24});
      cfg_write(port_reg(p, OFS_ALLOC_NP), 32'h0);
      cfg_write(port_reg(p, OFS_ALLOC_C), 32'h0);
      lp_buffer_hdr[p][CLASS_P] = 0;
    end
    start_links('1);
    wait_links('1, 4000);

    // Heads from port 0 into an empty buffer. A 512-byte TLP is eight cells, two in every quad, so
    // the quads stay equally free and every head starts in quad 0.
    for (int d = 1; d < PORTS; d++) begin
      tlp = make_routed(0, d, TYPE_MWR, 496);
      heads.push_back(tlp);
      send(0, tlp);
    end
    foreach (heads[i]) wait_acked(heads[i], 2000, "egress burst");
    core_cycles(50);

    // Burst from every port to rotating destinations, until every Posted allocation is in use
    for (int p = 0; p < PORTS; p++) begin
      gen_mode[p] = GEN_FIXED;
      gen_kind[p] = TYPE_MWR;
      gen_data_bytes[p] = 496;
      gen_dst[p] = -1;
      gen_dst_mask[p] = 8'hFF;
      gen_remaining[p] = 48;
    end
    core_cycles(800);
    foreach (heads[i])
      if (heads[i].delivered) fail($sformatf("egress burst: %s left before its port had credits", heads[i].describe()));

    // Every partner returns its Posted credits in its next flit
    for (int p = 0; p < PORTS; p++) begin
      flits_before[p] = lp_rx_flits[p];
      lp_buffer_hdr[p][CLASS_P] = 64;
      lp_fc_next[p] = CLASS_P;
    end

    // Measure once every egress port has sent its first payload flit
    waited = 0;
    started = 0;
    while (!started && waited < 400) begin
      core_cycles(1);
      waited++;
      started = 1;
      for (int p = 0; p < PORTS; p++) if (lp_rx_flits[p] == flits_before[p]) started = 0;
    end
    for (int p = 0; p < PORTS; p++)
      if (lp_rx_flits[p] == flits_before[p])
        fail($sformatf("egress burst: port %0d sent nothing in %0d cycles after its credits returned", p, waited));
    note($sformatf("egress burst: every port transmitting %0d cycles after the credits returned", waited));
    measure_window(500);
    for (int p = 0; p < PORTS; p++) begin
      share = meas_out_bytes[p] * 16 * 1000 / (meas_cycles[p] * FLIT_TLP_BYTES);
      note($sformatf("egress burst: port %0d carries %0d per mille out of the switch", p, share));
      if (share < UTILIZATION_TARGET_PERMILLE)
        fail($sformatf("egress burst: port %0d transmits %0d per mille while draining its queues, below %0d", p, share,
                       UTILIZATION_TARGET_PERMILLE));
      if (gen_remaining[p] == 0 && lp_queue[p].size() == 0)
        fail($sformatf("egress burst: the burst from port %0d ended inside the window, so the drain was not measured", p));
    end
    foreach (heads[i]) wait_delivered(heads[i], 1000, "egress burst");
    stop_generators();
    wait_quiet(8000, "egress burst drain");
    u_scoreboard.check_splice_totals();
    check_credits('1, "egress_burst");
    heads_released(6);
  endtask

  // The heads alone, again and again: every partner restarts its link with no Posted credit, port 0
  // sends one 512-byte write to each other port, and every partner returns its credits in the same
  // flit time, a few cycles later each round. The egress heads then share quads while they start.
  task automatic heads_released(int rounds);
    tb_tlp heads [$];
    tb_tlp tlp;
    longint restarts [PORTS];
    for (int round = 0; round < rounds; round++) begin
      restarts = lp_link_resets;
      for (int p = 0; p < PORTS; p++) begin
        lp_buffer_hdr[p][CLASS_P] = 0;
        lp_restart[p] = 1;
      end
      wait_relinked('1, restarts);

      heads.delete();
      for (int d = 1; d < PORTS; d++) begin
        tlp = make_routed(0, d, TYPE_MWR, 496);
        heads.push_back(tlp);
        send(0, tlp);
      end
      foreach (heads[i]) wait_acked(heads[i], 2000, "egress heads");
      core_cycles(50 + 5 * round);
      for (int p = 0; p < PORTS; p++) begin
        lp_buffer_hdr[p][CLASS_P] = 64;
        lp_fc_next[p] = CLASS_P;
      end
      foreach (heads[i]) wait_delivered(heads[i], 2000, "egress heads");
      wait_quiet(4000, "egress heads");
    end
  endtask

  task automatic write_expect(logic [11:0] address, logic [31:0] data, logic [31:0] expected);
    u_apb.write(address, data);
    u_apb.expect_value(address, expected);
  endtask

  // APB outputs may change only on an apb_clk edge while the check is on
  bit apb_edge_check;
  realtime apb_edge_time;

  always @(posedge apb_clk) apb_edge_time = $realtime;

  always @(apb_pready or apb_pslverr) begin
    if (apb_edge_check && $realtime != apb_edge_time)
      fail($sformatf("apb_pready %b and apb_pslverr %b changed %.3f ns after an apb_clk edge", apb_pready, apb_pslverr,
                     $realtime - apb_edge_time));
  end

  // core_rst_n alone, asserted between apb_clk edges in the access phase of a read that waits for
  // the core handshake. The read must end with apb_pslverr, and both outputs must move on edges.
  bit probe_done;
  bit probe_slverr;
  bit probe_completed;

  task automatic core_reset_in_access_phase();
    real offsets [3] = '{2.5, 5.0, 7.5};
    foreach (offsets[k]) begin
      apb_edge_check = 1;
      probe_done = 0;
      fork
        begin
          logic [31:0] data;
          u_apb.transfer(0, REG_LINK_STATUS, 32'h0, data, probe_slverr, probe_completed);
          probe_done = 1;
        end
      join_none
      @(posedge apb_clk iff (apb_psel && apb_penable && !apb_pready));
      #(offsets[k]);
      core_rst_n = 0;
      #(core_reset_ns());
      @(posedge core_clk);
      core_rst_n <= 1;
      wait (probe_done);
      if (!probe_completed || !probe_slverr)
        fail($sformatf("read cut by core_rst_n %.1f ns after an apb_clk edge not refused with apb_pslverr", offsets[k]));
      repeat (APB_RESET_CYCLES + 2) @(posedge apb_clk);
      apb_edge_check = 0;
      config_defaults();
    end
  endtask

  // Register reset values, every writable bit, counters, interrupts and refusal in reset
  task automatic test_apb();
    logic [31:0] data;
    bit slverr;
    bit completed;
    logic [11:0] unmapped [6];
    power_on();
    core_cycles(40);

    // Reset values
    u_apb.expect_value(REG_ID, ID_VALUE);
    u_apb.expect_value(REG_CONTROL, 32'h0);
    u_apb.expect_value(REG_LINK_STATUS, 32'h0);
    u_apb.expect_value(REG_IRQ_STATUS, 32'h0);
    u_apb.expect_value(REG_IRQ_ENABLE, 32'h0);
    for (int p = 0; p < PORTS; p++) begin
      u_apb.expect_value(port_reg(p, OFS_MEM_BASE_LO), 32'hFFF0_0000);
      u_apb.expect_value(port_reg(p, OFS_MEM_BASE_HI), 32'hFFFF_FFFF);
      u_apb.expect_value(port_reg(p, OFS_MEM_LIMIT_LO), 32'h0);
      u_apb.expect_value(port_reg(p, OFS_MEM_LIMIT_HI), 32'h0);
      u_apb.expect_value(port_reg(p, OFS_BUS_RANGE), 32'h0000_00FF);
      for (int c = 0; c < 3; c++) u_apb.expect_value(port_reg(p, OFS_ALLOC_P + 12'(4 * c)), DEFAULT_ALLOC_REG[c]);
      u_apb.expect_value(port_reg(p, OFS_DROP_COUNT), 32'h0);
      u_apb.expect_value(port_reg(p, OFS_BAD_FLIT_COUNT), 32'h0);
      u_apb.expect_value(port_reg(p, OFS_UR_COUNT), 32'h0);
    end
    unmapped = '{12'h014, 12'h0FC, 12'h12C, 12'h2BC, 12'h300, 12'hFFC};
    foreach (unmapped[i]) write_expect(unmapped[i], 32'hFFFF_FFFF, 32'h0);
    write_expect(REG_ID, 32'h0, ID_VALUE);
    write_expect(REG_LINK_STATUS, 32'hFF, 32'h0);
    u_apb.expect_value(REG_ID | 12'h3, ID_VALUE);
    if (sb_irq !== 1'b0) fail("sb_irq set after reset");

    // Links, drops, counters and interrupts
    start_links('1);
    config_bus_ranges();
    wait_links('1, 4000);
    u_apb.expect_value(REG_LINK_STATUS, 32'h0000_00FF);
    u_apb.expect_value(REG_IRQ_STATUS, 32'h0000_00FF);
    if (sb_irq !== 1'b0) fail("sb_irq set with IRQ_ENABLE clear");
    u_apb.write(REG_IRQ_ENABLE, 32'h0000_FFFF);
    core_cycles(20);
    if (sb_irq !== 1'b1) fail("sb_irq clear with status and enable set");
    u_apb.write(REG_IRQ_STATUS, 32'h0000_00FF);
    u_apb.expect_value(REG_IRQ_STATUS, 32'h0);
    core_cycles(20);
    if (sb_irq !== 1'b0) fail("sb_irq stays set after IRQ_STATUS was cleared");
    for (int p = 0; p < PORTS; p++) send(p, make_tlp(TYPE_CPL, 0, {48'h0, cfg_secondary[p], 8'h00}));
    send(0, make_tlp(TYPE_MRD, 0, 64'h4000));
    wait_quiet(3000, "drops");
    for (int p = 0; p < PORTS; p++) begin
      u_apb.expect_value(port_reg(p, OFS_DROP_COUNT), (p == 0) ? 32'd2 : 32'd1);
      u_apb.expect_value(port_reg(p, OFS_UR_COUNT), (p == 0) ? 32'd1 : 32'd0);
    end
    u_apb.expect_value(REG_IRQ_STATUS, 32'h0000_FF00);
    core_cycles(20);
    if (sb_irq !== 1'b1) fail("sb_irq clear after drops");
    for (int p = 0; p < PORTS; p++) write_expect(port_reg(p, OFS_DROP_COUNT), 32'h1, 32'h0);
    write_expect(port_reg(0, OFS_UR_COUNT), 32'h1, 32'h0);
    write_expect(REG_IRQ_STATUS, 32'h0000_FF00, 32'h0);
    warm_up();
    inject(2, 0, INJECT_CRC, '{40}, 1, 0);
    send(2, make_routed(2, 0, TYPE_MSG, 0));
    wait_quiet(3000, "bad flit");
    u_apb.expect_value(port_reg(2, OFS_BAD_FLIT_COUNT), 32'h1);
    write_expect(port_reg(2, OFS_BAD_FLIT_COUNT), 32'h0, 32'h0);
    lp_restart[5] = 1;
    core_cycles(100);
    wait_links('1, 4000);
    u_apb.expect_value(REG_IRQ_STATUS, 32'h0000_0020);
    u_apb.write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    u_apb.write(REG_IRQ_ENABLE, 32'h0);

    // Refused during a core reset, and in the first cycle after it
    for (int p = 0; p < PORTS; p++) lp_reset_expected[p] = 1;
    u_apb.write(REG_CONTROL, 32'h6);
    core_rst_n = 0;
    core_cycles(CORE_RESET_CYCLES);
    u_apb.transfer(0, REG_ID, 32'h0, data, slverr, completed);
    if (!completed || !slverr) fail("read during the core reset not refused with pslverr");
    u_apb.transfer(1, REG_CONTROL, 32'h3, data, slverr, completed);
    if (!completed || !slverr) fail("write during the core reset not refused with pslverr");
    @(posedge core_clk);
    core_rst_n <= 1;
    first_access_refused("the core reset");
    u_apb.expect_value(REG_CONTROL, 32'h0);
    u_apb.expect_value(REG_ID, ID_VALUE);

    // APB reset returns the block to its defaults
    u_apb.write(REG_CONTROL, 32'h5);
    u_apb.write(port_reg(3, OFS_BUS_RANGE), 32'h0000_4321);
    reset_apb();
    first_access_refused("the APB reset");
    u_apb.expect_value(REG_CONTROL, 32'h0);
    u_apb.expect_value(port_reg(3, OFS_BUS_RANGE), 32'h0000_00FF);

    // Every writable bit takes the complement of its reset value, reserved bits stay 0. The links are
    // held in reset first, since these allocations are beyond what software may set.
    for (int p = 0; p < PORTS; p++) begin
      lp_enable[p] = 0;
      lp_reset_expected[p] = 1;
    end
    pclk_rst_n = '0;
    core_cycles(10);
    write_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_0007);
    write_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_FFFF);
    for (int p = 0; p < PORTS; p++) begin
      write_expect(port_reg(p, OFS_MEM_BASE_LO), 32'h0, 32'h0);
      write_expect(port_reg(p, OFS_MEM_BASE_HI), 32'h0, 32'h0);
      write_expect(port_reg(p, OFS_MEM_LIMIT_LO), 32'hFFFF_FFFF, 32'hFFF0_0000);
      write_expect(port_reg(p, OFS_MEM_LIMIT_HI), 32'hFFFF_FFFF, 32'hFFFF_FFFF);
      write_expect(port_reg(p, OFS_BUS_RANGE), 32'hFFFF_FF00, 32'h0000_FF00);
      for (int c = 0; c < 3; c++)
        write_expect(port_reg(p, OFS_ALLOC_P + 12'(4 * c)), ~DEFAULT_ALLOC_REG[c], ~DEFAULT_ALLOC_REG[c] & 32'h000F_FFFF);
    end
    core_reset_in_access_phase();
  endtask

  // Run selection and watchdog
  initial begin
    int seed;
    int trace_port;
    int watchdog_ns;
    reset_state();
    core_rst_n = 0;
    apb_rst_n = 0;
    pclk_rst_n = '0;
    bench_seed = 0;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
      bench_seed = seed;
    end
    if ($value$plusargs("trace=%d", trace_port) && trace_port >= 0 && trace_port < PORTS) lp_trace[trace_port] = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!(test_name inside {"workload", "latency", "errors", "ordering", "routing", "reset_each", "reset_all", "overload",
                            "credits_full_rate", "egress_burst", "apb", "drain", "class_mix"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    case (test_name)
      "routing", "apb", "errors", "drain", "class_mix": watchdog_ns = 60000;
      "reset_each": watchdog_ns = 200000;
      "reset_all": watchdog_ns = 80000;
      "credits_full_rate": watchdog_ns = 100000;
      default: watchdog_ns = 40000;
    endcase
    class_mix_after = $test$plusargs("class_mix");
    if (class_mix_after) watchdog_ns += 40000;
    fork
      begin
        #(watchdog_ns * 1.0);
        fail($sformatf("watchdog: run %s did not finish within %0d ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none
  end

  // One process per run, so that each compiles on its own
  task automatic conclude();
    if (class_mix_after) class_mix_after_run();
    void'(u_scoreboard.report_pending(10));
    finish_run();
  endtask

  initial begin
    #0.002;
    if (test_name == "workload") begin
      test_workload();
      conclude();
    end
  end

  initial begin
    #0.002;
    if (test_name == "latency") begin
      test_latency();
      conclude();
    end
  end

  initial begin
    #0.002;
    if (test_name == "errors") begin
      test_errors();
      conclude();
    end
  end

  initial begin
    #0.002;
    if (test_name == "ordering") begin
      test_ordering();
      conclude();
    end
  end

  initial begin
    #0.002;
    if (test_name == "routing") begin
      test_routing();
      conclude();
    end
  end

  initial begin
    #0.002;
    if (test_name == "reset_each") begin
      test_reset_each();
      conclude();
    end
  end

  initial begin
    #0.002;
    if (test_name == "reset_all") begin
      test_reset_all();
      conclude();
    end
  end

  initial begin
    #0.002;
    if (test_name == "overload") begin
      test_overload();
      conclude();
    end
  end

  initial begin
    #0.002;
    if (test_name == "credits_full_rate") begin
      test_credits_full_rate();
      conclude();
    end
  end

  initial begin
    #0.002;
    if (test_name == "egress_burst") begin
      test_egress_burst();
      conclude();
    end
  end

  initial begin
    #0.002;
    if (test_name == "apb") begin
      test_apb();
      conclude();
    end
  end

  initial begin
    #0.002;
    if (test_name == "drain") begin
      test_drain();
      conclude();
    end
  end

  initial begin
    #0.002;
    if (test_name == "class_mix") begin
      test_class_mix();
      conclude();
    end
  end

endmodule
