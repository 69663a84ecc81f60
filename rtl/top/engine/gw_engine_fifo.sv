// Small synchronous FIFO with an occupancy count
module gw_engine_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter bit HEAD_REGISTER = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       checks_enable,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic [WIDTH-1:0]           second,
  output logic [WIDTH-1:0]           third,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int INDEX_BITS = $clog2(DEPTH) > 0 ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [INDEX_BITS-1:0] LAST = INDEX_BITS'(DEPTH - 1);

  logic [WIDTH-1:0]      entry_q [DEPTH];
  logic [INDEX_BITS-1:0] write_index_q;
  logic [INDEX_BITS-1:0] read_index_q;
  logic [COUNT_BITS-1:0] count_q;
  logic                  do_push;
  logic                  do_pop;

  assign do_pop = pop && count_q != '0;
  assign do_push = push && (count_q != COUNT_BITS'(DEPTH) || do_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_index_q <= '0;
      count_q <= '0;
    end else begin
      if (do_push) begin
        write_index_q <= write_index_q == LAST ? '0 : write_index_q + 1'b1;
      end
      if (do_pop) begin
        read_index_q <= read_index_q == LAST ? '0 : read_index_q + 1'b1;
      end
      count_q <= count_q + COUNT_BITS'(do_push) - COUNT_BITS'(do_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (do_push) begin
      entry_q[write_index_q] <= push_data;
    end
  end

  // A registered head keeps the entry select off the paths that start at the head.
  if (HEAD_REGISTER) begin : g_head_register
    logic [WIDTH-1:0] head_q;

    always_ff @(posedge clk) begin
      if (do_pop) begin
        head_q <= (count_q >= COUNT_BITS'(2)) ? entry_q[read_index_q == LAST ? '0 : read_index_q + 1'b1] : push_data;
      end else if (count_q == '0) begin
        head_q <= push_data;
      end
    end

    assign head = head_q;
  end else begin : g_head_select
    assign head = entry_q[read_index_q];
  end
  assign second = entry_q[read_index_q == LAST ? '0 : read_index_q + 1'b1];
  assign third = entry_q[INDEX_BITS'((32'(read_index_q) + 2) % DEPTH)];
  assign count = count_q;

  // a push into a full FIFO is lost
  always_ff @(posedge clk) begin
    if (rst_n && checks_enable) begin
      assert (!(push && !do_push));
    end
  end

endmodule
