// Predicts where every TLP leaves the switch and checks data, order, loss and UR completions

`timescale 1ns/1ps

module tb_scoreboard (
  input logic        core_clk,
  input logic [7:0]  sb_enq_valid,
  input logic [15:0] sb_enq_class,
  input logic [31:0] sb_enq_count,
  input logic [7:0]  sb_link_up
);
  /* verilator no_inline_module */
  import bench_pkg::*;

  class scoreboard_model;
    // A TLP sent this soon after its destination's link changed may meet either state at the router,
    // which sees the port's reset and link status a handshake before or after sb_link_up does
    localparam real LINK_SETTLE_NS = 150.0;

    tb_tlp by_id [int];
    tb_tlp pending [int];
    int src_seq [PORTS];

    // Order checks
    int last_seq [PORTS][PORTS][3];
    int last_npc_seq [PORTS][PORTS];
    longint posted_enq [PORTS];
    longint posted_out [PORTS];
    // Per (egress, class) FIFO of the Posted count that each NP or C splice must wait for. It is kept
    // in an associative array because Verilator mishandles arrays of queues inside a class.
    longint need_posted [longint];
    longint need_head [PORTS][3];
    longint need_tail [PORTS][3];
    longint enq_total [PORTS][3];
    longint out_total [PORTS][3];

    // Highest sequence number of each source known to be past the router. One ingress port's TLPs are
    // routed in order, so a delivery or a UR completion covers every earlier TLP of its source.
    int routed_through [PORTS];

    // Drops predicted because the destination link was down, until the router is known to be past them
    tb_tlp link_drops [$];

    // Pending TLPs that must still be delivered or answered
    int strict_open;

    // Link state as seen on sb_link_up, and the last data link reset of each partner
    bit link_up [PORTS];
    realtime link_changed [PORTS];
    realtime link_restarted [PORTS];

    function new();
      strict_open = 0;
      for (int s = 0; s < PORTS; s++) begin
        src_seq[s] = 0;
        routed_through[s] = -1;
        link_up[s] = 0;
        for (int d = 0; d < PORTS; d++) begin
          last_npc_seq[s][d] = -1;
          for (int c = 0; c < 3; c++) last_seq[s][d][c] = -1;
        end
      end
      clear_order_state();
      for (int p = 0; p < PORTS; p++) begin
        link_changed[p] = 0;
        link_restarted[p] = 0;
      end
    endfunction

    function void finish_tlp(tb_tlp tlp);
      tlp.finished = 1;
      if (pending.exists(tlp.id)) begin
        if (pending[tlp.id].strict) strict_open--;
        pending.delete(tlp.id);
      end
    endfunction

    function bit routed(tb_tlp tlp);
      return tlp.src_seq <= routed_through[tlp.src];
    endfunction

    function void passed_router(tb_tlp tlp);
      if (tlp.src_seq > routed_through[tlp.src]) routed_through[tlp.src] = tlp.src_seq;
    endfunction

    function void relax(tb_tlp tlp);
      if (tlp.dropped && tlp.strict) begin
        sb_drop_strict[tlp.src]--;
        sb_drop_maybe[tlp.src]++;
        if (tlp.ur_expected) begin
          sb_ur_strict[tlp.src]--;
          sb_ur_maybe[tlp.src]++;
        end
      end
      if (tlp.strict && pending.exists(tlp.id)) strict_open--;
      tlp.strict = 0;
      tlp.ur_expected = 0;
      if (tlp.cls == CLASS_NP) tlp.ur_allowed = 1;
    endfunction

    // A drop predicted while the link was down stands only if the router was past the TLP before the
    // link came up. A replay can hold a TLP back for as long as the replay timer, so no fixed window
    // bounds this.
    function void relax_link_drops(int port);
      tb_tlp kept [$];
      foreach (link_drops[i]) begin
        if (!link_drops[i].strict || routed(link_drops[i])) continue;
        if (link_drops[i].route_dst == port) relax(link_drops[i]);
        else kept.push_back(link_drops[i]);
      end
      link_drops = kept;
    endfunction

    // A TLP that the router may not have reached when its destination's link went down can still be
    // dropped and counted, like one sent afterwards
    function void allow_late_drops(int port);
      foreach (pending[id]) begin
        if (pending[id].route_dst != port || pending[id].dropped || routed(pending[id])) continue;
        pending[id].dropped = 1;
        if (pending[id].strict) strict_open--;
        pending[id].strict = 0;
        sb_drop_maybe[pending[id].src]++;
        if (pending[id].cls == CLASS_NP) begin
          sb_ur_maybe[pending[id].src]++;
          pending[id].ur_allowed = 1;
        end
      end
    endfunction

    function bit link_settled(int port, realtime now);
      return now - link_changed[port] >= LINK_SETTLE_NS;
    endfunction

    // Prediction when the partner puts the TLP on the wire
    function void on_sent(tb_tlp tlp, realtime now);
      int dst;
      tlp.src_seq = src_seq[tlp.src]++;
      if (by_id.exists(tlp.id)) fail($sformatf("bench reused tag %06h", tlp.id));
      by_id[tlp.id] = tlp;
      if (sb_loopback) begin
        tlp.route_dst = tlp.src ^ 1;
        pending[tlp.id] = tlp;
        if (tlp.strict) strict_open++;
        return;
      end
      dst = route_tlp(tlp);
      tlp.route_dst = dst;
      tlp.strict = 1;
      if (dst < 0 || dst == tlp.src) begin
        tlp.dropped = 1;
      end else if (!link_up[dst]) begin
        tlp.dropped = 1;
        if (!link_settled(dst, now)) tlp.strict = 0;
        else link_drops.push_back(tlp);
      end else if (!link_settled(dst, now)) begin
        tlp.strict = 0;
      end
      if (tlp.dropped) begin
        if (tlp.strict) sb_drop_strict[tlp.src]++;
        else sb_drop_maybe[tlp.src]++;
      end
      if (tlp.cls == CLASS_NP) begin
        if (tlp.dropped) tlp.ur_expected = tlp.strict;
        tlp.ur_allowed = tlp.dropped || !tlp.strict;
        if (tlp.dropped) begin
          if (tlp.strict) sb_ur_strict[tlp.src]++;
          else sb_ur_maybe[tlp.src]++;
        end
      end
      if (!tlp.strict && !tlp.dropped) tlp.ur_allowed = (tlp.cls == CLASS_NP);
      if (!tlp.dropped || tlp.ur_expected || !tlp.strict) begin
        pending[tlp.id] = tlp;
        if (tlp.strict) strict_open++;
      end
    endfunction

    function string first_difference(tb_tlp tlp, byte unsigned bytes []);
      if (bytes.size() != tlp.bytes.size()) return $sformatf("length %0d, expected %0d", bytes.size(), tlp.bytes.size());
      foreach (bytes[i])
        if (bytes[i] != tlp.bytes[i]) return $sformatf("byte %0d is %02h, expected %02h", i, bytes[i], tlp.bytes[i]);
      return "";
    endfunction

    function void on_ur(int port, byte unsigned bytes []);
      int id;
      tb_tlp tlp;
      byte unsigned expected [16];
      id = {bytes[8], bytes[9], bytes[6]};
      if (!by_id.exists(id) && by_id.exists({bytes[9], bytes[8], bytes[6]})) id = {bytes[9], bytes[8], bytes[6]};
      if (!by_id.exists(id)) begin
        fail($sformatf("port %0d: UR completion for unknown request %06h, header %s", port, id, header_text(bytes)));
        return;
      end
      tlp = by_id[id];
      ur_header(tlp.bytes, tlp.src, expected);
      if (bytes.size() != 16) fail($sformatf("port %0d: UR completion of %0d bytes for %s", port, bytes.size(), tlp.describe()));
      else
        for (int b = 0; b < 16; b++)
          if (bytes[b] != expected[b]) begin
            fail($sformatf("port %0d: UR completion for %s is %s, byte %0d expected %02h", port, tlp.describe(),
                           header_text(bytes), b, expected[b]));
            break;
          end
      if (tlp.src != port) fail($sformatf("UR completion for %s came out of port %0d", tlp.describe(), port));
      if (!tlp.ur_allowed) fail($sformatf("port %0d: unexpected UR completion for %s", port, tlp.describe()));
      if (tlp.ur_seen) fail($sformatf("port %0d: second UR completion for %s", port, tlp.describe()));
      if (tlp.delivered) fail($sformatf("port %0d: UR completion for %s, which was also delivered", port, tlp.describe()));
      tlp.ur_seen = 1;
      passed_router(tlp);
      finish_tlp(tlp);
    endfunction

    function string header_text(byte unsigned bytes []);
      string text;
      text = "";
      for (int b = 0; b < 16 && b < bytes.size(); b++) text = {text, $sformatf("%02h", bytes[b])};
      return text;
    endfunction

    function longint need_key(int port, int cls, longint index);
      return (longint'(port * 3 + cls) << 40) | index;
    endfunction

    function void on_received(int port, byte unsigned bytes [], realtime now);
      int id;
      tb_tlp tlp;
      string difference;
      longint required;
      if (lp_trace[port]) note($sformatf("port %0d scoreboard: received type %02h tag %02h%02h%02h, %0d bytes", port,
                                         bytes[0], bytes[4], bytes[5], bytes[6], bytes.size()));
      if (bytes[0] == TYPE_CPL && bytes[7] == 8'h01) begin
        on_ur(port, bytes);
        return;
      end
      id = {bytes[4], bytes[5], bytes[6]};
      if (!by_id.exists(id)) begin
        fail($sformatf("port %0d: TLP with unknown tag %06h (type %02h, %0d bytes)", port, id, bytes[0], bytes.size()));
        return;
      end
      tlp = by_id[id];
      if (tlp.delivered) begin
        fail($sformatf("port %0d: %s delivered twice", port, tlp.describe()));
        return;
      end
      if (tlp.ur_seen) fail($sformatf("port %0d: %s delivered after its UR completion", port, tlp.describe()));
      if (tlp.route_dst != port) begin
        fail($sformatf("port %0d: %s expected at port %0d", port, tlp.describe(), tlp.route_dst));
        return;
      end
      if (tlp.dropped && tlp.strict) fail($sformatf("port %0d: %s should have been dropped", port, tlp.describe()));
      if (tlp.t_port_reset != 0 && link_restarted[port] > tlp.t_port_reset)
        fail($sformatf("port %0d: %s reached the link that came up after the port reset, though it was queued before it",
                       port, tlp.describe()));
      passed_router(tlp);
      difference = first_difference(tlp, bytes);
      if (difference != "") fail($sformatf("port %0d: %s corrupted, %s", port, tlp.describe(), difference));
      tlp.delivered = 1;
      tlp.t_delivered = now;
      sb_delivered++;
      tlp.delivered_index = sb_delivered;

      // Same class in order, and NP/C never ahead of an older Posted from the same source
      if (tlp.src_seq <= last_seq[tlp.src][port][tlp.cls])
        fail($sformatf("port %0d: %s overtook a younger TLP of its class", port, tlp.describe()));
      last_seq[tlp.src][port][tlp.cls] = tlp.src_seq;
      if (tlp.cls == CLASS_P) begin
        if (tlp.src_seq < last_npc_seq[tlp.src][port])
          fail($sformatf("port %0d: %s left after a younger NP or C TLP", port, tlp.describe()));
      end else if (tlp.src_seq > last_npc_seq[tlp.src][port]) begin
        last_npc_seq[tlp.src][port] = tlp.src_seq;
      end

      // Against the splice order on the sideband
      out_total[port][tlp.cls]++;
      if (sb_enq_order_check) begin
        if (tlp.cls == CLASS_P) begin
          posted_out[port]++;
        end else if (need_head[port][tlp.cls] == need_tail[port][tlp.cls]) begin
          fail($sformatf("port %0d: %s left before any splice of its class", port, tlp.describe()));
        end else begin
          required = need_posted[need_key(port, tlp.cls, need_head[port][tlp.cls])];
          need_posted.delete(need_key(port, tlp.cls, need_head[port][tlp.cls]));
          need_head[port][tlp.cls]++;
          if (posted_out[port] < required)
            fail($sformatf("port %0d: %s passed a Posted TLP (%0d of %0d older Posted sent)", port, tlp.describe(),
                           posted_out[port], required));
        end
      end
      finish_tlp(tlp);
    endfunction

    // A TLP queued for a port when the port resets is drained or lost with the link, so it must never
    // reach the link that comes up after the reset. The last flit of the old link can still end a
    // cycle after the reset asserts, so the partner's data link reset marks the new link.
    function void mark_queued(int port, realtime now);
      foreach (pending[id])
        if (pending[id].route_dst == port && !pending[id].dropped && routed(pending[id])) pending[id].t_port_reset = now;
    endfunction

    function int queued_for(int port);
      int count;
      count = 0;
      foreach (pending[id]) if (pending[id].route_dst == port && !pending[id].delivered && routed(pending[id])) count++;
      return count;
    endfunction

    // Everything that was still on its way to or from a port may be lost
    function void relax_port(int port, bit from_port_too, realtime acked_before);
      foreach (pending[id]) begin
        if (pending[id].route_dst == port) relax(pending[id]);
        else if (from_port_too && pending[id].src == port && !(pending[id].acked && pending[id].t_acked < acked_before))
          relax(pending[id]);
      end
    endfunction

    function void relax_all();
      foreach (pending[id]) relax(pending[id]);
    endfunction

    function void process_events();
      sb_event item;
      while (sb_events.size() != 0) begin
        item = sb_events.pop_front();
        case (item.kind)
          EV_SENT: on_sent(item.tlp, item.t);
          EV_RECEIVED: on_received(item.port, item.bytes, item.t);
          EV_LOST: if (pending.exists(item.tlp.id)) relax(item.tlp);
          EV_LINK_RESET: begin
            link_restarted[item.port] = item.t;
            if (!sb_loopback) relax_port(item.port, 0, 0);
          end
          default: ;
        endcase
      end
      sb_strict_pending = strict_open;
    endfunction

    // Final and phase checks, called from the test
    function int report_pending(int limit);
      int shown;
      shown = 0;
      foreach (pending[id]) begin
        if (!pending[id].strict) continue;
        if (shown < limit)
          fail($sformatf("%s never %s (to port %0d)", pending[id].describe(),
                         pending[id].ur_expected ? "answered with UR" : "delivered", pending[id].route_dst));
        shown++;
      end
      return shown;
    endfunction

    function void check_splice_totals();
      for (int p = 0; p < PORTS; p++)
        for (int c = 0; c < 3; c++)
          if (enq_total[p][c] != out_total[p][c])
            fail($sformatf("port %0d class %0d: %0d TLPs spliced on the sideband, %0d delivered", p, c,
                           enq_total[p][c], out_total[p][c]));
    endfunction

    function void forget_relaxed();
      foreach (pending[id]) if (!pending[id].strict) pending.delete(id);
    endfunction

    function void clear_order_state();
      need_posted.delete();
      for (int p = 0; p < PORTS; p++) begin
        posted_enq[p] = 0;
        posted_out[p] = 0;
        for (int c = 0; c < 3; c++) begin
          need_head[p][c] = 0;
          need_tail[p][c] = 0;
          enq_total[p][c] = 0;
          out_total[p][c] = 0;
        end
      end
    endfunction

    function void sample(logic [7:0] enq_valid, logic [15:0] enq_class, logic [31:0] enq_count, logic [7:0] up);
      int cls;
      int count;
      if (!sb_armed) return;
      for (int p = 0; p < PORTS; p++) begin
        if (up[p] != link_up[p]) begin
          link_up[p] = up[p];
          link_changed[p] = $realtime;
          if (!link_up[p]) begin
            allow_late_drops(p);
            relax_port(p, 0, 0);
          end else begin
            relax_link_drops(p);
          end
        end
        if (enq_valid[p]) begin
          cls = int'(enq_class[2 * p +: 2]);
          count = int'(enq_count[4 * p +: 4]);
          if (lp_trace[p]) note($sformatf("port %0d sideband: splice of class %0d, %0d TLPs", p, cls, count));
          if (cls == 3 || count == 0) begin
            fail($sformatf("sideband: port %0d splice of class %0d with count %0d", p, cls, count));
          end else begin
            enq_total[p][cls] += count;
            if (cls == CLASS_P) posted_enq[p] += count;
            else repeat (count) begin
              need_posted[need_key(p, cls, need_tail[p][cls])] = posted_enq[p];
              need_tail[p][cls]++;
            end
            if (enq_log_on) enq_log.push_back('{$realtime, p, cls, count});
          end
        end
      end
      process_events();
    endfunction
  endclass

  scoreboard_model model = new();


  always @(posedge core_clk) model.sample(sb_enq_valid, sb_enq_class, sb_enq_count, sb_link_up);

  // Calls from the test
  function automatic void process_events();
    model.process_events();
  endfunction

  function automatic void relax_port(int port, bit from_port_too, realtime acked_before);
    model.mark_queued(port, $realtime);
    model.relax_port(port, from_port_too, acked_before);
  endfunction

  function automatic void relax_all();
    model.relax_all();
  endfunction

  function automatic int report_pending(int limit);
    return model.report_pending(limit);
  endfunction

  function automatic void check_splice_totals();
    model.check_splice_totals();
  endfunction

  function automatic void clear_order_state();
    model.clear_order_state();
  endfunction

  function automatic int queued_for(int port);
    return model.queued_for(port);
  endfunction

  function automatic longint spliced(int port, int cls);
    return model.enq_total[port][cls];
  endfunction

endmodule
