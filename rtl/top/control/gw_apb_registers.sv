// APB3 slave with the apb_clk copy of the configuration registers
// Reads of configuration registers are answered here. Writes, and reads of status and counters,
// are passed to the core_clk side by handshake, and pready follows its answer. A write updates
// the local copy only once the core has taken it. The block is reset by either reset, so every
// access is refused with pslverr while either side is in reset and the copy returns to its
// defaults with the core copy.
module gw_apb_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_up,

  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        request_valid,
  output logic [42:0] request_data,
  input  logic        request_ready,
  input  logic        response_valid,
  input  logic [31:0] response_data
);

  localparam logic [31:0] ID_VALUE = 32'h4757_5357;

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    REQUEST,
    WAIT
  } state_t;

  state_t      state_q;
  logic [11:2] address_q;
  logic        write_q;
  logic [31:0] wdata_q;

  // configuration copy
  logic [2:0]             upstream_q;
  logic [15:0]            irq_enable_q;
  logic [31:20]           base_low_q [8];
  logic [31:0]            base_high_q [8];
  logic [31:20]           limit_low_q [8];
  logic [31:0]            limit_high_q [8];
  logic [15:0]            bus_range_q [8];
  logic [19:0]            alloc_q [8][3];

  // address decode
  logic       global_space;
  logic       port_space;
  logic [5:0] global_index;
  logic [2:0] port_index;
  logic [3:0] port_register;
  logic       core_read;
  logic       core_write;

  // The byte address bits [1:0] are ignored.
  logic unused_byte_address;

  assign unused_byte_address = ^paddr[1:0];

  assign global_space = address_q[11:8] == 4'd0;
  assign port_space = address_q[11:10] == 2'd0 && (address_q[9] ^ address_q[8]);
  assign global_index = address_q[7:2];
  assign port_index = {address_q[9], address_q[7:6]};
  assign port_register = address_q[5:2];

  assign core_read = (global_space && (global_index == 6'd2 || global_index == 6'd3))
                  || (port_space && port_register >= 4'd8 && port_register <= 4'd10);
  assign core_write = (global_space && global_index >= 6'd1 && global_index <= 6'd4 && global_index != 6'd2)
                   || (port_space && port_register <= 4'd10);

  // local read data
  logic [31:0] local_rdata;
  logic [1:0]  alloc_class;

  assign alloc_class = 2'(port_register - 4'd5);

  always_comb begin
    local_rdata = '0;
    if (global_space) begin
      case (global_index)
        6'd0:    local_rdata = ID_VALUE;
        6'd1:    local_rdata = 32'(upstream_q);
        6'd4:    local_rdata = 32'(irq_enable_q);
        default: local_rdata = '0;
      endcase
    end else if (port_space) begin
      case (port_register)
        4'd0:           local_rdata = {base_low_q[port_index], 20'd0};
        4'd1:           local_rdata = base_high_q[port_index];
        4'd2:           local_rdata = {limit_low_q[port_index], 20'd0};
        4'd3:           local_rdata = limit_high_q[port_index];
        4'd4:           local_rdata = 32'(bus_range_q[port_index]);
        4'd5, 4'd6, 4'd7: local_rdata = 32'(alloc_q[port_index][alloc_class]);
        default:        local_rdata = '0;
      endcase
    end
  end

  // access sequence
  logic needs_core;
  logic respond;

  assign needs_core = write_q ? core_write : core_read;
  assign respond = (state_q == CHECK && !needs_core) || (state_q == WAIT && response_valid);
  assign request_valid = state_q == REQUEST;
  assign request_data = {write_q, address_q[11:2], wdata_q};

  // The reset value of pready and pslverr is 1, so an access during reset ends with an error.
  // Both outputs are also forced high from the moment the synchroniser asserts, because an
  // answer registered in the edge before the reset would otherwise complete without an error
  // at the next edge, when the block is already in reset.
  logic block_rst_n;
  logic pready_q;
  logic pslverr_q;

  assign block_rst_n = rst_n && core_up;
  assign pready = pready_q || !block_rst_n;
  assign pslverr = pslverr_q || !block_rst_n;

  always_ff @(posedge clk) begin
    if (!block_rst_n) begin
      state_q <= IDLE;
      address_q <= '0;
      write_q <= 1'b0;
      wdata_q <= '0;
      pready_q <= 1'b1;
      pslverr_q <= 1'b1;
      prdata <= '0;
    end else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (psel && !pready_q) begin
            address_q <= paddr[11:2];
            write_q <= pwrite;
            wdata_q <= pwdata;
            state_q <= CHECK;
          end
        end
        REQUEST: begin
          if (request_ready) begin
            state_q <= WAIT;
          end
        end
        default: begin
        end
      endcase

      if (respond) begin
        pready_q <= 1'b1;
        prdata <= write_q ? 32'd0 : needs_core ? response_data : local_rdata;
        state_q <= IDLE;
      end else if (state_q == CHECK) begin
        state_q <= REQUEST;
      end
    end
  end

  // copy update once the core has the write
  logic write_done;

  assign write_done = state_q == WAIT && response_valid && write_q;

  always_ff @(posedge clk) begin
    if (!block_rst_n) begin
      upstream_q <= '0;
      irq_enable_q <= '0;
      for (int p = 0; p < 8; p++) begin
        base_low_q[p] <= '1;
        base_high_q[p] <= '1;
        limit_low_q[p] <= '0;
        limit_high_q[p] <= '0;
        bus_range_q[p] <= 16'h00FF;
        alloc_q[p][0] <= 20'h1_0018;
        alloc_q[p][1] <= 20'h0_0808;
        alloc_q[p][2] <= 20'h0_4008;
      end
    end else if (write_done) begin
      if (global_space && global_index == 6'd1) begin
        upstream_q <= wdata_q[2:0];
      end
      if (global_space && global_index == 6'd4) begin
        irq_enable_q <= wdata_q[15:0];
      end
      if (port_space) begin
        case (port_register)
          4'd0:             base_low_q[port_index] <= wdata_q[31:20];
          4'd1:             base_high_q[port_index] <= wdata_q;
          4'd2:             limit_low_q[port_index] <= wdata_q[31:20];
          4'd3:             limit_high_q[port_index] <= wdata_q;
          4'd4:             bus_range_q[port_index] <= wdata_q[15:0];
          4'd5, 4'd6, 4'd7: alloc_q[port_index][alloc_class] <= wdata_q[19:0];
          default: begin
          end
        endcase
      end
    end
  end

endmodule
