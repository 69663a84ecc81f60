// Routing of one TLP from its header unit, in two register stages
module gw_ingress_router
  import gw_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             header_valid,
  input  logic [7:0]       header_type,
  input  logic [9:0]       header_length,
  input  logic [23:0]      header_id,
  input  logic [63:0]      header_address,

  input  logic [2:0]       cfg_upstream,
  input  logic [7:0][63:20] cfg_mem_base,
  input  logic [7:0][63:20] cfg_mem_limit,
  input  logic [7:0][7:0]  cfg_bus_sec,
  input  logic [7:0][7:0]  cfg_bus_sub,
  input  logic [7:0]       link_up,

  output logic             route_valid,
  output logic             route_drop,
  output logic [2:0]       route_egress,
  output logic [1:0]       route_class,
  output logic [8:0]       route_credits,
  output logic [15:0]      route_requester,
  output logic [7:0]       route_tag
);

  localparam logic [2:0] OWN_PORT = 3'(PORT);

  // header fields
  logic [7:0]  type_byte;
  logic [9:0]  length;
  logic [31:0] address_high;
  logic [31:20] address_low;
  logic [7:0]  target_bus;

  assign type_byte = header_type;
  assign length = header_length;
  assign address_low = header_address[31:20];
  assign address_high = header_address[63:32];
  assign target_bus = header_address[7:0];

  // type decode
  logic       address_routed;
  logic       id_routed;
  logic       to_upstream;
  logic       known_type;
  logic [1:0] tlp_class;
  logic [8:0] credits;

  always_comb begin
    address_routed = 1'b0;
    id_routed = 1'b0;
    to_upstream = 1'b0;
    known_type = 1'b1;
    tlp_class = CLASS_P;
    credits = '0;
    case (type_byte)
      TYPE_MRD: begin
        address_routed = 1'b1;
        tlp_class = CLASS_NP;
      end
      TYPE_MWR: begin
        address_routed = 1'b1;
        credits = length == '0 ? 9'd256 : 9'(length[9:2]) + 9'(length[1:0] != 2'd0);
      end
      TYPE_CFGRD: begin
        id_routed = 1'b1;
        tlp_class = CLASS_NP;
      end
      TYPE_CFGWR: begin
        id_routed = 1'b1;
        tlp_class = CLASS_NP;
        credits = 9'd1;
      end
      TYPE_CPL: begin
        id_routed = 1'b1;
        tlp_class = CLASS_C;
      end
      TYPE_CPLD: begin
        id_routed = 1'b1;
        tlp_class = CLASS_C;
        credits = length == '0 ? 9'd256 : 9'(length[9:2]) + 9'(length[1:0] != 2'd0);
      end
      TYPE_MSG: begin
        to_upstream = 1'b1;
      end
      default: begin
        known_type = 1'b0;
      end
    endcase
  end

  // first stage: window compares in two parts, on 1 MB granules, and bus range compares
  logic [7:0] base_high_above_q;
  logic [7:0] base_high_equal_q;
  logic [7:0] base_low_at_or_above_q;
  logic [7:0] limit_high_below_q;
  logic [7:0] limit_high_equal_q;
  logic [7:0] limit_low_at_or_below_q;
  logic [7:0] bus_match_q;
  logic       stage_valid_q;
  logic       address_routed_q;
  logic       id_routed_q;
  logic       to_upstream_q;
  logic       known_type_q;
  logic [1:0] class_q;
  logic [8:0] credits_q;
  logic [15:0] requester_q;
  logic [7:0] tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= header_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (header_valid) begin
      for (int d = 0; d < 8; d++) begin
        base_high_above_q[d] <= address_high > cfg_mem_base[d][63:32];
        base_high_equal_q[d] <= address_high == cfg_mem_base[d][63:32];
        base_low_at_or_above_q[d] <= address_low >= cfg_mem_base[d][31:20];
        limit_high_below_q[d] <= address_high < cfg_mem_limit[d][63:32];
        limit_high_equal_q[d] <= address_high == cfg_mem_limit[d][63:32];
        limit_low_at_or_below_q[d] <= address_low <= cfg_mem_limit[d][31:20];
        bus_match_q[d] <= target_bus >= cfg_bus_sec[d] && target_bus <= cfg_bus_sub[d];
      end
      address_routed_q <= address_routed;
      id_routed_q <= id_routed;
      to_upstream_q <= to_upstream;
      known_type_q <= known_type;
      class_q <= tlp_class;
      credits_q <= credits;
      requester_q <= header_id[15:0];
      tag_q <= header_id[23:16];
    end
  end

  // second stage: window match, first downstream port, drop rules
  logic [7:0] downstream;
  logic [7:0] window_match;
  logic [7:0] match;
  logic [7:0] lowest_match;
  logic [2:0] match_port;
  logic       matched;
  logic [2:0] destination;
  logic       unroutable;
  logic       drop;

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
  assign unroutable = !known_type_q || (!matched && !to_upstream_q && cfg_upstream == OWN_PORT);
  assign drop = unroutable || destination == OWN_PORT || !link_up[destination];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_valid <= 1'b0;
    end else begin
      route_valid <= stage_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q) begin
      route_drop <= drop;
      route_egress <= destination;
      route_class <= class_q;
      route_credits <= credits_q;
      route_requester <= requester_q;
      route_tag <= tag_q;
    end
  end

endmodule
