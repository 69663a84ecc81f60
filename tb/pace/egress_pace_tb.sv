// The top-level bench with a monitor of the top's pace on egr_* at every partition

`timescale 1ns/1ps

module egress_pace_tb;
  import egress_pace_pkg::*;

  grasswren_tb bench ();

  tb_egress_monitor u_egress0 (
    .port_id(0),
    .core_clk(bench.core_clk),
    .core_rst_n(bench.core_rst_n),
    .port_reset(bench.dut.u_port0.sts_port_reset),
    .valid(bench.dut.u_port0.egr_valid),
    .header(bench.dut.u_port0.egr_data[31:0]),
    .last(bench.dut.u_port0.egr_last),
    .cell_start(bench.dut.u_port0.egr_cell_start),
    .unit_done(bench.dut.u_port0.egr_unit_done)
  );

  tb_egress_monitor u_egress1 (
    .port_id(1),
    .core_clk(bench.core_clk),
    .core_rst_n(bench.core_rst_n),
    .port_reset(bench.dut.u_port1.sts_port_reset),
    .valid(bench.dut.u_port1.egr_valid),
    .header(bench.dut.u_port1.egr_data[31:0]),
    .last(bench.dut.u_port1.egr_last),
    .cell_start(bench.dut.u_port1.egr_cell_start),
    .unit_done(bench.dut.u_port1.egr_unit_done)
  );

  tb_egress_monitor u_egress2 (
    .port_id(2),
    .core_clk(bench.core_clk),
    .core_rst_n(bench.core_rst_n),
    .port_reset(bench.dut.u_port2.sts_port_reset),
    .valid(bench.dut.u_port2.egr_valid),
    .header(bench.dut.u_port2.egr_data[31:0]),
    .last(bench.dut.u_port2.egr_last),
    .cell_start(bench.dut.u_port2.egr_cell_start),
    .unit_done(bench.dut.u_port2.egr_unit_done)
  );

  tb_egress_monitor u_egress3 (
    .port_id(3),
    .core_clk(bench.core_clk),
    .core_rst_n(bench.core_rst_n),
    .port_reset(bench.dut.u_port3.sts_port_reset),
    .valid(bench.dut.u_port3.egr_valid),
    .header(bench.dut.u_port3.egr_data[31:0]),
    .last(bench.dut.u_port3.egr_last),
    .cell_start(bench.dut.u_port3.egr_cell_start),
    .unit_done(bench.dut.u_port3.egr_unit_done)
  );

  tb_egress_monitor u_egress4 (
    .port_id(4),
    .core_clk(bench.core_clk),
    .core_rst_n(bench.core_rst_n),
    .port_reset(bench.dut.u_port4.sts_port_reset),
    .valid(bench.dut.u_port4.egr_valid),
    .header(bench.dut.u_port4.egr_data[31:0]),
    .last(bench.dut.u_port4.egr_last),
    .cell_start(bench.dut.u_port4.egr_cell_start),
    .unit_done(bench.dut.u_port4.egr_unit_done)
  );

  tb_egress_monitor u_egress5 (
    .port_id(5),
    .core_clk(bench.core_clk),
    .core_rst_n(bench.core_rst_n),
    .port_reset(bench.dut.u_port5.sts_port_reset),
    .valid(bench.dut.u_port5.egr_valid),
    .header(bench.dut.u_port5.egr_data[31:0]),
    .last(bench.dut.u_port5.egr_last),
    .cell_start(bench.dut.u_port5.egr_cell_start),
    .unit_done(bench.dut.u_port5.egr_unit_done)
  );

  tb_egress_monitor u_egress6 (
    .port_id(6),
    .core_clk(bench.core_clk),
    .core_rst_n(bench.core_rst_n),
    .port_reset(bench.dut.u_port6.sts_port_reset),
    .valid(bench.dut.u_port6.egr_valid),
    .header(bench.dut.u_port6.egr_data[31:0]),
    .last(bench.dut.u_port6.egr_last),
    .cell_start(bench.dut.u_port6.egr_cell_start),
    .unit_done(bench.dut.u_port6.egr_unit_done)
  );

  tb_egress_monitor u_egress7 (
    .port_id(7),
    .core_clk(bench.core_clk),
    .core_rst_n(bench.core_rst_n),
    .port_reset(bench.dut.u_port7.sts_port_reset),
    .valid(bench.dut.u_port7.egr_valid),
    .header(bench.dut.u_port7.egr_data[31:0]),
    .last(bench.dut.u_port7.egr_last),
    .cell_start(bench.dut.u_port7.egr_cell_start),
    .unit_done(bench.dut.u_port7.egr_unit_done)
  );

  final begin
    int port;
    port = 0;
    for (int p = 1; p < 8; p++) if (port_worst[p] > port_worst[port]) port = p;
    if (late_units != 0) $display("%0d units later than the bound", late_units);
    $display("EGRESS LATENESS max %0d port %0d", port_worst[port], port);
  end

endmodule
