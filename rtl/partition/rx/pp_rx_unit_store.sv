// Unit store in front of the ingress crossing FIFO: up to three entries written a cycle, one read.
// Entries are spread over three banks by address modulo 3, so the entries written in one cycle
// always fall in different banks and each entry has a single write source. A verdict placeholder
// (a verdict entry with bit 0 set) is replaced by the held late verdict word as it leaves, and
// the head waits while that word is not there yet. The FIFO is written from an output register.
module pp_rx_unit_store
  import pp_rx_pkg::*;
#(
  parameter int DEPTH = 24
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write_a,
  input  logic [ENTRY_BITS-1:0] entry_a,
  input  logic         write_b,
  input  logic [ENTRY_BITS-1:0] entry_b,
  input  logic         write_c,
  input  logic [ENTRY_BITS-1:0] entry_c,

  input  logic         late_valid,
  input  logic [VERDICT_BITS-1:0] late_word,
  output logic         late_taken,

  output logic         free_any,
  output logic [3:0]   room,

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

  // write
  logic [1:0] rank_b;
  logic [1:0] rank_c;
  logic [1:0] written;
  logic [2:0] bank_sum;

  assign rank_b = 2'(write_a);
  assign rank_c = 2'(write_a) + 2'(write_b);
  assign written = rank_c + 2'(write_c);
  assign bank_sum = 3'(write_bank_q) + 3'(written);

  for (genvar b = 0; b < 3; b++) begin : g_bank
    logic [1:0] rank;
    logic take_a;
    logic take_b;
    logic take_c;
    logic [ENTRY_BITS-1:0] data;
    logic [ROW_BITS-1:0] row;

    // rank of the write that lands in bank b
    assign rank = (b >= write_bank_q) ? 2'(b - write_bank_q) : 2'(b + 3 - write_bank_q);
    assign take_a = write_a && rank == 2'd0;
    assign take_b = write_b && rank == rank_b;
    assign take_c = write_c && rank == rank_c;
    assign data = ({ENTRY_BITS{take_a}} & entry_a)
                | ({ENTRY_BITS{take_b}} & entry_b)
                | ({ENTRY_BITS{take_c}} & entry_c);
    assign row = (b >= write_bank_q) ? write_row_q : next_row(write_row_q);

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
  logic load;
  logic placeholder_valid_q;
  logic [4:0] placeholder_ahead_q;
  logic placeholder_at_head_q;

  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head = head | ({ENTRY_BITS{read_select_q[e]}} & entries_q[e % 3][e / 3]);
    end
  end

  assign load = count_q != 5'd0 && (!out_valid_q || !fifo_full) && !(placeholder_at_head_q && !late_valid);
  assign late_taken = load && placeholder_at_head_q;

  // At most one placeholder is in the store. We count the entries ahead of it rather than
  // decode the head, so that the read does not wait on the wide head multiplexer.
  logic placeholder_write;
  logic placeholder_valid_next;
  logic [4:0] placeholder_ahead_next;

  assign placeholder_write = write_c && entry_c[ENTRY_BITS-1] && entry_c[0];

  always_comb begin
    placeholder_valid_next = placeholder_valid_q && !late_taken;
    placeholder_ahead_next = placeholder_ahead_q - 5'(load && !placeholder_at_head_q);
    if (placeholder_write) begin
      placeholder_valid_next = 1'b1;
      placeholder_ahead_next = count_q + 5'(rank_c) - 5'(load);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      placeholder_valid_q <= 1'b0;
      placeholder_ahead_q <= 5'd0;
      placeholder_at_head_q <= 1'b0;
    end else begin
      placeholder_valid_q <= placeholder_valid_next;
      placeholder_ahead_q <= placeholder_ahead_next;
      placeholder_at_head_q <= placeholder_valid_next && placeholder_ahead_next == 5'd0;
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
      count_q <= 5'd0;
    end else begin
      if (bank_sum >= 3'd3) begin
        write_bank_q <= 2'(bank_sum - 3'd3);
        write_row_q <= next_row(write_row_q);
      end else begin
        write_bank_q <= 2'(bank_sum);
      end
      if (load) begin
        read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
      end
      count_q <= count_next;
    end
  end

  assign count_next = count_q + 5'(written) - 5'(load);

  // Room flags for the next cycle: room[n] means that n more entries still leave three free,
  // which the unit writers keep for verdicts. They assume the largest write of this cycle
  // (three entries) and no read, so that they come straight from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 4'b1111;
    end else begin
      for (int n = 0; n < 4; n++) begin
        room[n] <= count_q + 5'd3 <= 5'(DEPTH - 3 - n);
      end
    end
  end

  assign free_any = count_q != 5'(DEPTH);

endmodule
