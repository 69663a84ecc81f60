// Round-robin pick of one requester
module gw_buffer_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] priority_mask,
  output logic [WIDTH-1:0] grant,
  output logic [WIDTH-1:0] next_mask
);

  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] plain_first;

  assign masked = request & priority_mask;

  // lowest requester at or above the pointer, else lowest overall
  always_comb begin
    for (int k = 0; k < WIDTH; k++) begin
      masked_first[k] = masked[k] & ~|(masked & WIDTH'((1 << k) - 1));
      plain_first[k] = request[k] & ~|(request & WIDTH'((1 << k) - 1));
    end
  end

  assign grant = (|masked) ? masked_first : plain_first;

  // requesters above the winner go first next time
  assign next_mask = ~((grant << 1) - WIDTH'(1));

endmodule
