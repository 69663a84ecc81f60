// One-cycle pulse carried across clocks as a toggle. Pulses must be a few destination
// cycles apart, which byte-fix releases of one entry always are.
module pp_toggle_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,

  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  logic toggle;
  logic toggle_synced;
  logic toggle_seen;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      toggle <= 1'b0;
    end else if (src_pulse) begin
      toggle <= !toggle;
    end
  end

  gw_sync #(.WIDTH(1)) u_toggle_sync (
    .clk (dst_clk),
    .d   (toggle),
    .q   (toggle_synced)
  );

  // A destination reset takes the current level, so it raises no pulse of its own.
  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      toggle_seen <= toggle_synced;
      dst_pulse <= 1'b0;
    end else begin
      toggle_seen <= toggle_synced;
      dst_pulse <= toggle_synced != toggle_seen;
    end
  end

endmodule
