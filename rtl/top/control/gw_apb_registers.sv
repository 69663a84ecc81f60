// APB3 slave of the register block
// Writes, and reads of everything but ID, CONTROL and IRQ_ENABLE, are passed to the core_clk side
// by handshake, and pready follows its answer. The windows, bus ranges and allocations live only
// in the core. Each has a written flag here instead, set once the core has taken a write, and a
// register whose flag is clear reads its default, so after an APB reset software sees the
// defaults while the core keeps routing with its values. The block is reset by either reset, so
// every access is refused with pslverr while either side is in reset.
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

  // local registers and written flags
  logic [2:0]       upstream_q;
  logic [15:0]      irq_enable_q;
  // Flat, indexed by {port, register}: Icarus cannot take two variable indices into a packed
  // array, and the four-state check runs this module there.
  logic [63:0]      written_q;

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
                  || (port_space && port_register <= 4'd10);
  assign core_write = (global_space && global_index >= 6'd1 && global_index <= 6'd4 && global_index != 6'd2)
                   || (port_space && port_register <= 4'd10);

  // local read data, and the defaults of the registers that live in the core
  logic [31:0] local_rdata;
  logic [31:0] port_default;
  logic        port_written;

  always_comb begin
    local_rdata = '0;
    if (global_space) begin
      case (global_index)
        6'd0:    local_rdata = ID_VALUE;
        6'd1:    local_rdata = 32'(upstream_q);
        6'd4:    local_rdata = 32'(irq_enable_q);
        default: local_rdata = '0;
      endcase
    end
  end

  always_comb begin
    case (port_register)
      4'd0:    port_default = 32'hFFF0_0000;
      4'd1:    port_default = 32'hFFFF_FFFF;
      4'd4:    port_default = 32'h0000_00FF;
      4'd5:    port_default = 32'h0001_001C;
      4'd6:    port_default = 32'h0000_0808;
      4'd7:    port_default = 32'h0000_4008;
      default: port_default = '0;
    endcase
  end

  assign port_written = port_space && port_register <= 4'd7
                     && written_q[{port_index, port_register[2:0]}];

  // access sequence
  logic needs_core;
  logic respond;

  assign needs_core = write_q ? core_write : core_read;
  assign respond = (state_q == CHECK && !needs_core) || (state_q == WAIT && response_valid);
  assign request_valid = state_q == REQUEST;
  assign request_data = {write_q, address_q[11:2], wdata_q};

  // The synchronisers assert asynchronously, so one flop samples them, and both outputs and
  // every register here take that one value. An answer then changes only on clk edges and never
  // shows pready without pslverr when a reset lands near an edge.
  logic block_rst_n;
  logic in_reset_q;
  logic pready_q;

  assign block_rst_n = rst_n && core_up;

  always_ff @(posedge clk) begin
    in_reset_q <= !block_rst_n;
  end

  assign pready = pready_q || in_reset_q;
  assign pslverr = in_reset_q;

  always_ff @(posedge clk) begin
    if (in_reset_q) begin
      state_q <= IDLE;
      address_q <= '0;
      write_q <= 1'b0;
      wdata_q <= '0;
      pready_q <= 1'b0;
      prdata <= '0;
    end else begin
      pready_q <= 1'b0;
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
        if (write_q) begin
          prdata <= '0;
        end else if (port_space && port_register <= 4'd7 && !port_written) begin
          prdata <= port_default;
        end else begin
          prdata <= needs_core ? response_data : local_rdata;
        end
        state_q <= IDLE;
      end else if (state_q == CHECK) begin
        state_q <= REQUEST;
      end
    end
  end

  // local registers and flags, once the core has the write
  logic write_done;

  assign write_done = state_q == WAIT && response_valid && write_q;

  always_ff @(posedge clk) begin
    if (in_reset_q) begin
      upstream_q <= '0;
      irq_enable_q <= '0;
      written_q <= '0;
    end else if (write_done) begin
      if (global_space && global_index == 6'd1) begin
        upstream_q <= wdata_q[2:0];
      end
      if (global_space && global_index == 6'd4) begin
        irq_enable_q <= wdata_q[15:0];
      end
      if (port_space && port_register <= 4'd7) begin
        written_q[{port_index, port_register[2:0]}] <= 1'b1;
      end
    end
  end

endmodule
