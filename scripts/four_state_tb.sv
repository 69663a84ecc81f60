// Four-state reset check of the grasswren RTL: no control output unknown after reset
`timescale 1ns/1ps

module four_state_tb;

  localparam int PORTS = 8;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real CHECK_NS = 20 * APB_PERIOD_NS;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic [PORTS-1:0] pclk = '0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic [PORTS-1:0] pclk_rst_n = '1;

  // Outputs
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic sb_irq;
  logic [7:0] sb_link_up;
  logic [7:0] sb_enq_valid;
  logic [15:0] sb_enq_class;
  logic [31:0] sb_enq_count;
  logic [19:0] scan_out;
  logic [127:0] tx_data [PORTS];
  logic [PORTS-1:0] tx_valid;
  logic [PORTS-1:0] tx_start;

  grasswren dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_paddr(12'h0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'h0),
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
    .pipe0_rx_data(128'h0),
    .pipe0_rx_valid(1'b0),
    .pipe0_rx_start(1'b0),
    .pipe0_tx_data(tx_data[0]),
    .pipe0_tx_valid(tx_valid[0]),
    .pipe0_tx_start(tx_start[0]),
    .pipe0_tx_ready(1'b1),
    .pclk1(pclk[1]),
    .pclk1_rst_n(pclk_rst_n[1]),
    .pipe1_rx_data(128'h0),
    .pipe1_rx_valid(1'b0),
    .pipe1_rx_start(1'b0),
    .pipe1_tx_data(tx_data[1]),
    .pipe1_tx_valid(tx_valid[1]),
    .pipe1_tx_start(tx_start[1]),
    .pipe1_tx_ready(1'b1),
    .pclk2(pclk[2]),
    .pclk2_rst_n(pclk_rst_n[2]),
    .pipe2_rx_data(128'h0),
    .pipe2_rx_valid(1'b0),
    .pipe2_rx_start(1'b0),
    .pipe2_tx_data(tx_data[2]),
    .pipe2_tx_valid(tx_valid[2]),
    .pipe2_tx_start(tx_start[2]),
    .pipe2_tx_ready(1'b1),
    .pclk3(pclk[3]),
    .pclk3_rst_n(pclk_rst_n[3]),
    .pipe3_rx_data(128'h0),
    .pipe3_rx_valid(1'b0),
    .pipe3_rx_start(1'b0),
    .pipe3_tx_data(tx_data[3]),
    .pipe3_tx_valid(tx_valid[3]),
    .pipe3_tx_start(tx_start[3]),
    .pipe3_tx_ready(1'b1),
    .pclk4(pclk[4]),
    .pclk4_rst_n(pclk_rst_n[4]),
    .pipe4_rx_data(128'h0),
    .pipe4_rx_valid(1'b0),
    .pipe4_rx_start(1'b0),
    .pipe4_tx_data(tx_data[4]),
    .pipe4_tx_valid(tx_valid[4]),
    .pipe4_tx_start(tx_start[4]),
    .pipe4_tx_ready(1'b1),
    .pclk5(pclk[5]),
    .pclk5_rst_n(pclk_rst_n[5]),
    .pipe5_rx_data(128'h0),
    .pipe5_rx_valid(1'b0),
    .pipe5_rx_start(1'b0),
    .pipe5_tx_data(tx_data[5]),
    .pipe5_tx_valid(tx_valid[5]),
    .pipe5_tx_start(tx_start[5]),
    .pipe5_tx_ready(1'b1),
    .pclk6(pclk[6]),
    .pclk6_rst_n(pclk_rst_n[6]),
    .pipe6_rx_data(128'h0),
    .pipe6_rx_valid(1'b0),
    .pipe6_rx_start(1'b0),
    .pipe6_tx_data(tx_data[6]),
    .pipe6_tx_valid(tx_valid[6]),
    .pipe6_tx_start(tx_start[6]),
    .pipe6_tx_ready(1'b1),
    .pclk7(pclk[7]),
    .pclk7_rst_n(pclk_rst_n[7]),
    .pipe7_rx_data(128'h0),
    .pipe7_rx_valid(1'b0),
    .pipe7_rx_start(1'b0),
    .pipe7_tx_data(tx_data[7]),
    .pipe7_tx_valid(tx_valid[7]),
    .pipe7_tx_start(tx_start[7]),
    .pipe7_tx_ready(1'b1)
  );

  // Clocks, all running from time zero
  always #0.5 core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  // Resets together at their minimum lengths, once every clock has run a few cycles from an
  // unknown state: core_rst_n 30 cycles of the slowest 1 GHz clock, apb_rst_n 3 of apb_clk,
  // pclkN_rst_n 4 of pclkN and core_clk. The +skip_reset=NAME option leaves one unasserted.
  localparam real RESET_START_NS = 20.2;
  localparam real CORE_RESET_NS = 30 * (1.0 + 300.0e-6);
  localparam real APB_RESET_NS = 3 * APB_PERIOD_NS;
  string skipped = "";

  initial begin
    void'($value$plusargs("skip_reset=%s", skipped));
    #(RESET_START_NS);
    if (skipped != "core_rst_n") begin
      core_rst_n = 1'b0;
      #(CORE_RESET_NS);
      core_rst_n = 1'b1;
    end
  end

  initial begin
    #(RESET_START_NS);
    if (skipped != "apb_rst_n") begin
      apb_rst_n = 1'b0;
      #(APB_RESET_NS);
      apb_rst_n = 1'b1;
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_pclk
    real period_ns = 1.0 + (300.0 - 600.0 * port / 7) * 1.0e-6;

    initial begin
      #(0.07 * port + 0.011);
      forever #(period_ns / 2.0) pclk[port] = ~pclk[port];
    end

    initial begin
      #(RESET_START_NS);
      if (skipped != $sformatf("pclk%0d_rst_n", port)) begin
        pclk_rst_n[port] = 1'b0;
        #(4 * (period_ns > 1.0 ? period_ns : 1.0));
        pclk_rst_n[port] = 1'b1;
      end
    end
  end

  // Control outputs: everything but the data buses
  int unknown_count = 0;
  task automatic check(string name, logic [19:0] value);
    if ($isunknown(value)) begin
      $display("%0.3f ns: %s unknown", $realtime, name);
      unknown_count++;
    end
  endtask

  // Every 1 GHz cycle for 20 cycles of apb_clk, up to the first cycle with an unknown output
  initial begin
    #(RESET_START_NS + CORE_RESET_NS);
    if (skipped != "") begin
      $display("%s left unasserted", skipped);
    end
    $display("%0.3f ns: last reset released", $realtime);
    repeat (int'(CHECK_NS)) begin
      @(negedge core_clk);
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
      check("sb_irq", sb_irq);
      check("sb_link_up", sb_link_up);
      check("sb_enq_valid", sb_enq_valid);
      check("scan_out", scan_out);
      for (int port = 0; port < PORTS; port++) begin
        check($sformatf("pipe%0d_tx_valid", port), tx_valid[port]);
        check($sformatf("pipe%0d_tx_start", port), tx_start[port]);
      end
      if (unknown_count > 0) begin
        $display("FOUR-STATE FAIL: %0d control outputs unknown after reset", unknown_count);
        $fatal(1);
      end
    end
    $display("FOUR-STATE PASS: no control output unknown for %0.0f ns after reset", CHECK_NS);
    $finish;
  end

endmodule
