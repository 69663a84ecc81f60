// Routing for two neighbouring ingress ports, one header a cycle, in two register stages.
// Each port presents the oldest header that it holds. When both present in one cycle, the port
// that lost the last such cycle goes first and the other keeps its header for the next cycle.
// The answer comes two cycles after a header is taken, as from a router of the port's own.
module gw_ingress_router #(
  parameter int PAIR = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // headers, port 2*PAIR + i on index i
  input  logic [1:0]           request,
  input  logic [1:0][63:20]    request_granule,
  input  logic [1:0][7:0]      request_bus,
  input  logic [1:0]           request_address_routed,
  input  logic [1:0]           request_id_routed,
  input  logic [1:0]           request_to_upstream,
  input  logic [1:0]           request_known,
  output logic [1:0]           taken,

  input  logic [2:0]           cfg_upstream,
  input  logic [7:0][63:20]    cfg_mem_base,
  input  logic [7:0][63:20]    cfg_mem_limit,
  input  logic [7:0][7:0]      cfg_bus_sec,
  input  logic [7:0][7:0]      cfg_bus_sub,
  input  logic [7:0]           link_up,

  output logic [1:0]           route_valid,
  output logic                 route_drop,
  output logic [2:0]           route_egress
);

  // arbitration
  logic select;
  logic contended;
  logic priority_q;

  assign contended = request[0] && request[1];
  assign select = contended ? priority_q : request[1];
  assign taken[0] = request[0] && !select;
  assign taken[1] = request[1] && select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_q <= 1'b0;
    end else if (contended) begin
      priority_q <= !select;
    end
  end

  // selected header
  logic [31:0]  address_high;
  logic [31:20] address_low;
  logic [7:0]   target_bus;

  assign address_high = request_granule[select][63:32];
  assign address_low = request_granule[select][31:20];
  assign target_bus = request_bus[select];

  // first stage: window compares in two parts, on 1 MB granules, and bus range compares
  logic [7:0] base_high_above_q;
  logic [7:0] base_high_equal_q;
  logic [7:0] base_low_at_or_above_q;
  logic [7:0] limit_high_below_q;
  logic [7:0] limit_high_equal_q;
  logic [7:0] limit_low_at_or_below_q;
  logic [7:0] bus_match_q;
  logic       stage_valid_q;
  logic       stage_port_q;
  logic       address_routed_q;
  logic       id_routed_q;
  logic       to_upstream_q;
  logic       known_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= request != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (request != 2'b00) begin
      for (int d = 0; d < 8; d++) begin
        base_high_above_q[d] <= address_high > cfg_mem_base[d][63:32];
        base_high_equal_q[d] <= address_high == cfg_mem_base[d][63:32];
        base_low_at_or_above_q[d] <= address_low >= cfg_mem_base[d][31:20];
        limit_high_below_q[d] <= address_high < cfg_mem_limit[d][63:32];
        limit_high_equal_q[d] <= address_high == cfg_mem_limit[d][63:32];
        limit_low_at_or_below_q[d] <= address_low <= cfg_mem_limit[d][31:20];
        bus_match_q[d] <= target_bus >= cfg_bus_sec[d] && target_bus <= cfg_bus_sub[d];
      end
      stage_port_q <= select;
      address_routed_q <= request_address_routed[select];
      id_routed_q <= request_id_routed[select];
      to_upstream_q <= request_to_upstream[select];
      known_q <= request_known[select];
    end
  end

  // second stage: window match, first downstream port, drop rules
  logic [2:0] own_port;
  logic [7:0] downstream;
  logic [7:0] window_match;
  logic [7:0] match;
  logic [7:0] lowest_match;
  logic [2:0] match_port;
  logic       matched;
  logic [2:0] destination;
  logic       unroutable;
  logic       drop;

  assign own_port = {2'(PAIR), stage_port_q};

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      downstream[d] = cfg_upstream != 3'(d);
      window_match[d] = (base_high_above_q[d] || (base_high_equal_q[d] && base_low_at_or_above_q[d]))
                     && (limit_high_below_q[d] || (limit_high_equal_q[d] && limit_low_at_or_below_q[d]));
    end
  end

  assign match = downstream & (address_routed_q ? window_match : id_routed_q ? bus_match_q : 8'd0);
  assign lowest_match = match & ~(match - 1'b1);
  assign matched = match != '0;

  always_comb begin
    match_port = '0;
    for (int d = 0; d < 8; d++) begin
      if (lowest_match[d]) begin
        match_port = match_port | 3'(d);
      end
    end
  end

  assign destination = matched ? match_port : cfg_upstream;
  assign unroutable = !known_q || (!matched && !to_upstream_q && cfg_upstream == own_port);
  assign drop = unroutable || destination == own_port || !link_up[destination];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_valid <= 2'b00;
    end else begin
      route_valid[0] <= stage_valid_q && !stage_port_q;
      route_valid[1] <= stage_valid_q && stage_port_q;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q) begin
      route_drop <= drop;
      route_egress <= destination;
    end
  end

endmodule
