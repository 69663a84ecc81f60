// Asynchronous FIFO with Gray-coded pointers. The depth need not be a power of two: the
// pointers count modulo 2*DEPTH and use the middle of a reflected Gray code, which stays
// single-step across the wrap.
module gw_async_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 8
) (
  input  logic             wclk,
  input  logic             wrst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] wdata,
  output logic             full,

  input  logic             rclk,
  input  logic             rrst_n,
  input  logic             pop,
  output logic [WIDTH-1:0] rdata,
  output logic             empty,
  output logic [$clog2(2*DEPTH)-1:0] level
);

  localparam int PTR_BITS = $clog2(2 * DEPTH);
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam logic [PTR_BITS-1:0] OFFSET = PTR_BITS'(((1 << PTR_BITS) - 2 * DEPTH) / 2);
  localparam logic [PTR_BITS-1:0] LAST = PTR_BITS'(2 * DEPTH - 1);
  localparam logic [PTR_BITS-1:0] DEPTH_COUNT = PTR_BITS'(DEPTH);

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] count);
    logic [PTR_BITS-1:0] shifted;
    shifted = count + OFFSET;
    return shifted ^ (shifted >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] binary;
    binary[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int bit_index = PTR_BITS - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary - OFFSET;
  endfunction

  function automatic logic [PTR_BITS-1:0] next_count(input logic [PTR_BITS-1:0] count);
    return (count == LAST) ? '0 : count + 1'b1;
  endfunction

  function automatic logic [PTR_BITS-1:0] distance(input logic [PTR_BITS-1:0] ahead,
                                                   input logic [PTR_BITS-1:0] behind);
    return (ahead >= behind) ? ahead - behind : ahead + PTR_BITS'(2 * DEPTH) - behind;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  // write side
  logic [PTR_BITS-1:0] write_count;
  logic [PTR_BITS-1:0] write_gray;
  logic [PTR_BITS-1:0] read_gray_synced;
  logic [PTR_BITS-1:0] read_count_seen;
  logic [INDEX_BITS-1:0] write_index;

  assign read_count_seen = from_gray(read_gray_synced);
  assign full = distance(write_count, read_count_seen) == DEPTH_COUNT;
  assign write_index = (write_count >= DEPTH_COUNT) ? INDEX_BITS'(write_count - DEPTH_COUNT)
                                                    : INDEX_BITS'(write_count);

  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      write_count <= '0;
      write_gray <= to_gray('0);
    end else if (push && !full) begin
      write_count <= next_count(write_count);
      write_gray <= to_gray(next_count(write_count));
    end
  end

  always_ff @(posedge wclk) begin
    if (push && !full) begin
      storage[write_index] <= wdata;
    end
  end

  // read side
  logic [PTR_BITS-1:0] read_count;
  logic [PTR_BITS-1:0] read_gray;
  logic [PTR_BITS-1:0] write_gray_synced;
  logic [PTR_BITS-1:0] write_count_seen;
  logic [INDEX_BITS-1:0] read_index;

  assign write_count_seen = from_gray(write_gray_synced);
  assign empty = write_count_seen == read_count;
  assign level = distance(write_count_seen, read_count);
  assign read_index = (read_count >= DEPTH_COUNT) ? INDEX_BITS'(read_count - DEPTH_COUNT)
                                                  : INDEX_BITS'(read_count);
  assign rdata = storage[read_index];

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      read_count <= '0;
      read_gray <= to_gray('0);
    end else if (pop && !empty) begin
      read_count <= next_count(read_count);
      read_gray <= to_gray(next_count(read_count));
    end
  end

  // pointer crossings
  gw_sync #(.WIDTH(PTR_BITS)) u_write_pointer_sync (
    .clk (rclk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  gw_sync #(.WIDTH(PTR_BITS)) u_read_pointer_sync (
    .clk (wclk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

endmodule
