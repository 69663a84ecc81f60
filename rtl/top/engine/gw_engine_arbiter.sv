// Round-robin arbiter: one-hot grant, priority moves past the winner when it is taken
module gw_engine_arbiter #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         take,
  output logic [N-1:0] grant
);

  logic [N-1:0] mask_q;
  logic [N-1:0] masked;
  logic [N-1:0] masked_grant;
  logic [N-1:0] plain_grant;

  assign masked = request & mask_q;
  assign masked_grant = masked & ~(masked - 1'b1);
  assign plain_grant = request & ~(request - 1'b1);
  assign grant = masked != '0 ? masked_grant : plain_grant;

  // mask keeps the requesters above the last winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_q <= '1;
    end else if (take && grant != '0) begin
      mask_q <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
