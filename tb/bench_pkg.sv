// Shared codecs, TLP objects, routing model and bench state

`timescale 1ns/1ps

package bench_pkg;

  // Sizes
  localparam int PORTS = 8;
  localparam int FLIT_BYTES = 256;
  localparam int FLIT_TLP_BYTES = 236;
  localparam int BEATS = 16;
  localparam int REPLAY_SLOTS = 32;
  localparam int SEQ_MODULUS = 1024;
  localparam int REPLAY_TIMER_CYCLES = 4096;

  // The unit store holds 32 entries and the top takes a port's one-unit cells at one every two
  // cycles, so a store that takes nothing more is empty about 80 cycles after a flit was dropped.
  // A flit replayed this long after its previous copy finds it empty and must be taken.
  localparam int STORE_EMPTY_CYCLES = 256;

  // Flow-control classes
  localparam int CLASS_P = 0;
  localparam int CLASS_NP = 1;
  localparam int CLASS_C = 2;

  // TLP types
  localparam byte unsigned TYPE_NOP = 8'h00;
  localparam byte unsigned TYPE_MRD = 8'h20;
  localparam byte unsigned TYPE_MWR = 8'h60;
  localparam byte unsigned TYPE_CFGRD = 8'h04;
  localparam byte unsigned TYPE_CFGWR = 8'h44;
  localparam byte unsigned TYPE_CPL = 8'h0A;
  localparam byte unsigned TYPE_CPLD = 8'h4A;
  localparam byte unsigned TYPE_MSG = 8'h30;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_LINK_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_PORT_BASE = 12'h100;
  localparam logic [11:0] REG_PORT_STRIDE = 12'h040;
  localparam logic [11:0] OFS_MEM_BASE_LO = 12'h00;
  localparam logic [11:0] OFS_MEM_BASE_HI = 12'h04;
  localparam logic [11:0] OFS_MEM_LIMIT_LO = 12'h08;
  localparam logic [11:0] OFS_MEM_LIMIT_HI = 12'h0C;
  localparam logic [11:0] OFS_BUS_RANGE = 12'h10;
  localparam logic [11:0] OFS_ALLOC_P = 12'h14;
  localparam logic [11:0] OFS_ALLOC_NP = 12'h18;
  localparam logic [11:0] OFS_ALLOC_C = 12'h1C;
  localparam logic [11:0] OFS_DROP_COUNT = 12'h20;
  localparam logic [11:0] OFS_BAD_FLIT_COUNT = 12'h24;
  localparam logic [11:0] OFS_UR_COUNT = 12'h28;
  localparam logic [31:0] ID_VALUE = 32'h4757_5357;

  // Default receive allocations (header credits, data credits) per class, and their register values
  localparam int DEFAULT_ALLOC_HDR [3] = '{28, 8, 8};
  localparam int DEFAULT_ALLOC_DATA [3] = '{256, 8, 64};
  localparam logic [31:0] DEFAULT_ALLOC_REG [3] = '{32'h0001_001C, 32'h0000_0808, 32'h0000_4008};

  // An idle port shows its partner at most this many free headers in each class
  localparam int RECEIVE_HEADER_CAP = 24;

  typedef byte unsigned flit_t [FLIT_BYTES];
  typedef class bench_lib;
  typedef class tb_tlp;

  // Data link payload, bit 0 of the word is bit 0 of byte 236
  typedef struct packed {
    logic [11:0] fc_data;
    logic [7:0]  fc_hdr;
    logic [1:0]  fc_class;
    logic        fc_valid;
    logic [9:0]  ack_seq;
    logic        nak;
    logic        ack_valid;
    logic        seen;
    logic        init;
    logic        payload;
    logic [9:0]  seq;
  } dlp_t;

  // Error reporting
  int error_count;
  int error_shown;

  function automatic void fail(string message);
    error_count++;
    if (error_shown < 40) begin
      error_shown++;
      $display("[%0t] ERROR: %s", $time, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  // CRC-64 (ECMA-182 polynomial, all-ones start, no reflection, no final XOR)
  localparam logic [63:0] CRC_POLY = 64'h42F0_E1EB_A9EA_3693;
  logic [63:0] crc_table [256];

  // GF(2^8) with polynomial 0x11D
  byte unsigned gf_exp [512];
  int gf_log [256];
  bit tables_ready;

  function automatic void init_tables();
    bench_lib::init_tables();
  endfunction

  function automatic logic [63:0] crc_update(logic [63:0] crc, byte unsigned data);
    return (crc << 8) ^ crc_table[8'(crc[63:56] ^ data)];
  endfunction

  function automatic logic [63:0] flit_crc(const ref flit_t flit);
    return bench_lib::flit_crc(flit);
  endfunction

  function automatic logic [63:0] stored_crc(const ref flit_t flit);
    return bench_lib::stored_crc(flit);
  endfunction

  function automatic byte unsigned gf_mul(byte unsigned a, byte unsigned b);
    if (a == 0 || b == 0) return 0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic byte unsigned gf_div(byte unsigned a, byte unsigned b);
    if (a == 0) return 0;
    return gf_exp[(gf_log[a] - gf_log[b] + 255) % 255];
  endfunction

  // Positions in codeword k: flit bytes 3i+k below 256
  function automatic int codeword_length(int k);
    return (258 - k) / 3;
  endfunction

  // Check bytes sit at the two highest positions of each codeword
  function automatic void fec_encode(ref flit_t flit);
    bench_lib::fec_encode(flit);
  endfunction

  // Returns 0 clean, 1 corrected, 2 uncorrectable; fixed bytes are listed in fix_pos
  function automatic int fec_decode(ref flit_t flit, ref int fix_pos [$], ref byte unsigned fix_value [$]);
    return bench_lib::fec_decode(flit, fix_pos, fix_value);
  endfunction

  function automatic void put_dlp(ref flit_t flit, input dlp_t dlp);
    bench_lib::put_dlp(flit, dlp);
  endfunction

  function automatic dlp_t get_dlp(const ref flit_t flit);
    return bench_lib::get_dlp(flit);
  endfunction

  // CRC then FEC over a flit whose TLP bytes and DLP are in place
  function automatic void seal_flit(ref flit_t flit);
    bench_lib::seal_flit(flit);
  endfunction

  function automatic logic [127:0] flit_beat(const ref flit_t flit, int beat);
    return bench_lib::flit_beat(flit, beat);
  endfunction

  // TLP header fields
  function automatic bit known_type(byte unsigned kind);
    return kind inside {TYPE_MRD, TYPE_MWR, TYPE_CFGRD, TYPE_CFGWR, TYPE_CPL, TYPE_CPLD, TYPE_MSG};
  endfunction

  function automatic int class_of(byte unsigned kind);
    case (kind)
      TYPE_MWR, TYPE_MSG: return CLASS_P;
      TYPE_MRD, TYPE_CFGRD, TYPE_CFGWR: return CLASS_NP;
      default: return CLASS_C;
    endcase
  endfunction

  function automatic bit address_routed(byte unsigned kind);
    return kind == TYPE_MRD || kind == TYPE_MWR;
  endfunction

  function automatic bit id_routed(byte unsigned kind);
    return kind inside {TYPE_CFGRD, TYPE_CFGWR, TYPE_CPL, TYPE_CPLD};
  endfunction

  // Data bytes from the type and the Length field (0 means 1024 DW)
  function automatic int data_bytes_of(byte unsigned kind, int length);
    int dwords;
    dwords = (length == 0) ? 1024 : length;
    case (kind)
      TYPE_MWR, TYPE_CPLD: return 4 * dwords;
      TYPE_CFGWR: return 4;
      default: return 0;
    endcase
  endfunction

  function automatic int data_credits_of(int data_bytes);
    return (data_bytes + 15) / 16;
  endfunction

  // One TLP as it travels, with the bench's bookkeeping
  class tb_tlp;
    byte unsigned bytes [];
    int id;
    byte unsigned kind;
    int cls;
    int data_bytes;
    int src;
    int src_seq;
    int route_dst;
    bit dropped;
    bit strict;
    bit ur_expected;
    bit ur_allowed;
    bit ur_seen;
    bit delivered;
    bit finished;
    bit acked;
    bit sent;
    bit lost;
    longint first_flit;
    longint last_flit;
    realtime t_sent;
    // Beat of its first flit in which the TLP starts
    int first_beat;
    realtime t_acked;
    realtime t_last_beat;
    realtime t_delivered;
    longint delivered_index;
    // Reset of the destination port while the TLP was queued for it, or 0
    realtime t_port_reset;

    function new();
      route_dst = -1;
      strict = 1;
      first_flit = -1;
      last_flit = -1;
    endfunction

    function int length();
      return bytes.size();
    endfunction

    function logic [63:0] address();
      logic [63:0] value;
      for (int b = 0; b < 8; b++) value[8 * b +: 8] = bytes[8 + b];
      return value;
    endfunction

    function string describe();
      return $sformatf("TLP %06h type %02h %0d bytes from port %0d (seq %0d, route %0d, bus %02h)", id, kind, bytes.size(),
                       src, src_seq, route_dst, bytes[8]);
    endfunction
  endclass

  // A payload flit kept by a link partner until it is acknowledged
  class tb_flit;
    byte unsigned bytes [FLIT_TLP_BYTES];
    longint index;
    // Cycle of the latest copy on the wire, and its distance from the copy before
    longint sent_cycle;
    longint gap_cycles;
    tb_tlp tlps [$];
    bit must_fail;
    bit must_pass;
    bit clean_sent;
  endclass

  // Unique 24-bit tags in bytes 4..6 (requester ID and tag)
  int next_id;

  function automatic tb_tlp make_tlp(byte unsigned kind, int data_bytes, logic [63:0] route_field);
    return bench_lib::make_tlp(kind, data_bytes, route_field);
  endfunction

  // Receive allocation of the switch per port and class, for the advertisement checks
  int alloc_hdr [PORTS][3];
  int alloc_data [PORTS][3];
  bit alloc_check;

  // Routing configuration as written over APB
  int cfg_upstream;
  logic [63:0] cfg_base [PORTS];
  logic [63:0] cfg_limit [PORTS];
  byte unsigned cfg_secondary [PORTS];
  byte unsigned cfg_subordinate [PORTS];

  function automatic void config_defaults();
    bench_lib::config_defaults();
  endfunction

  // Egress port before the drop checks; -1 when nothing matches from the upstream port
  function automatic int route_of(int src, byte unsigned kind, logic [63:0] address, byte unsigned bus);
    return bench_lib::route_of(src, kind, address, bus);
  endfunction

  function automatic int route_tlp(tb_tlp tlp);
    return route_of(tlp.src, tlp.kind, tlp.address(), tlp.bytes[8]);
  endfunction

  // An address that reaches dst from src, or 0 when there is none
  function automatic bit address_for(int src, int dst, output logic [63:0] address);
    return bench_lib::address_for(src, dst, address);
  endfunction

  // A target ID (bus in [15:8]) that reaches dst from src, or 0 when there is none
  function automatic bit target_for(int src, int dst, output logic [15:0] target);
    return bench_lib::target_for(src, dst, target);
  endfunction

  // A TLP of the given type from src to dst; null when dst cannot be reached that way
  function automatic tb_tlp make_routed(int src, int dst, byte unsigned kind, int data_bytes);
    return bench_lib::make_routed(src, dst, kind, data_bytes);
  endfunction

  // Link partner controls, one entry per PIPE port
  tb_tlp lp_queue [PORTS][$];
  bit lp_enable [PORTS];
  bit lp_hold_init [PORTS];
  bit lp_restart [PORTS];
  int lp_gap_permille [PORTS];
  bit lp_trace [PORTS];
  int lp_ready_gap_permille [PORTS];
  int lp_lead_nops [PORTS];
  int lp_idle_cycles [PORTS];
  int lp_buffer_hdr [PORTS][3];
  int lp_buffer_data [PORTS][3];
  bit lp_hold [PORTS][3];
  int lp_rx_corrupt [PORTS];
  // Reject the next in-order payload flit of the switch whose sequence number has bit 4 equal to this
  int lp_rx_corrupt_bank [PORTS];
  bit lp_reset_expected [PORTS];
  int lp_fc_next [PORTS];
  // Correct the next flit with Nak set after a single-byte error in byte 238 that puts its raw
  // ack sequence two ahead of the true one
  bit lp_nak_ack_fix [PORTS];
  // Stay up when the switch restarts its link, and count the init flits that would have reset it
  bit lp_ignore_restart [PORTS];
  longint lp_restarts_ignored [PORTS];
  // XOR applied to one byte of every flit after sealing, as a stuck lane bit would (-1: none)
  int lp_stuck_byte [PORTS];
  byte unsigned lp_stuck_mask [PORTS];
  // Share of new payload flits, per mille, with one TLP data byte flipped after sealing, which the
  // FEC corrects; the switch may take the flit or Nak it when its byte-fix entries are in use
  int lp_fix_permille [PORTS];

  // Link partner status
  int lp_state [PORTS];
  int lp_out_beat [PORTS];
  longint lp_sent_tlps [PORTS];
  bit lp_busy [PORTS];
  int lp_unacked [PORTS];
  longint lp_new_flits [PORTS];
  longint lp_replayed_flits [PORTS];
  longint lp_naks [PORTS];
  longint lp_repeat_naks [PORTS];
  longint lp_rx_bad [PORTS];
  longint lp_rx_tlps [PORTS];
  longint lp_rx_flits [PORTS];
  longint lp_link_resets [PORTS];
  int lp_switch_avail_hdr [PORTS][3];
  int lp_switch_avail_data [PORTS][3];
  bit lp_switch_fc_valid [PORTS][3];
  longint lp_held_tlps [PORTS][3];
  longint lp_tx_gaps [PORTS];
  longint lp_fixed_flits [PORTS];

  // Error injection on the first transmission of a new payload flit
  localparam int INJECT_CRC = 0;
  localparam int INJECT_FIX = 1;
  localparam int INJECT_TRUNCATE = 2;
  // Damaged bytes for a replay of the flit instead of its first copy
  localparam int INJECT_REPLAY = 3;

  typedef struct {
    longint flit;
    int kind;
    int position [3];
    byte unsigned value [3];
    int count;
    bit must_fail;
    bit must_pass;
  } inject_t;

  inject_t lp_inject [PORTS][$];

  // Flits that were sent with an injected error and are still tracked
  longint inject_failed_ok [PORTS];
  longint inject_passed_ok [PORTS];

  // Traffic generator settings
  localparam int GEN_OFF = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_MIXED = 2;
  localparam int GEN_FIXED = 3;
  localparam int GEN_RANDOM = 4;

  int gen_mode [PORTS];
  int gen_remaining [PORTS];
  int gen_depth [PORTS];
  byte unsigned gen_kind [PORTS];
  int gen_data_bytes [PORTS];
  int gen_dst [PORTS];
  int gen_dst_mask [PORTS];
  longint gen_count [PORTS];
  // Share of GEN_RANDOM TLPs with 65 to 1,024 DW of data, the others having 1 to 64
  int gen_long_permille;
  // Share of GEN_RANDOM TLPs, per mille, that are MWr or MRd the switch drops: from the upstream
  // port to an address that no window holds, from a downstream port to its own window
  int gen_drop_permille;

  // Throughput window
  bit meas_on;
  longint meas_in_bytes [PORTS];
  longint meas_out_bytes [PORTS];
  longint meas_cycles [PORTS];

  // Scoreboard events
  localparam int EV_SENT = 0;
  localparam int EV_RECEIVED = 1;
  localparam int EV_LOST = 2;
  localparam int EV_LINK_RESET = 3;

  class sb_event;
    int kind;
    int port;
    tb_tlp tlp;
    byte unsigned bytes [];
    realtime t;
  endclass

  sb_event sb_events [$];

  function automatic void post(int kind, int port, tb_tlp tlp);
    sb_event event_item;
    event_item = new();
    event_item.kind = kind;
    event_item.port = port;
    event_item.tlp = tlp;
    event_item.t = $realtime;
    sb_events.push_back(event_item);
  endfunction

  // Sideband splice log for the latency run
  typedef struct {
    realtime t;
    int port;
    int cls;
    int count;
  } enq_record_t;

  enq_record_t enq_log [$];
  bit enq_log_on;

  // Scoreboard status
  int sb_strict_pending;
  bit sb_armed;
  bit sb_enq_order_check;
  bit sb_loopback;
  longint sb_drop_strict [PORTS];
  longint sb_drop_maybe [PORTS];
  longint sb_ur_strict [PORTS];
  longint sb_ur_maybe [PORTS];
  longint sb_delivered;

  // Known-answer vectors of the reference model for the bench's own CRC and FEC
  logic [127:0] vectors [0:8191];

  function automatic void check_codec_vectors();
    bench_lib::check_codec_vectors();
  endfunction

  // UR completion that answers a dropped request, as the bench expects it on the ingress port
  function automatic void ur_header(const ref byte unsigned request [], input int port, ref byte unsigned header [16]);
    bench_lib::ur_header(request, port, header);
  endfunction

  // Known-answer vectors of the reference model for the bench's routing, drop and UR rules
  function automatic void check_route_vectors();
    bench_lib::check_route_vectors();
  endfunction

  real core_period_ns = 1.0;

  // Free header credits that a partner sees once everything has left
  function automatic int idle_hdr_credits(int port, int cls);
    return (alloc_hdr[port][cls] < RECEIVE_HEADER_CAP) ? alloc_hdr[port][cls] : RECEIVE_HEADER_CAP;
  endfunction

  // Each partner's view of the switch credits once everything has left: the whole data allocation
  // and the header allocation up to the receive header cap
  function automatic void check_credits(logic [7:0] mask, string what);
    bench_lib::check_credits(mask, what);
  endfunction

  function automatic void report_busy();
    bench_lib::report_busy();
  endfunction

  function automatic void reset_state();
    bench_lib::reset_state();
  endfunction

  // Bodies of the larger functions, kept out of line so that every call site stays small
  class bench_lib;
    static function void check_credits(logic [7:0] mask, string what);
      for (int p = 0; p < PORTS; p++) begin
        if (!mask[p]) continue;
        for (int c = 0; c < 3; c++) begin
          if (!lp_switch_fc_valid[p][c] || lp_switch_avail_hdr[p][c] != idle_hdr_credits(p, c) ||
              lp_switch_avail_data[p][c] != alloc_data[p][c])
            fail($sformatf("%s: port %0d class %0d has %0d/%0d credits after traffic, expected %0d/%0d (allocation %0d/%0d)",
                           what, p, c, lp_switch_avail_hdr[p][c], lp_switch_avail_data[p][c], idle_hdr_credits(p, c),
                           alloc_data[p][c], alloc_hdr[p][c], alloc_data[p][c]));
        end
      end
    endfunction

    static function void report_busy();
      for (int p = 0; p < PORTS; p++)
        if (lp_busy[p] || lp_queue[p].size() != 0)
          note($sformatf("  port %0d: state %0d, %0d queued, %0d unacknowledged, switch credits %0d/%0d %0d/%0d %0d/%0d",
                         p, lp_state[p], lp_queue[p].size(), lp_unacked[p], lp_switch_avail_hdr[p][0],
                         lp_switch_avail_data[p][0], lp_switch_avail_hdr[p][1], lp_switch_avail_data[p][1],
                         lp_switch_avail_hdr[p][2], lp_switch_avail_data[p][2]));
    endfunction

      static function void init_tables();
      logic [63:0] value;
      int x;
      if (tables_ready) return;
      for (int i = 0; i < 256; i++) begin
        value = 64'(i) << 56;
        for (int b = 0; b < 8; b++) value = value[63] ? ((value << 1) ^ CRC_POLY) : (value << 1);
        crc_table[i] = value;
      end
      x = 1;
      for (int i = 0; i < 255; i++) begin
        gf_exp[i] = 8'(x);
        gf_exp[i + 255] = 8'(x);
        gf_log[x] = i;
        x = x << 1;
        if ((x & 'h100) != 0) x = x ^ 'h11D;
      end
      gf_exp[510] = gf_exp[0];
      gf_exp[511] = gf_exp[1];
      gf_log[0] = -1;
      tables_ready = 1;
    endfunction

      static function logic [63:0] flit_crc(const ref flit_t flit);
      logic [63:0] crc;
      crc = '1;
      for (int j = 0; j < 242; j++) crc = crc_update(crc, flit[j]);
      return crc;
    endfunction

      static function logic [63:0] stored_crc(const ref flit_t flit);
      logic [63:0] crc;
      for (int b = 0; b < 8; b++) crc[63 - 8 * b -: 8] = flit[242 + b];
      return crc;
    endfunction

      static function void fec_encode(ref flit_t flit);
      int n;
      int p;
      int q;
      byte unsigned s0;
      byte unsigned s1;
      byte unsigned x;
      for (int k = 0; k < 3; k++) begin
        n = codeword_length(k);
        p = n - 2;
        q = n - 1;
        s0 = 0;
        s1 = 0;
        for (int i = 0; i < p; i++) begin
          s0 = s0 ^ flit[3 * i + k];
          s1 = s1 ^ gf_mul(flit[3 * i + k], gf_exp[i]);
        end
        x = gf_div(s1 ^ gf_mul(s0, gf_exp[q]), gf_exp[p] ^ gf_exp[q]);
        flit[3 * p + k] = x;
        flit[3 * q + k] = s0 ^ x;
      end
    endfunction

      static function int fec_decode(ref flit_t flit, ref int fix_pos [$], ref byte unsigned fix_value [$]);
      int n;
      int i;
      int status;
      byte unsigned s0;
      byte unsigned s1;
      status = 0;
      fix_pos.delete();
      fix_value.delete();
      for (int k = 0; k < 3; k++) begin
        n = codeword_length(k);
        s0 = 0;
        s1 = 0;
        for (int c = 0; c < n; c++) begin
          s0 = s0 ^ flit[3 * c + k];
          s1 = s1 ^ gf_mul(flit[3 * c + k], gf_exp[c]);
        end
        if (s0 == 0 && s1 == 0) continue;
        if (s0 != 0 && s1 != 0) begin
          i = (gf_log[s1] - gf_log[s0] + 255) % 255;
          if (i < n) begin
            flit[3 * i + k] = flit[3 * i + k] ^ s0;
            fix_pos.push_back(3 * i + k);
            fix_value.push_back(s0);
            if (status == 0) status = 1;
            continue;
          end
        end
        status = 2;
      end
      return status;
    endfunction

      static function void put_dlp(ref flit_t flit, input dlp_t dlp);
      logic [47:0] word;
      word = dlp;
      for (int b = 0; b < 6; b++) flit[236 + b] = word[8 * b +: 8];
    endfunction

      static function dlp_t get_dlp(const ref flit_t flit);
      logic [47:0] word;
      for (int b = 0; b < 6; b++) word[8 * b +: 8] = flit[236 + b];
      return dlp_t'(word);
    endfunction

      static function void seal_flit(ref flit_t flit);
      logic [63:0] crc;
      crc = flit_crc(flit);
      for (int b = 0; b < 8; b++) flit[242 + b] = crc[63 - 8 * b -: 8];
      fec_encode(flit);
    endfunction

      static function logic [127:0] flit_beat(const ref flit_t flit, int beat);
      logic [127:0] word;
      for (int b = 0; b < 16; b++) word[8 * b +: 8] = flit[16 * beat + b];
      return word;
    endfunction

      static function tb_tlp make_tlp(byte unsigned kind, int data_bytes, logic [63:0] route_field);
      tb_tlp tlp;
      int length_dw;
      tlp = new();
      tlp.id = next_id;
      next_id = (next_id + 1) & 24'hFF_FFFF;
      if (next_id == 0) next_id = 1;
      tlp.kind = kind;
      tlp.cls = class_of(kind);
      if (kind == TYPE_CFGWR) data_bytes = 4;
      if (!(kind == TYPE_MWR || kind == TYPE_CPLD || kind == TYPE_CFGWR)) data_bytes = 0;
      tlp.data_bytes = data_bytes;
      tlp.bytes = new[16 + data_bytes];
      case (kind)
        TYPE_MWR, TYPE_CPLD: length_dw = (data_bytes / 4) % 1024;
        TYPE_MRD: length_dw = 16;
        TYPE_CFGRD, TYPE_CFGWR: length_dw = 1;
        default: length_dw = 0;
      endcase
      tlp.bytes[0] = kind;
      tlp.bytes[1] = 0;
      tlp.bytes[2] = length_dw[7:0];
      tlp.bytes[3] = 8'(length_dw[9:8]);
      tlp.bytes[4] = tlp.id[23:16];
      tlp.bytes[5] = tlp.id[15:8];
      tlp.bytes[6] = tlp.id[7:0];
      tlp.bytes[7] = (kind == TYPE_CPL || kind == TYPE_CPLD) ? 8'h00 : 8'hFF;
      if (address_routed(kind)) begin
        for (int b = 0; b < 8; b++) tlp.bytes[8 + b] = route_field[8 * b +: 8];
      end else if (id_routed(kind)) begin
        tlp.bytes[8] = route_field[15:8];
        tlp.bytes[9] = route_field[7:0];
        tlp.bytes[10] = 8'h00;
        tlp.bytes[11] = (kind == TYPE_CPL || kind == TYPE_CPLD) ? 8'h01 : 8'h00;
        for (int b = 12; b < 16; b++) tlp.bytes[b] = 0;
      end else begin
        for (int b = 8; b < 16; b++) tlp.bytes[b] = 0;
      end
      for (int b = 16; b < 16 + data_bytes; b++) tlp.bytes[b] = 8'($urandom);
      return tlp;
    endfunction

      static function void config_defaults();
      cfg_upstream = 0;
      for (int p = 0; p < PORTS; p++) begin
        cfg_base[p] = '1;
        cfg_limit[p] = '0;
        cfg_secondary[p] = 8'hFF;
        cfg_subordinate[p] = 8'h00;
        for (int c = 0; c < 3; c++) begin
          alloc_hdr[p][c] = DEFAULT_ALLOC_HDR[c];
          alloc_data[p][c] = DEFAULT_ALLOC_DATA[c];
        end
      end
    endfunction

      static function int route_of(int src, byte unsigned kind, logic [63:0] address, byte unsigned bus);
      if (address_routed(kind)) begin
        for (int d = 0; d < PORTS; d++)
          // windows are compared in 1 MB granules, on address bits 63 to 20
          if (d != cfg_upstream && cfg_base[d][63:20] <= address[63:20] && address[63:20] <= cfg_limit[d][63:20]) return d;
      end else if (id_routed(kind)) begin
        for (int d = 0; d < PORTS; d++)
          if (d != cfg_upstream && cfg_secondary[d] <= bus && bus <= cfg_subordinate[d]) return d;
      end else begin
        return cfg_upstream;
      end
      return (src == cfg_upstream) ? -1 : cfg_upstream;
    endfunction

      static function bit address_for(int src, int dst, output logic [63:0] address);
      logic [63:0] span;
      address = 0;
      if (dst == src) return 0;
      for (int attempt = 0; attempt < 8; attempt++) begin
        if (dst == cfg_upstream) begin
          address = {8'hE0 | 8'($urandom_range(15)), 24'($urandom), 32'($urandom)} & ~64'h3;
        end else begin
          if (cfg_base[dst][63:20] > cfg_limit[dst][63:20]) return 0;
          span = cfg_limit[dst] - cfg_base[dst];
          case (attempt % 4)
            0: address = cfg_base[dst] + ((span > 64'hFFFF) ? 64'($urandom_range(16'hFFFF)) : 64'd0);
            1: address = cfg_base[dst];
            2: address = cfg_limit[dst];
            default: address = cfg_base[dst] + span / 2;
          endcase
        end
        if (route_of(src, TYPE_MWR, address, 0) == dst) return 1;
      end
      return 0;
    endfunction

      static function bit target_for(int src, int dst, output logic [15:0] target);
      byte unsigned bus;
      byte unsigned buses [$];
      target = 0;
      if (dst == src) return 0;
      for (int attempt = 0; attempt < 8; attempt++) begin
        if (dst == cfg_upstream) begin
          bus = 8'($urandom);
        end else begin
          if (cfg_secondary[dst] > cfg_subordinate[dst]) return 0;
          bus = 8'(cfg_secondary[dst] + $urandom_range(cfg_subordinate[dst] - cfg_secondary[dst]));
        end
        target = {bus, 8'($urandom)};
        if (route_of(src, TYPE_CPL, 0, bus) == dst) return 1;
      end

      // Every draw can miss (an upstream target falls in the downstream ranges 44% of the time at
      // the ranges that config_bus_ranges sets), so pick from every bus that routes to dst
      for (int candidate = 0; candidate < 256; candidate++)
        if (route_of(src, TYPE_CPL, 0, 8'(candidate)) == dst) buses.push_back(8'(candidate));
      if (buses.size() == 0) return 0;
      target = {buses[$urandom_range(buses.size() - 1)], 8'($urandom)};
      return 1;
    endfunction

      static function tb_tlp make_routed(int src, int dst, byte unsigned kind, int data_bytes);
      logic [63:0] address;
      logic [15:0] target;
      tb_tlp tlp;
      if (address_routed(kind)) begin
        if (!address_for(src, dst, address)) return null;
        tlp = make_tlp(kind, data_bytes, address);
      end else if (id_routed(kind)) begin
        if (!target_for(src, dst, target)) return null;
        tlp = make_tlp(kind, data_bytes, 64'(target));
      end else begin
        if (dst != cfg_upstream || src == cfg_upstream) return null;
        tlp = make_tlp(kind, 0, 0);
      end
      tlp.src = src;
      return tlp;
    endfunction

      static function void check_codec_vectors();
      int records;
      int length;
      int base;
      int failures;
      flit_t flit;
      flit_t expected;
      int fix_pos [$];
      byte unsigned fix_value [$];
      int status;
      logic [63:0] crc;
      failures = 0;
      $readmemh("tests/cases/crc_vectors.hex", vectors);
      records = int'(vectors[0][63:32]);
      length = int'(vectors[0][31:0]);
      if (records == 0) fail("no CRC vectors read");
      for (int r = 0; r < records; r++) begin
        base = 1 + r * length;
        for (int j = 0; j < FLIT_BYTES; j++) flit[j] = vectors[base + 1 + j / 16][8 * (j % 16) +: 8];
        crc = flit_crc(flit);
        if (crc != vectors[base][63:0]) failures++;
      end
      $readmemh("tests/cases/fec_vectors.hex", vectors);
      records = int'(vectors[0][63:32]);
      length = int'(vectors[0][31:0]);
      if (records == 0) fail("no FEC vectors read");
      for (int r = 0; r < records; r++) begin
        base = 1 + r * length;
        for (int j = 0; j < FLIT_BYTES; j++) begin
          flit[j] = vectors[base + 1 + j / 16][8 * (j % 16) +: 8];
          expected[j] = vectors[base + 17 + j / 16][8 * (j % 16) +: 8];
        end
        if (vectors[base][7:0] == 0) begin
          fec_encode(flit);
          if (flit != expected) failures++;
        end else begin
          status = fec_decode(flit, fix_pos, fix_value);
          if ((vectors[base][7:0] == 2) != (status == 2)) failures++;
          if (flit != expected) failures++;
          if ((status != 2 && flit_crc(flit) == stored_crc(flit)) != vectors[base][17]) failures++;
        end
      end
      if (failures != 0) fail($sformatf("bench CRC/FEC disagrees with %0d known-answer vectors", failures));
      else note("bench CRC and FEC match the known-answer vectors");
    endfunction

      static function void ur_header(const ref byte unsigned request [], input int port, ref byte unsigned header [16]);
      for (int b = 0; b < 16; b++) header[b] = 0;
      header[0] = TYPE_CPL;
      header[4] = request[4];
      header[5] = request[5];
      header[6] = request[6];
      header[7] = 8'h01;
      header[8] = request[4];
      header[9] = request[5];
      header[10] = 8'(port);
    endfunction

      static function void check_route_vectors();
      int records;
      int length;
      int base;
      int failures;
      int completer;
      int src;
      int dst;
      bit drop;
      bit ur;
      logic [7:0] link;
      byte unsigned request [];
      byte unsigned expected [16];
      logic [127:0] word;
      failures = 0;
      completer = 0;
      $readmemh("tests/cases/route_vectors.hex", vectors);
      records = int'(vectors[0][63:32]);
      length = int'(vectors[0][31:0]);
      if (records == 0) fail("no routing vectors read");
      request = new[16];
      for (int r = 0; r < records; r++) begin
        base = 1 + r * length;
        word = vectors[base];
        src = int'(word[2:0]);
        cfg_upstream = int'(word[6:4]);
        link = word[15:8];
        for (int p = 0; p < PORTS; p++) begin
          cfg_base[p] = vectors[base + 1 + p][63:0];
          cfg_limit[p] = vectors[base + 1 + p][127:64];
          cfg_secondary[p] = vectors[base + 9][16 * p +: 8];
          cfg_subordinate[p] = vectors[base + 9][16 * p + 8 +: 8];
        end
        for (int b = 0; b < 16; b++) request[b] = vectors[base + 10][8 * b +: 8];
        dst = route_of(src, request[0], {request[15], request[14], request[13], request[12], request[11], request[10],
                                         request[9], request[8]}, request[8]);
        drop = (dst < 0) || (dst == src) || !link[dst < 0 ? 0 : dst];
        ur = drop && class_of(request[0]) == CLASS_NP;
        if (drop != word[19] || ur != word[20] || class_of(request[0]) != int'(word[22:21]) ||
            (!drop && dst != int'(word[18:16]))) begin
          failures++;
          if (failures <= 3) note($sformatf("route vector %0d: bench gives port %0d drop %0d, model %0d drop %0d", r, dst, drop,
                                            word[18:16], word[19]));
        end
        if (ur) begin
          ur_header(request, src, expected);
          for (int b = 0; b < 16; b++) begin
            if (expected[b] == vectors[base + 11][8 * b +: 8]) continue;
            if (b == 10 || b == 11) completer++;
            else failures++;
            break;
          end
        end
      end
      config_defaults();
      if (completer != 0)
        fail($sformatf("%0d UR vectors place the completer port in byte 11; the specification places it in byte 10",
                       completer));
      if (failures != 0) fail($sformatf("bench routing disagrees with %0d known-answer vectors", failures));
      else note($sformatf("bench routing matches %0d known-answer vectors", records));
    endfunction

    // Every shared variable is set here, since a simulation may start from random values
    static function void reset_state();
      error_count = 0;
      error_shown = 0;
      tables_ready = 0;
      init_tables();
      config_defaults();
      next_id = 1;
      for (int p = 0; p < PORTS; p++) begin
        lp_queue[p].delete();
        lp_inject[p].delete();
        lp_enable[p] = 0;
        lp_hold_init[p] = 0;
        lp_restart[p] = 0;
        lp_gap_permille[p] = 0;
        lp_trace[p] = 0;
        lp_ready_gap_permille[p] = 0;
        lp_lead_nops[p] = 0;
        lp_idle_cycles[p] = 0;
        lp_rx_corrupt[p] = 0;
        lp_rx_corrupt_bank[p] = -1;
        lp_reset_expected[p] = 0;
        lp_fc_next[p] = -1;
        lp_nak_ack_fix[p] = 0;
        lp_ignore_restart[p] = 0;
        lp_restarts_ignored[p] = 0;
        lp_stuck_byte[p] = -1;
        lp_stuck_mask[p] = 0;
        lp_fix_permille[p] = 0;
        lp_tx_gaps[p] = 0;
        lp_fixed_flits[p] = 0;
        lp_state[p] = 0;
        lp_out_beat[p] = 0;
        lp_sent_tlps[p] = 0;
        lp_busy[p] = 0;
        lp_unacked[p] = 0;
        lp_new_flits[p] = 0;
        lp_replayed_flits[p] = 0;
        lp_naks[p] = 0;
        lp_repeat_naks[p] = 0;
        lp_rx_bad[p] = 0;
        lp_rx_tlps[p] = 0;
        lp_rx_flits[p] = 0;
        lp_link_resets[p] = 0;
        inject_failed_ok[p] = 0;
        inject_passed_ok[p] = 0;
        meas_in_bytes[p] = 0;
        meas_out_bytes[p] = 0;
        meas_cycles[p] = 0;
        sb_drop_strict[p] = 0;
        sb_drop_maybe[p] = 0;
        sb_ur_strict[p] = 0;
        sb_ur_maybe[p] = 0;
        for (int c = 0; c < 3; c++) begin
          lp_buffer_hdr[p][c] = 64;
          lp_buffer_data[p][c] = 1024;
          lp_hold[p][c] = 0;
          lp_switch_avail_hdr[p][c] = 0;
          lp_switch_avail_data[p][c] = 0;
          lp_switch_fc_valid[p][c] = 0;
          lp_held_tlps[p][c] = 0;
        end
        gen_mode[p] = GEN_OFF;
        gen_remaining[p] = 0;
        gen_depth[p] = 4;
        gen_kind[p] = TYPE_MWR;
        gen_data_bytes[p] = 4;
        gen_dst[p] = -1;
        gen_dst_mask[p] = 8'hFF;
        gen_count[p] = 0;
      end
      alloc_check = 1;
      meas_on = 0;
      sb_events.delete();
      enq_log.delete();
      enq_log_on = 0;
      sb_strict_pending = 0;
      sb_armed = 0;
      sb_enq_order_check = 0;
      sb_loopback = 0;
      sb_delivered = 0;
    endfunction
  endclass

endpackage
