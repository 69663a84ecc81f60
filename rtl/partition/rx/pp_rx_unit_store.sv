// Unit store in front of the ingress crossing FIFO: up to three entries written a cycle, one read.
// Entries are spread over three banks by address modulo 3, so the entries written in one cycle
// always fall in different banks and each entry has a single write source. A verdict placeholder
// (a verdict entry with bit 0 set) is replaced by the held late verdict word as it leaves, and
// the head waits while that word is not there yet. The FIFO is written from an output register.
// The position of each flit's first unit is kept, and a flit that turns out bad is cut back to
// it, so that its units still waiting here take no room from the flits behind it.
module pp_rx_unit_store
  import pp_rx_pkg::*;
#(
  parameter int DEPTH = 30
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write_a,
  input  logic [ENTRY_BITS-1:0] entry_a,
  input  logic         write_b,
  input  logic [ENTRY_BITS-1:0] entry_b,
  input  logic         write_c,
  input  logic [ENTRY_BITS-1:0] entry_c,
  input  logic         discard,

  input  logic         late_valid,
  input  logic [VERDICT_BITS-1:0] late_word,
  output logic         late_taken,

  output logic         free_any,
  output logic [3:0]   room,
  output logic [4:0]   level,

  output logic         fifo_push,
  output logic [ENTRY_BITS-1:0] fifo_wdata,
  input  logic         fifo_full
);

  localparam int ROWS = DEPTH / 3;
  localparam int ROW_BITS = $clog2(ROWS);

  logic [ENTRY_BITS-1:0] entries_q [3][ROWS];
  logic [1:0] write_bank_q;
  logic [ROW_BITS-1:0] write_row_q;
  logic [DEPTH-1:0] read_select_q;
  logic [4:0] count_q;
  logic [4:0] count_next;

  function automatic logic [ROW_BITS-1:0] next_row(input logic [ROW_BITS-1:0] row);
    return (row == ROW_BITS'(ROWS - 1)) ? '0 : row + 1'b1;
  endfunction

  // Cut point: the first unit of the newest flit and the number of entries ahead of it. It
  // lapses when a verdict or placeholder is written after it, since the flit is then judged.
  // A cut drops the flit's entries not yet read, and the verdict that comes with it lands in
  // their place. Once the head has reached the point, the head entry itself is kept, so that
  // the cut does not depend on this cycle's read.
  logic                point_valid_q;
  logic [1:0]          point_bank_q;
  logic [ROW_BITS-1:0] point_row_q;
  logic [4:0]          point_ahead_q;
  logic [1:0]          head_bank_q;
  logic [ROW_BITS-1:0] head_row_q;
  logic                cut_at_point;
  logic                cut_after_head;
  logic                load;
  logic [1:0]          base_bank;
  logic [ROW_BITS-1:0] base_row;
  logic [4:0]          base_count;

  assign cut_at_point = discard && point_valid_q && point_ahead_q != 5'd0;
  assign cut_after_head = discard && point_valid_q && point_ahead_q == 5'd0 && count_q != 5'd0;

  always_comb begin
    base_bank = write_bank_q;
    base_row = write_row_q;
    base_count = count_q - 5'(load);
    if (cut_at_point) begin
      base_bank = point_bank_q;
      base_row = point_row_q;
      base_count = point_ahead_q - 5'(load);
    end else if (cut_after_head) begin
      base_bank = (head_bank_q == 2'd2) ? 2'd0 : head_bank_q + 2'd1;
      base_row = (head_bank_q == 2'd2) ? next_row(head_row_q) : head_row_q;
      base_count = 5'd1 - 5'(load);
    end
  end

  // write
  logic [1:0] rank_b;
  logic [1:0] rank_c;
  logic [1:0] written;
  logic [2:0] bank_sum;

  assign rank_b = 2'(write_a);
  assign rank_c = 2'(write_a) + 2'(write_b);
  assign written = rank_c + 2'(write_c);
  assign bank_sum = 3'(base_bank) + 3'(written);

  for (genvar b = 0; b < 3; b++) begin : g_bank
    logic [1:0] rank;
    logic take_a;
    logic take_b;
    logic take_c;
    logic [ENTRY_BITS-1:0] data;
    logic [ROW_BITS-1:0] row;

    // rank of the write that lands in bank b
    assign rank = (b >= base_bank) ? 2'(b - base_bank) : 2'(b + 3 - base_bank);
    assign take_a = write_a && rank == 2'd0;
    assign take_b = write_b && rank == rank_b;
    assign take_c = write_c && rank == rank_c;
    assign data = ({ENTRY_BITS{take_a}} & entry_a)
                | ({ENTRY_BITS{take_b}} & entry_b)
                | ({ENTRY_BITS{take_c}} & entry_c);
    assign row = (b >= base_bank) ? base_row : next_row(base_row);

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      always_ff @(posedge clk) begin
        if ((take_a || take_b || take_c) && row == ROW_BITS'(r)) begin
          entries_q[b][r] <= data;
        end
      end
    end
  end

  // read, with a one-hot select over entry 3*row + bank
  logic [ENTRY_BITS-1:0] head;
  logic out_valid_q;
  logic [1:0] placeholder_valid_q;
  logic [4:0] placeholder_ahead_q [2];
  logic placeholder_at_head_q;

  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head = head | ({ENTRY_BITS{read_select_q[e]}} & entries_q[e % 3][e / 3]);
    end
  end

  assign load = count_q != 5'd0 && (!out_valid_q || !fifo_full) && !(placeholder_at_head_q && !late_valid);
  assign late_taken = load && placeholder_at_head_q;

  // At most two placeholders are in the store, the older one in place 0. We count the entries
  // ahead of each rather than decode the head, so that the read does not wait on the wide head
  // multiplexer.
  logic placeholder_write;
  logic [1:0] placeholder_valid_next;
  logic [4:0] placeholder_ahead_next [2];

  assign placeholder_write = write_c && entry_c[ENTRY_BITS-1] && entry_c[0];

  always_comb begin
    placeholder_valid_next = placeholder_valid_q;
    placeholder_ahead_next[0] = placeholder_ahead_q[0] - 5'(load && !placeholder_at_head_q);
    placeholder_ahead_next[1] = placeholder_ahead_q[1] - 5'(load);
    if (late_taken) begin
      placeholder_valid_next = {1'b0, placeholder_valid_q[1]};
      placeholder_ahead_next[0] = placeholder_ahead_next[1];
    end
    if (placeholder_write) begin
      if (placeholder_valid_next[0]) begin
        placeholder_valid_next[1] = 1'b1;
        placeholder_ahead_next[1] = base_count + 5'(rank_c);
      end else begin
        placeholder_valid_next[0] = 1'b1;
        placeholder_ahead_next[0] = base_count + 5'(rank_c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      placeholder_valid_q <= 2'b00;
      placeholder_ahead_q[0] <= 5'd0;
      placeholder_ahead_q[1] <= 5'd0;
      placeholder_at_head_q <= 1'b0;
    end else begin
      placeholder_valid_q <= placeholder_valid_next;
      placeholder_ahead_q[0] <= placeholder_ahead_next[0];
      placeholder_ahead_q[1] <= placeholder_ahead_next[1];
      placeholder_at_head_q <= placeholder_valid_next[0] && placeholder_ahead_next[0] == 5'd0;
    end
  end

  // output register; the FIFO takes it in the first cycle that it is not full
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (load) begin
      out_valid_q <= 1'b1;
    end else if (!fifo_full) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      fifo_wdata <= placeholder_at_head_q ? {1'b1, 22'h0, late_word, 12'h000} : head;
    end
  end

  assign fifo_push = out_valid_q && !fifo_full;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank_q <= 2'd0;
      write_row_q <= '0;
      read_select_q <= DEPTH'(1);
      head_bank_q <= 2'd0;
      head_row_q <= '0;
      count_q <= 5'd0;
    end else begin
      if (bank_sum >= 3'd3) begin
        write_bank_q <= 2'(bank_sum - 3'd3);
        write_row_q <= next_row(base_row);
      end else begin
        write_bank_q <= 2'(bank_sum);
        write_row_q <= base_row;
      end
      if (load) begin
        read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
        head_bank_q <= (head_bank_q == 2'd2) ? 2'd0 : head_bank_q + 2'd1;
        head_row_q <= (head_bank_q == 2'd2) ? next_row(head_row_q) : head_row_q;
      end
      count_q <= count_next;
    end
  end

  assign count_next = base_count + 5'(written);

  // cut point
  logic first_write;
  logic judged_write;

  assign first_write = write_a && !entry_a[ENTRY_BITS-1] && entry_a[2] && !entry_a[0];
  assign judged_write = write_c && entry_c[ENTRY_BITS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_valid_q <= 1'b0;
      point_ahead_q <= 5'd0;
    end else if (first_write) begin
      point_valid_q <= 1'b1;
      point_bank_q <= base_bank;
      point_row_q <= base_row;
      point_ahead_q <= base_count;
    end else if (discard || judged_write) begin
      point_valid_q <= 1'b0;
    end else if (load && point_ahead_q != 5'd0) begin
      point_ahead_q <= point_ahead_q - 5'd1;
    end
  end

  // Room flags for the next cycle: room[n] means that n more entries still leave three free,
  // which the unit writers keep for verdicts. They assume the largest write of this cycle
  // (three entries) and no read, so that they come straight from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 4'b1111;
    end else begin
      for (int n = 0; n < 4; n++) begin
        room[n] <= 6'(count_q) + 6'd3 <= 6'(DEPTH - 3 - n);
      end
    end
  end

  assign free_any = count_q != 5'(DEPTH);
  assign level = count_q;

endmodule
