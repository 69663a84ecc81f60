// Receive credit limits of one ingress port
// For each class we count the credits of TLPs committed and not yet gone (in use) and the
// credits outstanding, which adds what the partner may still send. At link up the limit is
// the allocation minus what is in use. After that the limit is raised whenever the outstanding
// count is below the allocation, by TLPs leaving or by a raised allocation, while a TLP that
// leaves when the count is above it is absorbed, so a lowered allocation takes effect as TLPs
// leave.
module gw_receive_credits (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_up,
  input  logic [2:0][7:0]  alloc_hdr,
  input  logic [2:0][11:0] alloc_data,

  input  logic [2:0]       splice_valid,
  input  logic [2:0][4:0]  splice_count,
  input  logic [2:0][12:0] splice_credits,
  input  logic             drop_valid,
  input  logic [1:0]       drop_class,
  input  logic [8:0]       drop_credits,
  input  logic             depart_valid,
  input  logic [1:0]       depart_class,
  input  logic [8:0]       depart_credits,

  output logic [23:0]      hdr_limit,
  output logic [35:0]      data_limit,
  output logic             limits_valid
);

  logic start;

  assign start = link_up && splice_valid == '0 && !depart_valid && !drop_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limits_valid <= 1'b0;
    end else if (!link_up) begin
      limits_valid <= 1'b0;
    end else if (start) begin
      limits_valid <= 1'b1;
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_class
    logic        splice_here;
    logic        drop_here;
    logic        depart_here;
    logic [10:0] in_use_hdr_q;
    logic [12:0] in_use_data_q;
    logic [10:0] outstanding_hdr_q;
    logic [12:0] outstanding_data_q;
    logic [10:0] in_use_hdr_next;
    logic [12:0] in_use_data_next;
    logic [1:0]  returned_hdr;
    logic [9:0]  returned_data;
    logic [10:0] spliced_hdr;
    logic [12:0] spliced_data;
    logic [10:0] departed_hdr;
    logic [12:0] departed_data;
    logic [10:0] alloc_hdr_wide;
    logic [12:0] alloc_data_wide;
    logic [11:0] spare_hdr;
    logic [13:0] spare_data;
    logic        hdr_over;
    logic        data_over;
    logic [7:0]  hdr_refill;
    logic [11:0] data_refill;
    logic [7:0]  hdr_limit_q;
    logic [11:0] data_limit_q;

    assign splice_here = splice_valid[c];
    assign drop_here = drop_valid && drop_class == 2'(c);
    assign depart_here = depart_valid && depart_class == 2'(c);
    assign spliced_hdr = splice_here ? 11'(splice_count[c]) : 11'd0;
    assign spliced_data = splice_here ? splice_credits[c] : 13'd0;
    assign departed_hdr = 11'(depart_here);
    assign departed_data = depart_here ? 13'(depart_credits) : 13'd0;
    assign alloc_hdr_wide = 11'(alloc_hdr[c]);
    assign alloc_data_wide = 13'(alloc_data[c]);
    assign hdr_limit[8*c +: 8] = hdr_limit_q;
    assign data_limit[12*c +: 12] = data_limit_q;

    assign in_use_hdr_next = in_use_hdr_q + spliced_hdr - departed_hdr;
    assign in_use_data_next = in_use_data_q + spliced_data - departed_data;
    assign returned_hdr = 2'(drop_here) + 2'(depart_here);
    assign returned_data = (drop_here ? 10'(drop_credits) : 10'd0) + (depart_here ? 10'(depart_credits) : 10'd0);

    // Returns are applied in the cycle they arrive, since they come from the registers of the
    // return arbiter. Within the allocation the limit takes the return together with any room
    // left under the allocation, in one multi-operand sum. Above it the return only lowers the
    // outstanding count, and the room it leaves under the allocation is given out in the next
    // cycle.

    assign spare_hdr = {1'b0, alloc_hdr_wide} - {1'b0, outstanding_hdr_q};
    assign spare_data = {1'b0, alloc_data_wide} - {1'b0, outstanding_data_q};
    assign hdr_over = spare_hdr[11:8] != 4'd0;
    assign data_over = spare_data[13:12] != 2'd0;
    assign hdr_refill = hdr_limit_q + 8'(drop_here) + 8'(depart_here) + 8'(alloc_hdr_wide) - 8'(outstanding_hdr_q);
    assign data_refill = data_limit_q + (drop_here ? 12'(drop_credits) : 12'd0) + (depart_here ? 12'(depart_credits) : 12'd0)
                       + 12'(alloc_data_wide) - 12'(outstanding_data_q);

    // While the link is down the outstanding count follows the credits in use. The limit
    // starts in the first cycle of link up without a splice, drop or departure of this port,
    // so the in-use count it starts from is exact. Returns still in the register then belong
    // to TLPs already taken off that count, or to drops of the old link, and are ignored.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_use_hdr_q <= '0;
        outstanding_hdr_q <= '0;
        hdr_limit_q <= '0;
      end else begin
        in_use_hdr_q <= in_use_hdr_next;
        if (!link_up || (!limits_valid && !start)) begin
          outstanding_hdr_q <= in_use_hdr_next;
        end else if (!limits_valid) begin
          if (!hdr_over) begin
            hdr_limit_q <= spare_hdr[7:0];
            outstanding_hdr_q <= alloc_hdr_wide;
          end else begin
            hdr_limit_q <= '0;
          end
        end else if (!hdr_over) begin
          hdr_limit_q <= hdr_refill;
          outstanding_hdr_q <= alloc_hdr_wide;
        end else begin
          outstanding_hdr_q <= outstanding_hdr_q - 11'(returned_hdr);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_use_data_q <= '0;
        outstanding_data_q <= '0;
        data_limit_q <= '0;
      end else begin
        in_use_data_q <= in_use_data_next;
        if (!link_up || (!limits_valid && !start)) begin
          outstanding_data_q <= in_use_data_next;
        end else if (!limits_valid) begin
          if (!data_over) begin
            data_limit_q <= spare_data[11:0];
            outstanding_data_q <= alloc_data_wide;
          end else begin
            data_limit_q <= '0;
          end
        end else if (!data_over) begin
          data_limit_q <= data_refill;
          outstanding_data_q <= alloc_data_wide;
        end else begin
          outstanding_data_q <= outstanding_data_q - 13'(returned_data);
        end
      end
    end
  end

endmodule
