// 32-bit event counter with clear
// The upper half counts on a registered flag that says the lower half is all ones, so no
// carry runs through all 32 bits in one cycle and the value is exact in every cycle.
module gw_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        event_valid,
  output logic [31:0] count
);

  logic [15:0] low_q;
  logic [15:0] high_q;
  logic        low_full_q;
  logic [15:0] low_next;

  assign low_next = (clear ? 16'd0 : low_q) + 16'(event_valid);
  assign count = {high_q, low_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_q <= '0;
      high_q <= '0;
      low_full_q <= 1'b0;
    end else begin
      low_q <= low_next;
      low_full_q <= low_next == 16'hFFFF;
      if (clear) begin
        high_q <= '0;
      end else if (event_valid && low_full_q) begin
        high_q <= high_q + 16'd1;
      end
    end
  end

endmodule
