// Far end of one PIPE link: flit builder, replay, Ack/Nak, credits and error injection

`timescale 1ns/1ps

module tb_link_partner (
  input  int           port_id,
  input  logic         pclk,
  output logic [127:0] rx_data,
  output logic         rx_valid,
  output logic         rx_start,
  input  logic [127:0] tx_data,
  input  logic         tx_valid,
  input  logic         tx_start,
  output logic         tx_ready
);
  /* verilator no_inline_module */
  import bench_pkg::*;

  localparam int ST_OFF = 0;
  localparam int ST_INIT1 = 1;
  localparam int ST_INIT2 = 2;
  localparam int ST_UP = 3;

  int state;
  longint cycle;

  // Transmit side
  flit_t out_flit;
  int out_beat;
  int out_truncate;
  bit ready_q;
  int out_beat_bytes [BEATS];
  tb_tlp ending [$];
  tb_tlp ending_sampled [$];
  tb_flit replay_q [$];
  int replay_next;
  longint tx_count;
  longint acked_count;
  longint last_progress;
  int last_nak_ack;
  longint nak_guard;
  bit nak_replayed;
  tb_tlp cur_tlp;
  int cur_offset;
  int data_positions [$];
  inject_t on_replay [$];

  // Credits that the switch advertises to us
  bit sw_fc_valid [3];
  int sw_limit_hdr [3];
  int sw_limit_data [3];
  int used_hdr [3];
  int used_data [3];

  // Receive side
  flit_t in_flit;
  int in_beat;
  bit in_synced;
  bit in_meas [BEATS];
  longint rx_expected;
  bit rx_ack_valid;
  bit rx_nak;
  byte unsigned rx_tlp [$];
  int rx_need;

  // Credits that we advertise to the switch
  int returned_hdr [3];
  int returned_data [3];
  int received_hdr [3];
  int received_data [3];
  int held_hdr [3];
  int held_data [3];
  int sent_limit_hdr [3];
  int sent_limit_data [3];
  int fc_turn;

  // Flits of the switch since each class last had its update; every class comes within nine
  int fc_age [3];
  bit tx_gap;

  function automatic void publish_credits();
    for (int c = 0; c < 3; c++) begin
      lp_switch_fc_valid[port_id][c] = sw_fc_valid[c];
      lp_switch_avail_hdr[port_id][c] = (sw_limit_hdr[c] - used_hdr[c]) & 255;
      lp_switch_avail_data[port_id][c] = (sw_limit_data[c] - used_data[c]) & 4095;
    end
  endfunction

  function automatic void publish_status();
    lp_state[port_id] = state;
    lp_out_beat[port_id] = out_beat;
    lp_unacked[port_id] = int'(tx_count - acked_count);
    lp_busy[port_id] = (lp_queue[port_id].size() != 0) || (cur_tlp != null) || (tx_count != acked_count);
    for (int c = 0; c < 3; c++) lp_held_tlps[port_id][c] = held_hdr[c];
  endfunction

  // Data link reset: sequence numbers, replay buffer and credits start again
  function automatic void link_reset();
    foreach (replay_q[i]) begin
      foreach (replay_q[i].tlps[k]) begin
        if (!replay_q[i].tlps[k].acked && !replay_q[i].tlps[k].lost) begin
          replay_q[i].tlps[k].lost = 1;
          post(EV_LOST, port_id, replay_q[i].tlps[k]);
        end
      end
    end
    if (cur_tlp != null && !cur_tlp.lost) begin
      cur_tlp.lost = 1;
      post(EV_LOST, port_id, cur_tlp);
    end
    cur_tlp = null;
    cur_offset = 0;
    replay_q.delete();
    on_replay.delete();
    replay_next = -1;
    tx_count = 0;
    acked_count = 0;
    last_progress = cycle;
    last_nak_ack = -1;
    nak_replayed = 0;
    rx_expected = 0;
    rx_ack_valid = 0;
    rx_nak = 0;
    rx_tlp.delete();
    rx_need = 0;
    fc_turn = 0;
    for (int c = 0; c < 3; c++) begin
      sw_fc_valid[c] = 0;
      sw_limit_hdr[c] = 0;
      sw_limit_data[c] = 0;
      used_hdr[c] = 0;
      used_data[c] = 0;
      returned_hdr[c] = 0;
      returned_data[c] = 0;
      received_hdr[c] = 0;
      received_data[c] = 0;
      held_hdr[c] = 0;
      held_data[c] = 0;
      sent_limit_hdr[c] = 0;
      sent_limit_data[c] = 0;
      fc_age[c] = 0;
    end
    state = ST_INIT1;
    lp_link_resets[port_id]++;
    post(EV_LINK_RESET, port_id, null);
    publish_credits();
  endfunction

  function automatic bit has_credit(tb_tlp tlp);
    int c;
    int need;
    c = tlp.cls;
    if (!sw_fc_valid[c]) return 0;
    need = data_credits_of(tlp.data_bytes);
    if (((sw_limit_hdr[c] - (used_hdr[c] + 1)) & 255) >= 128) return 0;
    if (((sw_limit_data[c] - (used_data[c] + need)) & 4095) >= 2048) return 0;
    return 1;
  endfunction

  // Fill the TLP area of a new payload flit; returns 0 when there is nothing to send
  function automatic bit pack_flit(ref flit_t flit, input tb_flit entry);
    int pos;
    int count;
    int tlp_bytes;
    tb_tlp head;
    pos = 0;
    tlp_bytes = 0;
    for (int j = 0; j < FLIT_TLP_BYTES; j++) flit[j] = 0;
    for (int b = 0; b < BEATS; b++) out_beat_bytes[b] = 0;
    while (pos < FLIT_TLP_BYTES) begin
      if (cur_tlp == null) begin
        if (lp_queue[port_id].size() == 0) break;
        head = lp_queue[port_id][0];
        if (!has_credit(head)) begin
          if (lp_trace[port_id])
            note($sformatf("port %0d partner: %s waits for class %0d credits (limit %0d/%0d, used %0d/%0d, valid %0d)",
                           port_id, head.describe(), head.cls, sw_limit_hdr[head.cls], sw_limit_data[head.cls],
                           used_hdr[head.cls], used_data[head.cls], sw_fc_valid[head.cls]));
          break;
        end
        if (lp_lead_nops[port_id] > 0) begin
          pos += 4;
          lp_lead_nops[port_id]--;
          continue;
        end
        void'(lp_queue[port_id].pop_front());
        used_hdr[head.cls] += 1;
        used_data[head.cls] += data_credits_of(head.data_bytes);
        publish_credits();
        head.src = port_id;
        head.sent = 1;
        head.first_flit = entry.index;
        head.t_sent = $realtime;
        head.first_beat = pos / 16;
        cur_tlp = head;
        cur_offset = 0;
        lp_sent_tlps[port_id]++;
        post(EV_SENT, port_id, head);
      end
      count = FLIT_TLP_BYTES - pos;
      if (cur_tlp.length() - cur_offset < count) count = cur_tlp.length() - cur_offset;
      for (int j = 0; j < count; j++) begin
        flit[pos + j] = cur_tlp.bytes[cur_offset + j];
        out_beat_bytes[(pos + j) / 16]++;
        if (cur_offset + j >= 16) data_positions.push_back(pos + j);
      end
      if (entry.tlps.size() == 0 || entry.tlps[$] != cur_tlp) entry.tlps.push_back(cur_tlp);
      pos += count;
      tlp_bytes += count;
      cur_offset += count;
      if (cur_offset == cur_tlp.length()) begin
        cur_tlp.last_flit = entry.index;
        ending.push_back(cur_tlp);
        cur_tlp = null;
      end
    end
    return tlp_bytes != 0;
  endfunction

  function automatic void advertise(ref dlp_t dlp);
    int c;
    int limit_hdr;
    int limit_data;
    // A class asked for by the test goes out of turn, so that every partner can return credits in
    // the same flit time
    if (lp_fc_next[port_id] >= 0) begin
      c = lp_fc_next[port_id];
      lp_fc_next[port_id] = -1;
    end else begin
      c = fc_turn;
      fc_turn = (fc_turn + 1) % 3;
    end
    limit_hdr = (returned_hdr[c] + lp_buffer_hdr[port_id][c]) & 255;
    limit_data = (returned_data[c] + lp_buffer_data[port_id][c]) & 4095;
    if (((limit_hdr - sent_limit_hdr[c]) & 255) < 128) sent_limit_hdr[c] = limit_hdr;
    if (((limit_data - sent_limit_data[c]) & 4095) < 2048) sent_limit_data[c] = limit_data;
    dlp.fc_valid = 1;
    dlp.fc_class = 2'(c);
    dlp.fc_hdr = 8'(sent_limit_hdr[c]);
    dlp.fc_data = 12'(sent_limit_data[c]);
  endfunction

  function automatic void apply_injections(ref flit_t flit, input tb_flit entry);
    inject_t item;
    for (int i = 0; i < lp_inject[port_id].size(); i++) begin
      if (lp_inject[port_id][i].flit != lp_new_flits[port_id]) continue;
      item = lp_inject[port_id][i];
      lp_inject[port_id].delete(i);
      i--;
      if (item.kind == INJECT_REPLAY) begin
        item.flit = entry.index;
        on_replay.push_back(item);
        continue;
      end
      if (item.kind == INJECT_TRUNCATE) out_truncate = item.position[0];
      else for (int k = 0; k < item.count; k++) flit[item.position[k]] ^= item.value[k];
      if (item.kind == INJECT_CRC) fec_encode(flit);
      entry.must_fail |= item.must_fail;
      entry.must_pass |= item.must_pass;
    end
  endfunction

  // Bytes queued for the replays of a flit, one set for each replay in turn, which then takes its
  // expectations
  function automatic void apply_replay_injections(ref flit_t flit, input tb_flit entry);
    foreach (on_replay[i]) begin
      if (on_replay[i].flit != entry.index) continue;
      for (int k = 0; k < on_replay[i].count; k++) flit[on_replay[i].position[k]] ^= on_replay[i].value[k];
      entry.must_fail = on_replay[i].must_fail;
      entry.must_pass = on_replay[i].must_pass;
      entry.clean_sent = 0;
      on_replay.delete(i);
      return;
    end
  endfunction

  // Choose and seal the next flit to transmit
  function automatic void build_flit();
    dlp_t dlp;
    tb_flit entry;
    bit is_new;
    bit is_replay;
    dlp = '0;
    is_new = 0;
    is_replay = 0;
    entry = null;
    out_truncate = BEATS;
    data_positions.delete();
    for (int b = 0; b < BEATS; b++) out_beat_bytes[b] = 0;
    if (state == ST_INIT1 || state == ST_INIT2) begin
      for (int j = 0; j < FLIT_TLP_BYTES; j++) out_flit[j] = 0;
      dlp.init = 1;
      dlp.seen = (state == ST_INIT2);
    end else if (replay_next >= 0) begin
      entry = replay_q[replay_next];
      is_replay = 1;
      for (int j = 0; j < FLIT_TLP_BYTES; j++) out_flit[j] = entry.bytes[j];
      entry.clean_sent = 1;
      entry.gap_cycles = cycle - entry.sent_cycle;
      entry.sent_cycle = cycle;
      dlp.payload = 1;
      dlp.seq = 10'(entry.index);
      if (lp_trace[port_id]) note($sformatf("port %0d partner: replays payload flit %0d", port_id, entry.index));
      replay_next++;
      if (replay_next >= replay_q.size()) replay_next = -1;
      lp_replayed_flits[port_id]++;
    end else begin
      entry = new();
      entry.index = tx_count;
      entry.sent_cycle = cycle;
      entry.gap_cycles = 0;
      if (tx_count - acked_count < REPLAY_SLOTS && pack_flit(out_flit, entry)) begin
        if (lp_trace[port_id]) note($sformatf("port %0d partner: sends payload flit %0d", port_id, entry.index));
        for (int j = 0; j < FLIT_TLP_BYTES; j++) entry.bytes[j] = out_flit[j];
        dlp.payload = 1;
        dlp.seq = 10'(entry.index);
        tx_count++;
        replay_q.push_back(entry);
        is_new = 1;
      end else begin
        for (int j = 0; j < FLIT_TLP_BYTES; j++) out_flit[j] = 0;
        for (int b = 0; b < BEATS; b++) out_beat_bytes[b] = 0;
      end
    end
    dlp.ack_valid = rx_ack_valid;
    dlp.ack_seq = 10'(rx_expected - 1);
    dlp.nak = rx_nak;
    if (state == ST_UP) advertise(dlp);
    put_dlp(out_flit, dlp);
    seal_flit(out_flit);

    // Byte 238 holds ack sequence bits 8 to 1, so adding two to the sequence changes that byte only
    if (lp_nak_ack_fix[port_id] && state == ST_UP && dlp.ack_valid && dlp.nak) begin
      lp_nak_ack_fix[port_id] = 0;
      out_flit[238] ^= 8'((((int'(dlp.ack_seq) + 2) & 1023) ^ int'(dlp.ack_seq)) >> 1);
    end
    if (is_new) begin
      apply_injections(out_flit, entry);
      entry.clean_sent = !(entry.must_fail || entry.must_pass);
      lp_new_flits[port_id]++;

      // Random corrected data byte. Replays and flits with their own expectation stay as they are,
      // since a replay that a busy fix entry gets Naked can come too late for the store check.
      if (lp_fix_permille[port_id] != 0 && entry.clean_sent && data_positions.size() != 0 &&
          $urandom_range(999) < lp_fix_permille[port_id]) begin
        out_flit[data_positions[$urandom_range(data_positions.size() - 1)]] ^= 8'(1 << $urandom_range(7));
        lp_fixed_flits[port_id]++;
      end
    end else begin
      for (int b = 0; b < BEATS; b++) out_beat_bytes[b] = 0;
      if (is_replay) apply_replay_injections(out_flit, entry);
    end
    if (lp_stuck_byte[port_id] >= 0) out_flit[lp_stuck_byte[port_id]] ^= lp_stuck_mask[port_id];
  endfunction

  // Acknowledge and Nak processing from a good flit of the switch
  function automatic void take_ack(dlp_t dlp);
    int outstanding;
    int count;
    int behind;
    tb_flit entry;
    if (!dlp.ack_valid) return;
    outstanding = int'(tx_count - acked_count);
    count = ((int'(dlp.ack_seq) - int'(acked_count)) & 1023) + 1;
    if (count <= outstanding) begin
      for (int i = 0; i < count; i++) begin
        entry = replay_q.pop_front();
        if (entry.must_fail && !entry.clean_sent)
          fail($sformatf("port %0d: flit %0d with an injected error was acknowledged", port_id, entry.index));
        if (entry.must_pass && !entry.clean_sent) inject_passed_ok[port_id]++;
        foreach (entry.tlps[k]) begin
          if (entry.tlps[k].last_flit == entry.index) begin
            entry.tlps[k].acked = 1;
            entry.tlps[k].t_acked = $realtime;
          end
        end
      end
      acked_count += count;
      last_progress = cycle;
      last_nak_ack = -1;
      if (replay_next >= 0) begin
        replay_next -= count;
        if (replay_next < 0) replay_next = 0;
        if (replay_next >= replay_q.size()) replay_next = -1;
      end
    end else begin
      // Replayed flits carry the Ack of the moment they are sent, so the sequence never goes back
      behind = (int'(acked_count) - 1 - int'(dlp.ack_seq)) & 1023;
      if (behind >= 512)
        fail($sformatf("port %0d: switch acknowledged sequence %0d, which was never sent", port_id, dlp.ack_seq));
      else if (behind != 0)
        fail($sformatf("port %0d: switch Ack went back from %0d to %0d", port_id, (acked_count - 1) & 1023, dlp.ack_seq));
    end
    if (!dlp.nak) return;
    if (int'(dlp.ack_seq) != (int'(acked_count - 1) & 1023) || tx_count == acked_count) return;
    if (int'(dlp.ack_seq) == last_nak_ack && cycle < nak_guard) return;
    entry = replay_q[0];
    if (int'(dlp.ack_seq) == last_nak_ack && nak_replayed) begin
      lp_repeat_naks[port_id]++;
      if (entry.gap_cycles >= STORE_EMPTY_CYCLES)
        fail($sformatf("port %0d: flit %0d rejected again, though its replay came %0d cycles after the copy before",
                       port_id, entry.index, entry.gap_cycles));
    end
    if (!entry.clean_sent) begin
      if (entry.must_fail) inject_failed_ok[port_id]++;
      if (entry.must_pass)
        fail($sformatf("port %0d: flit %0d with a correctable payload error was rejected", port_id, entry.index));
    end
    // The switch discards every flit that went out behind the rejected one, so an error injected
    // there is never judged
    for (int i = 1; i < replay_q.size(); i++)
      if (!replay_q[i].clean_sent)
        fail($sformatf("port %0d: flit %0d with an injected error went out behind rejected flit %0d and was never judged",
                       port_id, replay_q[i].index, entry.index));
    lp_naks[port_id]++;
    replay_next = 0;
    last_progress = cycle;
    last_nak_ack = int'(dlp.ack_seq);
    nak_replayed = 1;
    nak_guard = cycle + 16 * (tx_count - acked_count) + 128;
  endfunction

  function automatic void take_fc(dlp_t dlp);
    int c;
    c = int'(dlp.fc_class);
    if (c == 3) begin
      fail($sformatf("port %0d: flow-control update for class 3", port_id));
      return;
    end
    if (sw_fc_valid[c]) begin
      if (((int'(dlp.fc_hdr) - sw_limit_hdr[c]) & 255) >= 128 || ((int'(dlp.fc_data) - sw_limit_data[c]) & 4095) >= 2048)
        fail($sformatf("port %0d: class %0d credit limit went back (%0d/%0d to %0d/%0d)", port_id, c,
                       sw_limit_hdr[c], sw_limit_data[c], dlp.fc_hdr, dlp.fc_data));
    end
    sw_fc_valid[c] = 1;
    sw_limit_hdr[c] = int'(dlp.fc_hdr);
    sw_limit_data[c] = int'(dlp.fc_data);
    publish_credits();
    if (alloc_check && !sb_loopback &&
        (lp_switch_avail_hdr[port_id][c] > alloc_hdr[port_id][c] || lp_switch_avail_data[port_id][c] > alloc_data[port_id][c]))
      fail($sformatf("port %0d: class %0d advertises %0d/%0d credits against an allocation of %0d/%0d", port_id, c,
                     lp_switch_avail_hdr[port_id][c], lp_switch_avail_data[port_id][c], alloc_hdr[port_id][c], alloc_data[port_id][c]));
  endfunction

  function automatic void check_fc_turn(dlp_t dlp);
    if (!dlp.fc_valid || dlp.fc_class == 2'd3) begin
      for (int c = 0; c < 3; c++) fc_age[c] = 0;
      return;
    end
    for (int c = 0; c < 3; c++) fc_age[c]++;
    fc_age[dlp.fc_class] = 0;
    for (int c = 0; c < 3; c++)
      if (fc_age[c] >= 9) fail($sformatf("port %0d: switch sent no update of class %0d in nine flits", port_id, c));
  endfunction

  function automatic void deliver();
    sb_event item;
    int c;
    int need;
    item = new();
    item.kind = EV_RECEIVED;
    item.port = port_id;
    item.t = $realtime;
    item.bytes = new[rx_tlp.size()];
    foreach (rx_tlp[i]) item.bytes[i] = rx_tlp[i];
    sb_events.push_back(item);
    lp_rx_tlps[port_id]++;

    // UR completions from the switch take no credit
    if (rx_tlp[0] == TYPE_CPL && rx_tlp[7] == 8'h01) return;
    c = class_of(rx_tlp[0]);
    need = data_credits_of(rx_tlp.size() - 16);
    received_hdr[c] += 1;
    received_data[c] += need;
    if (((sent_limit_hdr[c] - received_hdr[c]) & 255) >= 128 || ((sent_limit_data[c] - received_data[c]) & 4095) >= 2048)
      fail($sformatf("port %0d: switch sent class %0d beyond our credits", port_id, c));
    if (lp_hold[port_id][c]) begin
      held_hdr[c] += 1;
      held_data[c] += need;
    end else begin
      returned_hdr[c] += 1;
      returned_data[c] += need;
    end
  endfunction

  // Header and NOP bytes of a flit, from the current extraction state (loopback checks only)
  function automatic bit fix_on_header(const ref flit_t flit, const ref int fix_pos [$]);
    bit header [FLIT_TLP_BYTES];
    int need;
    int done;
    int total;
    need = rx_need;
    done = rx_tlp.size();
    for (int pos = 0; pos < FLIT_TLP_BYTES; pos += 4) begin
      if (need == 0) begin
        if (flit[pos] == TYPE_NOP) begin
          for (int j = 0; j < 4; j++) header[pos + j] = 1;
          continue;
        end
        total = 16 + data_bytes_of(flit[pos], int'({flit[pos + 3][1:0], flit[pos + 2]}));
        need = total;
        done = 0;
      end
      for (int j = 0; j < 4; j++) header[pos + j] = (done + j < 16);
      need -= 4;
      done += 4;
    end
    foreach (fix_pos[i]) if (fix_pos[i] < FLIT_TLP_BYTES && header[fix_pos[i]]) return 1;
    return 0;
  endfunction

  function automatic void extract(const ref flit_t flit);
    int total;
    for (int pos = 0; pos < FLIT_TLP_BYTES; pos += 4) begin
      if (rx_need == 0) begin
        if (flit[pos] == TYPE_NOP) continue;
        if (!known_type(flit[pos])) begin
          fail($sformatf("port %0d: framing error, type %02h at flit byte %0d", port_id, flit[pos], pos));
          return;
        end
        total = 16 + data_bytes_of(flit[pos], int'({flit[pos + 3][1:0], flit[pos + 2]}));
        rx_need = total;
        rx_tlp.delete();
      end
      for (int j = 0; j < 4; j++) rx_tlp.push_back(flit[pos + j]);
      if (in_meas[pos / 16]) meas_out_bytes[port_id] += 4;
      rx_need -= 4;
      if (rx_need == 0) deliver();
    end
  endfunction

  function automatic void receive_flit();
    flit_t flit;
    int fix_pos [$];
    byte unsigned fix_value [$];
    int status;
    bit bad;
    dlp_t dlp;
    int expected;
    flit = in_flit;
    status = fec_decode(flit, fix_pos, fix_value);
    bad = (status == 2) || (flit_crc(flit) != stored_crc(flit));
    dlp = get_dlp(flit);
    if (sb_loopback) begin
      if (!bad && status == 1 && dlp.payload && int'(dlp.seq) == (int'(rx_expected) & 1023) && fix_on_header(flit, fix_pos))
        bad = 1;
    end else if (bad) begin
      fail($sformatf("port %0d: switch sent a flit that fails FEC or CRC", port_id));
    end else if (status == 1) begin
      fail($sformatf("port %0d: switch sent a flit that needed FEC correction", port_id));
    end
    if (!bad && state == ST_UP && !dlp.init && dlp.payload && int'(dlp.seq) == (int'(rx_expected) & 1023)) begin
      if (lp_rx_corrupt[port_id] > 0) begin
        lp_rx_corrupt[port_id]--;
        bad = 1;
      end else if (lp_rx_corrupt_bank[port_id] == int'(dlp.seq[4])) begin
        lp_rx_corrupt_bank[port_id] = -1;
        bad = 1;
      end
    end
    if (lp_trace[port_id])
      note($sformatf("port %0d partner: %s flit seq %0d payload %0d init %0d ack %0d/%0d nak %0d fc %0d:%0d/%0d/%0d",
                     port_id, bad ? "bad" : "good", dlp.seq, dlp.payload, dlp.init, dlp.ack_valid, dlp.ack_seq, dlp.nak,
                     dlp.fc_valid, dlp.fc_class, dlp.fc_hdr, dlp.fc_data));
    if (bad) begin
      lp_rx_bad[port_id]++;
      if (state == ST_UP) rx_nak = 1;
      for (int c = 0; c < 3; c++) fc_age[c] = 0;
      return;
    end

    // Link initialisation. An init flit is an idle flit, so its FC field counts once the switch has
    // reset its data link, and any limit in it belongs to the new link.
    if (dlp.init) begin
      case (state)
        ST_INIT1: if (!lp_hold_init[port_id]) state = dlp.seen ? ST_UP : ST_INIT2;
        ST_INIT2: if (dlp.seen) state = ST_UP;
        ST_UP: begin
          if (!dlp.seen && lp_ignore_restart[port_id]) begin
            lp_restarts_ignored[port_id]++;
            return;
          end
          if (!dlp.seen) link_reset();
          else return;
        end
        default: return;
      endcase
      if (dlp.fc_valid) take_fc(dlp);
      return;
    end
    if (state == ST_INIT1 || state == ST_OFF) return;
    if (state == ST_INIT2) state = ST_UP;

    take_ack(dlp);
    if (dlp.fc_valid) take_fc(dlp);
    check_fc_turn(dlp);
    if (!dlp.payload) return;
    expected = int'(rx_expected) & 1023;
    if (int'(dlp.seq) == expected) begin
      extract(flit);
      lp_rx_flits[port_id]++;
      rx_expected++;
      rx_ack_valid = 1;
      rx_nak = 0;
    end else if (((expected - int'(dlp.seq)) & 1023) > 512) begin
      rx_nak = 1;
    end
  endfunction

  initial begin
    state = ST_OFF;
    cycle = 0;
    out_beat = 0;
    in_beat = 0;
    in_synced = 0;
    replay_next = -1;
    last_nak_ack = -1;
    nak_guard = 0;
    nak_replayed = 0;
    tx_count = 0;
    acked_count = 0;
    last_progress = 0;
    cur_tlp = null;
    cur_offset = 0;
    rx_expected = 0;
    rx_ack_valid = 0;
    rx_nak = 0;
    rx_need = 0;
    fc_turn = 0;
    for (int c = 0; c < 3; c++) begin
      fc_age[c] = 0;
      sw_fc_valid[c] = 0;
      sw_limit_hdr[c] = 0;
      sw_limit_data[c] = 0;
      used_hdr[c] = 0;
      used_data[c] = 0;
      returned_hdr[c] = 0;
      returned_data[c] = 0;
      received_hdr[c] = 0;
      received_data[c] = 0;
      held_hdr[c] = 0;
      held_data[c] = 0;
      sent_limit_hdr[c] = 0;
      sent_limit_data[c] = 0;
    end
    tx_gap = 0;
    rx_valid = 0;
    rx_start = 0;
    rx_data = '0;
    tx_ready = 1;
    ready_q = 1;
    out_truncate = BEATS;
  end

  always @(posedge pclk) begin
    cycle++;

    // Last beat of the previous flit was sampled at this edge
    foreach (ending_sampled[i]) ending_sampled[i].t_last_beat = $realtime;
    ending_sampled.delete();

    // Controls
    if (!lp_enable[port_id]) begin
      if (state != ST_OFF) begin
        state = ST_OFF;
        out_beat = 0;
      end
    end else if (state == ST_OFF) begin
      link_reset();
    end
    if (lp_restart[port_id]) begin
      lp_restart[port_id] = 0;
      if (state != ST_OFF) link_reset();
    end
    for (int c = 0; c < 3; c++) begin
      if (!lp_hold[port_id][c] && held_hdr[c] != 0) begin
        returned_hdr[c] += held_hdr[c];
        returned_data[c] += held_data[c];
        held_hdr[c] = 0;
        held_data[c] = 0;
      end
    end

    // Receive from the switch: a beat is taken when valid and ready are both high
    if (state == ST_OFF) in_synced = 0;

    // Out of DOWN the switch sends a beat in every cycle, since a PHY has nothing to fill a gap with
    if (state != ST_OFF && in_synced && !lp_reset_expected[port_id] && !tx_valid) begin
      // The first gap fails the run, and later ones are only counted so that other errors still show
      if (!tx_gap) begin
        lp_tx_gaps[port_id]++;
        if (lp_tx_gaps[port_id] == 1)
          fail($sformatf("port %0d: pipe_tx_valid low at beat %0d of a flit while the link is out of DOWN", port_id, in_beat));
      end
      tx_gap = 1;
    end else begin
      tx_gap = 0;
    end
    if (state != ST_OFF && tx_valid && ready_q) begin
      if (tx_start) begin
        if (in_beat != 0 && in_synced && !lp_reset_expected[port_id])
          fail($sformatf("port %0d: flit start after %0d beats", port_id, in_beat));
        in_beat = 0;
        in_synced = 1;
      end
      if (in_beat == 0 && !tx_start) begin
        if (in_synced && !lp_reset_expected[port_id]) fail($sformatf("port %0d: beat without a flit start", port_id));
      end else begin
        for (int b = 0; b < 16; b++) in_flit[16 * in_beat + b] = tx_data[8 * b +: 8];
        in_meas[in_beat] = meas_on;
        in_beat++;
        if (in_beat == BEATS) begin
          in_beat = 0;
          receive_flit();
        end
      end
    end

    // Replay timer, held at zero while nothing is outstanding
    if (tx_count == acked_count) begin
      last_progress = cycle;
    end else if (cycle - last_progress >= REPLAY_TIMER_CYCLES) begin
      replay_next = 0;
      last_progress = cycle;
    end

    // Transmit to the switch
    if (meas_on) meas_cycles[port_id]++;
    if (state == ST_OFF) begin
      rx_valid <= 0;
      rx_start <= 0;
    end else if (lp_idle_cycles[port_id] > 0) begin
      lp_idle_cycles[port_id]--;
      rx_valid <= 0;
      rx_start <= 0;
    end else if (lp_gap_permille[port_id] != 0 && $urandom_range(999) < lp_gap_permille[port_id]) begin
      rx_valid <= 0;
      rx_start <= 0;
    end else begin
      if (out_beat == 0) build_flit();
      rx_data <= flit_beat(out_flit, out_beat);
      rx_valid <= 1;
      rx_start <= (out_beat == 0);
      if (meas_on) meas_in_bytes[port_id] += out_beat_bytes[out_beat];
      out_beat++;
      if (out_beat == out_truncate) out_beat = BEATS;
      if (out_beat == BEATS) begin
        out_beat = 0;
        foreach (ending[i]) ending_sampled.push_back(ending[i]);
        ending.delete();
      end
    end
    ready_q = !(lp_ready_gap_permille[port_id] != 0 && $urandom_range(999) < lp_ready_gap_permille[port_id]);
    tx_ready <= ready_q;
    publish_status();
  end

endmodule
