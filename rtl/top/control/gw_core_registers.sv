// Configuration registers, status counters and interrupt of the core
// Each access that arrives from the APB side by handshake is applied here and answered with
// its read data. The windows, bus ranges and allocations are held only here. They keep their
// values through an APB reset and take their defaults only from the core reset.
module gw_core_registers (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [7:0]            window_rst_n,
  input  logic [7:0]            alloc_rst_n,
  input  logic [7:0]            counter_rst_n,
  input  logic                  handshake_rst_n,

  input  logic                  request_valid,
  input  logic [42:0]           request_data,
  output logic                  response_valid,
  output logic [31:0]           response_data,
  input  logic                  response_ready,

  input  logic [7:0]            link_up,
  input  logic [7:0]            drop_valid,
  input  logic [7:0]            drop_event,
  input  logic [7:0]            ur_event,
  input  logic [7:0]            bad_event,

  output logic [2:0]            upstream,
  output logic [7:0][63:20]     mem_base,
  output logic [7:0][63:20]     mem_limit,
  output logic [7:0][7:0]       bus_secondary,
  output logic [7:0][7:0]       bus_subordinate,
  output logic [7:0][2:0][7:0]  alloc_hdr,
  output logic [7:0][2:0][11:0] alloc_data,
  output logic                  irq
);

  // request fields and decode
  logic        write;
  logic [11:2] address;
  logic [31:0] wdata;
  logic        global_space;
  logic        port_space;
  logic [5:0]  global_index;
  logic [2:0]  port_index;
  logic [3:0]  port_register;

  assign write = request_data[42];
  assign address = request_data[41:32];
  assign wdata = request_data[31:0];
  assign global_space = address[11:8] == 4'd0;
  assign port_space = address[11:10] == 2'd0 && (address[9] ^ address[8]);
  assign global_index = address[7:2];
  assign port_index = {address[9], address[7:6]};
  assign port_register = address[5:2];

  // The decoded request is registered first, so each write strobe drives only its own
  // register's bits. The answer follows a cycle later.
  logic        staged_q;
  logic [31:0] staged_wdata_q;
  logic        control_write_q;
  logic        irq_status_write_q;
  logic        irq_enable_write_q;
  logic        read_link_q;
  logic        read_irq_q;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      staged_q <= 1'b0;
      control_write_q <= 1'b0;
      irq_status_write_q <= 1'b0;
      irq_enable_write_q <= 1'b0;
      read_link_q <= 1'b0;
      read_irq_q <= 1'b0;
    end else begin
      staged_q <= request_valid;
      control_write_q <= request_valid && write && global_space && global_index == 6'd1;
      irq_status_write_q <= request_valid && write && global_space && global_index == 6'd3;
      irq_enable_write_q <= request_valid && write && global_space && global_index == 6'd4;
      read_link_q <= request_valid && !write && global_space && global_index == 6'd2;
      read_irq_q <= request_valid && !write && global_space && global_index == 6'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      staged_wdata_q <= wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upstream <= '0;
    end else if (control_write_q) begin
      upstream <= staged_wdata_q[2:0];
    end
  end

  // per port: configuration copy, counters and their read data
  logic [7:0][31:0] port_read_data;

  for (genvar p = 0; p < 8; p++) begin : g_port
    logic        port_request;
    logic [10:0] write_q;
    logic [10:0] read_q;
    logic [31:0] drop_count;
    logic [31:0] bad_flit_count;
    logic [31:0] ur_count;

    assign port_request = request_valid && port_space && port_index == 3'(p);

    always_ff @(posedge clk) begin
      if (!handshake_rst_n) begin
        write_q <= '0;
        read_q <= '0;
      end else begin
        for (int r = 0; r < 11; r++) begin
          write_q[r] <= port_request && write && port_register == 4'(r);
        end
        for (int r = 0; r < 11; r++) begin
          read_q[r] <= port_request && !write && port_register == 4'(r);
        end
      end
    end

    // The port's configuration takes a write one cycle later than the rest, from a copy of the
    // write data and strobes of its own, because it lies beside the routers and credit counters
    // that read it, far from the staging register. The answer still crosses to apb_clk long
    // after the write has taken effect.
    (* keep *) logic [31:0] config_wdata_q;
    (* keep *) logic [7:0]  config_write_q;

    (* keep *) always_ff @(posedge clk) begin
      config_wdata_q <= staged_wdata_q;
    end

    (* keep *) always_ff @(posedge clk) begin
      if (!handshake_rst_n) begin
        config_write_q <= '0;
      end else begin
        config_write_q <= write_q[7:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!window_rst_n[p]) begin
        mem_base[p] <= '1;
        mem_limit[p] <= '0;
        bus_secondary[p] <= 8'hFF;
        bus_subordinate[p] <= 8'h00;
      end else begin
        if (config_write_q[0]) begin
          mem_base[p][31:20] <= config_wdata_q[31:20];
        end
        if (config_write_q[1]) begin
          mem_base[p][63:32] <= config_wdata_q;
        end
        if (config_write_q[2]) begin
          mem_limit[p][31:20] <= config_wdata_q[31:20];
        end
        if (config_write_q[3]) begin
          mem_limit[p][63:32] <= config_wdata_q;
        end
        if (config_write_q[4]) begin
          bus_secondary[p] <= config_wdata_q[7:0];
          bus_subordinate[p] <= config_wdata_q[15:8];
        end
      end
    end

    for (genvar c = 0; c < 3; c++) begin : g_alloc
      localparam logic [7:0] HDR_DEFAULT = (c == 0) ? 8'd28 : 8'd8;
      localparam logic [11:0] DATA_DEFAULT = (c == 0) ? 12'd256 : (c == 1) ? 12'd8 : 12'd64;

      always_ff @(posedge clk) begin
        if (!alloc_rst_n[p]) begin
          alloc_hdr[p][c] <= HDR_DEFAULT;
          alloc_data[p][c] <= DATA_DEFAULT;
        end else if (config_write_q[5+c]) begin
          alloc_hdr[p][c] <= config_wdata_q[7:0];
          alloc_data[p][c] <= config_wdata_q[19:8];
        end
      end
    end

    // Counters, cleared by any write. The events come from registers beside the port's drop
    // and verdict registers in the cell engine, and are registered again here, so the wire
    // between the two carries no logic.
    logic [2:0] event_q;

    always_ff @(posedge clk) begin
      if (!counter_rst_n[p]) begin
        event_q <= '0;
      end else begin
        event_q <= {ur_event[p], bad_event[p], drop_event[p]};
      end
    end

    gw_event_counter u_drop_counter (
      .clk         (clk),
      .rst_n       (counter_rst_n[p]),
      .clear       (write_q[8]),
      .event_valid (event_q[0]),
      .count       (drop_count)
    );

    gw_event_counter u_bad_flit_counter (
      .clk         (clk),
      .rst_n       (counter_rst_n[p]),
      .clear       (write_q[9]),
      .event_valid (event_q[1]),
      .count       (bad_flit_count)
    );

    gw_event_counter u_ur_counter (
      .clk         (clk),
      .rst_n       (counter_rst_n[p]),
      .clear       (write_q[10]),
      .event_valid (event_q[2]),
      .count       (ur_count)
    );

    assign port_read_data[p] = ({mem_base[p][31:20], 20'd0} & {32{read_q[0]}})
                             | (mem_base[p][63:32] & {32{read_q[1]}})
                             | ({mem_limit[p][31:20], 20'd0} & {32{read_q[2]}})
                             | (mem_limit[p][63:32] & {32{read_q[3]}})
                             | (32'({bus_subordinate[p], bus_secondary[p]}) & {32{read_q[4]}})
                             | (32'({alloc_data[p][0], alloc_hdr[p][0]}) & {32{read_q[5]}})
                             | (32'({alloc_data[p][1], alloc_hdr[p][1]}) & {32{read_q[6]}})
                             | (32'({alloc_data[p][2], alloc_hdr[p][2]}) & {32{read_q[7]}})
                             | (drop_count & {32{read_q[8]}})
                             | (bad_flit_count & {32{read_q[9]}})
                             | (ur_count & {32{read_q[10]}});
  end

  // interrupt status and enable
  logic [7:0]  link_up_q;
  logic [15:0] irq_status_q;
  logic [15:0] irq_enable_q;
  logic [15:0] irq_clear;

  assign irq_clear = irq_status_write_q ? staged_wdata_q[15:0] : 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up_q <= '0;
      irq_status_q <= '0;
      irq_enable_q <= '0;
      irq <= 1'b0;
    end else begin
      link_up_q <= link_up;
      irq_status_q <= (irq_status_q & ~irq_clear) | {drop_valid, link_up ^ link_up_q};
      if (irq_enable_write_q) begin
        irq_enable_q <= staged_wdata_q[15:0];
      end
      irq <= |(irq_status_q & irq_enable_q);
    end
  end

  // read data and answer, selected by the one-hot strobes
  logic [31:0] read_data;

  always_comb begin
    read_data = (32'(link_up_q) & {32{read_link_q}}) | (32'(irq_status_q) & {32{read_irq_q}});
    for (int p = 0; p < 8; p++) begin
      read_data |= port_read_data[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      response_valid <= 1'b0;
      response_data <= '0;
    end else if (staged_q) begin
      response_valid <= 1'b1;
      response_data <= read_data;
    end else if (response_ready) begin
      response_valid <= 1'b0;
    end
  end

endmodule
