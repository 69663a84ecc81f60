// Reset synchronisers of the partition and the port-reset handshake with the top.
// The pclk side is reset by pclk_rst_n or core_rst_n. The same pair, synchronised into
// core_clk, clears the core ends of every crossing (both FIFOs, the two bundle handshakes
// and the byte-fix release toggles) and the assembly buffer, so both ends of every pointer
// and toggle start from zero. sts_port_reset stays high from the reset until the link layer
// has seen cfg_port_clean and left DOWN.
module pp_reset_control (
  input  logic pclk,
  input  logic core_clk,
  input  logic pclk_rst_n,
  input  logic core_rst_n,
  input  logic scan_mode,

  output logic pclk_rst_n_sync,
  output logic core_rst_n_sync,
  output logic port_rst_n_sync,

  input  logic rx_held,
  input  logic cfg_port_clean,
  output logic core_clean,
  output logic port_held_next,
  output logic sts_port_reset
);

  logic port_rst_n;

  assign port_rst_n = pclk_rst_n && core_rst_n;

  gw_reset_sync u_pclk_reset (
    .clk       (pclk),
    .arst_n    (port_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (pclk_rst_n_sync)
  );

  gw_reset_sync u_core_reset (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_sync)
  );

  gw_reset_sync u_port_reset (
    .clk       (core_clk),
    .arst_n    (port_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (port_rst_n_sync)
  );

  // handshake
  logic clean_q;
  logic held_synced;

  assign port_held_next = !port_rst_n_sync || held_synced;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      clean_q <= 1'b0;
      sts_port_reset <= 1'b1;
    end else begin
      clean_q <= cfg_port_clean;
      sts_port_reset <= port_held_next;
    end
  end

  gw_sync #(.WIDTH(1)) u_clean_sync (
    .clk (pclk),
    .d   (clean_q),
    .q   (core_clean)
  );

  gw_sync #(.WIDTH(1)) u_held_sync (
    .clk (core_clk),
    .d   (rx_held),
    .q   (held_synced)
  );

endmodule
