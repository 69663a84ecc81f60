// Request/acknowledge crossing for a bundle of bits. The source holds the bundle in its
// own register from the request until the acknowledge returns, so the destination copies
// stable bits. Tie src_valid high to keep a level bundle refreshed.
module gw_bundle_sync #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  // source side
  logic             request_toggle;
  logic             acknowledge_synced;
  logic [WIDTH-1:0] held_data;

  assign src_ready = request_toggle == acknowledge_synced;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request_toggle <= 1'b0;
      held_data <= '0;
    end else if (src_ready && src_valid) begin
      request_toggle <= ~request_toggle;
      held_data <= src_data;
    end
  end

  // destination side
  logic request_synced;
  logic acknowledge_toggle;

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      acknowledge_toggle <= 1'b0;
      dst_valid <= 1'b0;
      dst_data <= '0;
    end else begin
      dst_valid <= request_synced != acknowledge_toggle;
      if (request_synced != acknowledge_toggle) begin
        acknowledge_toggle <= request_synced;
        dst_data <= held_data;
      end
    end
  end

  gw_sync #(.WIDTH(1)) u_request_sync (
    .clk (dst_clk),
    .d   (request_toggle),
    .q   (request_synced)
  );

  gw_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk (src_clk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_synced)
  );

endmodule
