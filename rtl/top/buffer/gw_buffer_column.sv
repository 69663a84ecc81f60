// Input and output registers of one buffer SRAM. Nothing sits between these flops and the
// macro pins, because the clock tree schedules the SRAM clock about 60 ps early.
module gw_buffer_column (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         next_ce,
  input  logic         next_we,
  input  logic [7:0]   next_addr,
  input  logic [127:0] next_wdata,
  input  logic         next_read,
  input  logic [2:0]   next_read_port,

  output logic         sram_ce,
  output logic         sram_we,
  output logic [7:0]   sram_addr,
  output logic [127:0] sram_wdata,
  input  logic [127:0] sram_rdata,

  output logic [127:0] read_data,
  output logic         read_tag_valid,
  output logic [2:0]   read_tag_port
);

  logic       access_read;
  logic [2:0] access_port;
  logic       data_read;
  logic [2:0] data_port;

  // SRAM input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= next_ce;
      sram_we <= next_we;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr <= next_addr;
    sram_wdata <= next_wdata;
  end

  // SRAM output register
  always_ff @(posedge clk) begin
    read_data <= sram_rdata;
  end

  // which read port owns the word in read_data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_read <= 1'b0;
      data_read <= 1'b0;
      read_tag_valid <= 1'b0;
    end else begin
      access_read <= next_read;
      data_read <= access_read;
      read_tag_valid <= data_read;
    end
  end

  always_ff @(posedge clk) begin
    access_port <= next_read_port;
    data_port <= access_port;
    read_tag_port <= data_port;
  end

endmodule
