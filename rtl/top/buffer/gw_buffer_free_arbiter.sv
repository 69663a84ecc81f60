// Free requests into the four pools. Each requester has a holding register and a spare behind
// it. Every cycle each pool takes one held free from the read engines (requesters 0 to 7) and one
// from the ingress engines (8 to 15), round robin in each half, and the chosen rows reach the pool
// one cycle later. A requester is ready while its spare is empty, so free_ready comes straight
// from a flop and still takes a free in every cycle that the held one leaves.
module gw_buffer_free_arbiter (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 checks_enable,

  input  logic [15:0]          free_valid,
  input  logic [15:0][9:0]     free_cell,
  output logic [15:0]          free_ready,

  output logic [3:0][1:0]      apply_valid,
  output logic [3:0][1:0][7:0] apply_row
);

  logic [15:0]           held;
  logic [15:0][9:0]      held_cell;
  logic [15:0]           spare;
  logic [15:0][9:0]      spare_cell;
  logic [15:0]           accept;
  logic [15:0][7:0]      held_row;
  logic [7:0][7:0]       pick;
  logic [15:0]           taken;

  function automatic logic [7:0] picked_row(input logic [7:0] pick_half, input logic [7:0][7:0] rows);
    picked_row = '0;
    for (int k = 0; k < 8; k++) begin
      picked_row = picked_row | ({8{pick_half[k]}} & rows[k]);
    end
  endfunction

  // per pool and half: requests, round robin, row to the pool
  for (genvar quad = 0; quad < 4; quad++) begin : g_quad
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic [7:0] claim;
      logic [7:0] mask;
      logic [7:0] next_mask;

      for (genvar k = 0; k < 8; k++) begin : g_claim
        assign claim[k] = held[8*half + k] & (held_cell[8*half + k][9:8] == 2'(quad));
      end

      gw_buffer_round_robin #(
        .WIDTH (8)
      ) u_round_robin (
        .request       (claim),
        .priority_mask (mask),
        .grant         (pick[2*quad + half]),
        .next_mask     (next_mask)
      );

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          apply_valid[quad][half] <= 1'b0;
          mask <= '1;
        end else begin
          apply_valid[quad][half] <= |claim;
          if (|claim) begin
            mask <= next_mask;
          end
        end
      end

      always_ff @(posedge clk) begin
        apply_row[quad][half] <= picked_row(pick[2*quad + half], held_row[8*half +: 8]);
      end
    end
  end

  // A taken free is replaced by the spare if there is one, else by a free arriving now. The
  // spare is only ever filled behind a held free.
  assign taken[7:0] = pick[0] | pick[2] | pick[4] | pick[6];
  assign taken[15:8] = pick[1] | pick[3] | pick[5] | pick[7];
  assign free_ready = ~spare;
  assign accept = free_valid & free_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      spare <= '0;
    end else begin
      held <= (held & ~taken) | spare | accept;
      spare <= held & ((~taken & (spare | accept)) | (taken & spare & accept));
    end
  end

  for (genvar s = 0; s < 16; s++) begin : g_hold
    assign held_row[s] = held_cell[s][7:0];

    always_ff @(posedge clk) begin
      if (!held[s] || taken[s]) begin
        held_cell[s] <= spare[s] ? spare_cell[s] : free_cell[s];
      end
      if (accept[s]) begin
        spare_cell[s] <= free_cell[s];
      end
    end
  end

  // the spare never stands alone
  always_ff @(posedge clk) begin
    if (rst_n && checks_enable) begin
      assert ((spare & ~held) == '0);
    end
  end

endmodule
