// TLP stream of one ingress port, kept a few TLPs ahead of its link partner

`timescale 1ns/1ps

module tb_tlp_generator (
  input int   port_id,
  input logic pclk
);
  /* verilator no_inline_module */
  import bench_pkg::*;

  localparam int WORKLOAD_SIZES [4] = '{512, 1024, 256, 512};

  // Never more data than the port's allocation of the class, or the TLP could never be sent
  function automatic int random_data_bytes(byte unsigned kind);
    int pick;
    int size;
    int limit;
    pick = $urandom_range(99);
    if (gen_mode[port_id] == GEN_RANDOM)
      size = ($urandom_range(999) < gen_long_permille) ? 4 * $urandom_range(65, 1024) : 4 * $urandom_range(1, 64);
    else if (pick < 55) size = 4 * $urandom_range(1, 16);
    else if (pick < 85) size = 4 * $urandom_range(17, 128);
    else size = 4 * $urandom_range(129, 1024);
    limit = 16 * alloc_data[port_id][class_of(kind)];
    if (size > limit) size = limit;
    return (size < 4) ? 4 : size;
  endfunction

  function automatic int pick_destination(int index);
    int candidates [$];
    for (int d = 0; d < PORTS; d++)
      if (d != port_id && gen_dst_mask[port_id][d]) candidates.push_back(d);
    if (candidates.size() == 0) return -1;
    if (index < 0) return candidates[$urandom_range(candidates.size() - 1)];
    return candidates[index % candidates.size()];
  endfunction

  function automatic tb_tlp dropped_tlp();
    byte unsigned kind;
    logic [63:0] address;
    tb_tlp tlp;
    kind = $urandom_range(1) ? TYPE_MWR : TYPE_MRD;
    if (port_id == cfg_upstream) address = 64'h0000_00F0_0000_0000 | 64'($urandom_range(20'hFFFFF) & ~3);
    else if (cfg_base[port_id][63:20] <= cfg_limit[port_id][63:20]) address = cfg_base[port_id] + 64'($urandom_range(16'hFFFF) & ~3);
    else return null;
    tlp = make_tlp(kind, random_data_bytes(kind), address);
    tlp.src = port_id;
    return tlp;
  endfunction

  function automatic tb_tlp next_tlp();
    tb_tlp tlp;
    int dst;
    byte unsigned kind;
    byte unsigned kinds [7];
    kinds = '{TYPE_MWR, TYPE_MRD, TYPE_CFGRD, TYPE_CFGWR, TYPE_CPL, TYPE_CPLD, TYPE_MSG};
    case (gen_mode[port_id])
      GEN_WORKLOAD: begin
        dst = (port_id + 1 + int'(gen_count[port_id] % 7)) % PORTS;
        tlp = make_routed(port_id, dst, TYPE_MWR, WORKLOAD_SIZES[gen_count[port_id] % 4]);
      end
      GEN_FIXED: begin
        dst = (gen_dst[port_id] >= 0) ? gen_dst[port_id] : pick_destination(int'(gen_count[port_id]));
        tlp = make_routed(port_id, dst, gen_kind[port_id], gen_data_bytes[port_id]);
      end
      default: begin
        tlp = null;
        if (gen_drop_permille != 0 && $urandom_range(999) < gen_drop_permille) tlp = dropped_tlp();
        for (int attempt = 0; attempt < 16 && tlp == null; attempt++) begin
          kind = kinds[$urandom_range(6)];
          dst = pick_destination(-1);
          tlp = make_routed(port_id, dst, kind, random_data_bytes(kind));
        end
      end
    endcase
    return tlp;
  endfunction

  always @(posedge pclk) begin
    tb_tlp tlp;
    if (gen_mode[port_id] != GEN_OFF && gen_remaining[port_id] != 0 && lp_queue[port_id].size() < gen_depth[port_id]) begin
      tlp = next_tlp();
      if (tlp == null) begin
        fail($sformatf("generator %0d: no route for mode %0d", port_id, gen_mode[port_id]));
        gen_mode[port_id] = GEN_OFF;
      end else begin
        lp_queue[port_id].push_back(tlp);
        gen_count[port_id]++;
        if (gen_remaining[port_id] > 0) gen_remaining[port_id]--;
      end
    end
  end

endmodule
