// Reset synchroniser: asynchronous assertion, release after two clocks
module gw_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  // These two are the only flops with an asynchronous clear in the design. They stay
  // out of the scan chains, and scan_mode holds the reset inactive while shifting.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign rst_n_out = scan_mode | stage2_q;

endmodule
