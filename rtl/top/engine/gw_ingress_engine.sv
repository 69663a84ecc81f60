// Ingress side of one port. Announced cells are requested from the shared buffer in order, the
// header unit of each TLP is routed, and every granted cell then passes one in-order stage that
// links it into its TLP, writes its descriptor, keeps checkpoints at flit boundaries and builds
// one list per destination queue for each of the two flit tags. The queue control keeps a copy
// of every list. A good verdict records its byte fixes and hands the tag to the commit engine,
// which releases the tag's lists to the queue control. A bad verdict frees every cell after the
// oldest checkpoint and restores the open TLP from it.
module gw_ingress_engine
  import gw_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             checks_enable,
  input  logic             port_reset,

  // partition
  input  logic             ing_cell_valid,
  input  logic [1:0]       ing_cell_units,
  input  logic             ing_cell_first,
  input  logic             ing_cell_last,
  input  logic [4:0]       ing_cell_seq,
  input  logic             ing_cell_ckpt,
  input  logic             ing_cell_flit,
  input  logic             ing_cell_resent,
  output logic             ing_grant,
  input  logic             ing_valid,
  input  logic [127:0]     ing_data,
  input  logic             ing_verdict_valid,
  input  logic [105:0]     ing_verdict_word,
  output logic             egr_ur_valid,
  output logic [15:0]      egr_ur_requester,
  output logic [7:0]       egr_ur_tag,
  input  logic             egr_ur_done,
  output logic [1:0]       cfg_fix_release,

  // shared buffer
  output logic             wr_req,
  output logic [1:0]       wr_req_units,
  output logic [1:0]       wr_req_quad,
  output logic             wr_req_any,
  output logic             wr_next,
  output logic [1:0]       wr_next_units,
  input  logic             wr_grant,
  input  logic [9:0]       wr_grant_cell,
  input  logic [1:0]       wr_grant_rot,
  output logic [127:0]     wr_data,
  output logic             wr_data_valid,
  output logic             free_valid,
  output logic [9:0]       free_cell,
  input  logic             free_ready,

  // descriptor store
  output logic             desc_write_valid,
  output logic [9:0]       desc_write_cell,
  output logic [5:0]       desc_write_groups,
  output logic [63:0]      desc_write_data,
  input  logic             desc_write_ack,
  output logic             desc_link_valid,
  output logic [9:0]       desc_link_cell,
  output logic [9:0]       desc_link_next,
  input  logic             desc_link_ack,
  output logic             desc_read_valid,
  output logic [9:0]       desc_read_cell,
  input  logic             desc_read_ack,
  input  logic             desc_read_data_valid,
  input  logic [9:0]       desc_read_next,
  input  logic             desc_read_last,
  input  logic [40:0]      desc_read_first,

  // queue control
  output logic             list_append_valid,
  output logic             list_append_tag,
  output logic [4:0]       list_append_target,
  output logic [9:0]       list_append_head,
  output logic [9:0]       list_append_tail,
  output logic [8:0]       list_append_credits,
  output logic [1:0]       list_clear,
  output logic             list_commit,
  output logic             list_commit_tag,
  input  logic             list_pending,
  output logic             drop_valid,
  output logic [1:0]       drop_class,
  output logic [8:0]       drop_credits,
  output logic             drop_event,
  output logic             ur_event,
  output logic             bad_verdict,
  output logic             ingress_clean,
  input  logic [2:0]       cfg_upstream,
  input  logic [7:0][63:20] cfg_mem_base,
  input  logic [7:0][63:20] cfg_mem_limit,
  input  logic [7:0][7:0]  cfg_bus_sec,
  input  logic [7:0][7:0]  cfg_bus_sub,
  input  logic [7:0]       link_up,

  // byte-fix entries 2*PORT and 2*PORT+1
  output logic [1:0][44:0] fix_entry,
  output logic             fix_busy,
  input  logic [1:0]       fix_release
);

  localparam logic [2:0] OWN_PORT = 3'(PORT);
  localparam int CELL_DEPTH = 10;
  localparam int ANNOUNCED = 5;

  // descriptor field groups, one write mask bit each
  localparam logic [5:0] GROUP_NEXT = 6'b000001;
  localparam logic [5:0] GROUP_CELL = 6'b000010;
  localparam logic [5:0] GROUP_FIX = 6'b000100;
  localparam logic [5:0] GROUP_FIRST = 6'b001000;
  localparam logic [5:0] GROUP_COUNTS = 6'b010000;
  localparam logic [5:0] GROUP_SPARE = 6'b100000;

  typedef struct packed {
    logic [1:0] units;
    logic       first;
    logic       last;
    logic [4:0] seq;
    logic       ckpt;
    logic       flit;
  } cell_info_t;

  typedef struct packed {
    logic [9:0] address;
    logic [1:0] rot;
    cell_info_t info;
  } cell_event_t;

  typedef struct packed {
    logic        drop;
    logic [2:0]  egress;
    logic [1:0]  tlp_class;
    logic [8:0]  credits;
    logic [15:0] requester;
    logic [7:0]  tag;
  } route_t;

  typedef struct packed {
    logic       good;
    logic       tag;
    logic [1:0] fix_valid;
    logic [4:0] fix_seq0;
    logic [4:0] fix_seq1;
    logic       fix_entry0;
    logic       fix_entry1;
    logic       restart;
    logic [4:0] mark;
  } verdict_event_t;

  typedef struct packed {
    logic       open;
    logic [9:0] head;
    logic [9:0] tail;
    logic       drop;
    logic [2:0] egress;
    logic [1:0] tlp_class;
    logic [8:0] credits;
  } tlp_state_t;

  function automatic logic [63:0] descriptor(
    input logic [9:0]  next,
    input logic [1:0]  rot,
    input logic [1:0]  units,
    input logic        last,
    input logic [4:0]  fix,
    input logic [8:0]  credits,
    input logic [1:0]  tlp_class,
    input logic [15:0] counts,
    input logic [13:0] spare
  );
    return {spare, counts, tlp_class, credits, OWN_PORT, fix, last, units, rot, next};
  endfunction

  // Spare bits of a first descriptor: the TLP's last cell and egress port, or for a dropped
  // TLP its UR flag and tag (the requester then sits in the counts field).
  function automatic logic [13:0] spare_bits(
    input logic       drop,
    input logic [2:0] egress,
    input logic [9:0] last_cell,
    input logic       ur,
    input logic [7:0] ur_tag
  );
    return drop ? {1'b1, ur, 4'd0, ur_tag} : {1'b0, egress, last_cell};
  endfunction

  // input registers
  logic        cell_valid_q;
  cell_info_t  cell_info_q;
  logic        cell_resent_q;
  logic        unit_valid_q;
  logic [127:0] unit_data_q;
  logic        verdict_valid_q;
  logic [105:0] verdict_word_q;
  logic        ur_done_q;

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid_q <= 1'b0;
      unit_valid_q <= 1'b0;
      verdict_valid_q <= 1'b0;
      ur_done_q <= 1'b0;
    end else begin
      cell_valid_q <= ing_cell_valid && !port_reset;
      unit_valid_q <= ing_valid;
      verdict_valid_q <= ing_verdict_valid && !port_reset;
      ur_done_q <= egr_ur_done;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    cell_info_q.units <= ing_cell_units;
    cell_info_q.first <= ing_cell_first;
    cell_info_q.last <= ing_cell_last;
    cell_info_q.seq <= ing_cell_seq;
    cell_info_q.ckpt <= ing_cell_ckpt;
    cell_info_q.flit <= ing_cell_flit;
    cell_resent_q <= ing_cell_resent;
    unit_data_q <= ing_data;
    verdict_word_q <= ing_verdict_word;
  end

  assign wr_data = unit_data_q;
  assign wr_data_valid = unit_valid_q;

  // resent units always open the cell that carries the checkpoint
  always_ff @(posedge clk) begin
    if (rst_n && checks_enable) begin
      assert (!(cell_valid_q && cell_resent_q && !cell_info_q.ckpt));
    end
  end

  // cell info queue, emptied while the port is in reset
  logic        info_flush;
  logic        info_empty;
  cell_info_t  info_head;
  cell_info_t  info_second;
  cell_info_t  info_third;
  logic [2:0]  info_count;

  gw_engine_fifo #(
    .WIDTH ($bits(cell_info_t)),
    .DEPTH (ANNOUNCED)
  ) u_info_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_enable (checks_enable),
    .push      (cell_valid_q),
    .push_data (cell_info_q),
    .pop       (wr_grant || info_flush),
    .head      (info_head),
    .second    (info_second),
    .third     (info_third),
    .count     (info_count)
  );

  assign info_empty = info_count == '0;

  // the partition announces at most five cells ahead of their grants
  always_ff @(posedge clk) begin
    if (rst_n && checks_enable) begin
      assert (!(cell_valid_q && info_count == 3'(ANNOUNCED) && !wr_grant));
    end
  end

  // cleanup after a port reset
  typedef enum logic [2:0] {
    NORMAL,
    DRAIN,
    REWIND,
    FREE_OPEN,
    WAIT_OPEN,
    CLEAR,
    CLEAN
  } cleanup_t;

  cleanup_t cleanup_q;

  // write requests
  logic       wr_req_q;
  logic [1:0] request_units_q;
  logic       request_any_q;
  logic [1:0] next_quad_q;
  logic       request_hold;
  logic       request_open_q;
  logic       request_direct;
  logic       request_raise;
  logic       request_next;
  logic       request_keep;
  cell_info_t request_behind;
  logic       hold_events;
  logic       hold_ahead;
  logic       hold_next;
  logic       next_q;
  logic [1:0] next_units_q;
  logic       behind_valid;
  cell_info_t behind_info;
  logic [2:0] info_count_next;
  logic       g1_valid_q;
  cell_event_t g1_cell_q;
  logic [3:0] cell_count;
  logic [1:0] bad_pending_q;
  logic [2:0] verdict_count;
  logic       verdict_push;
  logic       verdict_push_bad;
  logic       walk_busy_q;
  logic       rewind;
  tlp_state_t restore;
  logic       oldest;
  logic       any_ckpt;

  assign request_hold = port_reset
                     || cleanup_q != NORMAL
                     || walk_busy_q
                     || bad_pending_q != '0
                     || verdict_count > 3'd1
                     || 4'(cell_count) + 4'(g1_valid_q) + 4'd1 > 4'(CELL_DEPTH);

  // A cell that arrives with no request raised and no cell queued asks for its lane from the
  // input register, a cycle before the queue could raise it. Without this the two four-unit
  // cells that the partition's ring holds do not cover their grant loop. request_open_q says ahead
  // of time that the request register will be free, the info queue empty and no hold raised;
  // it counts every event of this cycle that could raise a hold in the next.
  assign request_direct = cell_valid_q && request_open_q && !port_reset;
  assign info_flush = port_reset && !(wr_req_q || request_direct);
  assign request_raise = !info_empty && !request_hold;
  assign request_next = wr_req_q ? (!wr_grant || request_keep) : (request_raise || request_direct);

  assign hold_events = port_reset
                    || cleanup_q != NORMAL
                    || walk_busy_q
                    || rewind
                    || bad_pending_q != '0
                    || verdict_push_bad
                    || 3'(verdict_count) + 3'(verdict_push) > 3'd1;
  assign hold_ahead = hold_events || 4'(cell_count) + 4'(g1_valid_q) + 4'(wr_grant) + 4'd1 > 4'(CELL_DEPTH);
  assign hold_next = hold_events || 4'(cell_count) + 4'(g1_valid_q) + 4'(wr_grant) + 4'd2 > 4'(CELL_DEPTH);

  // A granted request stays up for the cell behind it. When wr_next offered that cell behind a
  // one-unit cell, the lane arbiter may already have granted it, so the request is kept whatever
  // holds came up since.
  assign request_behind = (info_count >= 3'd2) ? info_second : cell_info_q;
  assign request_keep = wr_grant
                     && (info_count >= 3'd2 || (info_count == 3'd1 && cell_valid_q))
                     && (!hold_ahead || (next_q && request_units_q == 2'd0));

  // The cell behind next cycle's request, offered on wr_next for the cycle after a one-unit
  // grant. It must have room in the cell queue together with the request ahead of it.
  always_comb begin
    behind_valid = 1'b0;
    behind_info = cell_info_q;
    if (wr_grant) begin
      if (info_count >= 3'd3) begin
        behind_valid = 1'b1;
        behind_info = info_third;
      end else begin
        behind_valid = info_count == 3'd2 && cell_valid_q;
      end
    end else begin
      if (info_count >= 3'd2) begin
        behind_valid = 1'b1;
        behind_info = info_second;
      end else begin
        behind_valid = info_count == 3'd1 && cell_valid_q;
      end
    end
  end

  always_comb begin
    info_count_next = info_count + 3'(cell_valid_q);
    if ((wr_grant || info_flush) && info_count != 3'd0) begin
      info_count_next = info_count_next - 3'd1;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_req_q <= 1'b0;
      request_open_q <= 1'b0;
      next_quad_q <= 2'd1;
      next_q <= 1'b0;
    end else begin
      wr_req_q <= request_next;
      next_q <= request_next && behind_valid && behind_info.first && !hold_next;
      next_units_q <= behind_info.units;
      request_open_q <= !request_next && info_count_next == 3'd0 && !hold_ahead;
      if (request_keep) begin
        request_units_q <= request_behind.units;
        request_any_q <= request_behind.first;
      end else if (!wr_req_q && request_direct) begin
        request_units_q <= cell_info_q.units;
        request_any_q <= cell_info_q.first;
      end else if (!wr_req_q && request_raise) begin
        request_units_q <= info_head.units;
        request_any_q <= info_head.first;
      end

      // successive cells of a TLP go to successive quads
      if (wr_grant) begin
        next_quad_q <= wr_grant_cell[9:8] + 2'd1;
      end else if (rewind && any_ckpt) begin
        next_quad_q <= restore.tail[9:8] + 2'd1;
      end else if (cleanup_q == CLEAR) begin
        next_quad_q <= 2'd1;
      end
    end
  end

  // The direct request reaches the lane arbiter from copies of the input register and of
  // request_open_q, which have no other load and so can be placed beside the arbiter. The
  // originals stay with the cell queue. Both the copies and the originals are kept, or
  // synthesis merges each pair into one flop.
  (* keep *) logic       direct_valid_q;
  (* keep *) logic       direct_open_q;
  (* keep *) logic [1:0] direct_units_q;
  (* keep *) logic       direct_first_q;
  logic                  direct_request;

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      direct_valid_q <= 1'b0;
      direct_open_q <= 1'b0;
    end else begin
      direct_valid_q <= ing_cell_valid && !port_reset;
      direct_open_q <= !request_next && info_count_next == 3'd0 && !hold_ahead;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    direct_units_q <= ing_cell_units;
    direct_first_q <= ing_cell_first;
  end

  assign direct_request = direct_valid_q && direct_open_q && !port_reset;

  assign wr_req = wr_req_q || direct_request;
  assign wr_req_units = wr_req_q ? request_units_q : direct_units_q;
  assign wr_req_any = wr_req_q ? request_any_q : direct_first_q;

  // the copies match their originals
  always_ff @(posedge clk) begin
    if (rst_n && checks_enable) begin
      assert (direct_request == request_direct);
      assert (!direct_valid_q || (direct_units_q == cell_info_q.units && direct_first_q == cell_info_q.first));
    end
  end
  assign wr_req_quad = next_quad_q;
  assign wr_next = next_q;
  assign wr_next_units = next_units_q;

  // a grant only ever answers a raised request
  always_ff @(posedge clk) begin
    if (rst_n && checks_enable) begin
      assert (!(wr_grant && !wr_req_q));
    end
  end

  // grant stage and header timing
  logic [3:0] header_pipe_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g1_valid_q <= 1'b0;
      ing_grant <= 1'b0;
      header_pipe_q <= '0;
    end else begin
      g1_valid_q <= wr_grant;
      ing_grant <= wr_grant;
      header_pipe_q <= {header_pipe_q[2:0], wr_grant && info_head.first};
    end
  end

  always_ff @(posedge clk) begin
    if (wr_grant) begin
      g1_cell_q.info <= info_head;
      g1_cell_q.address <= wr_grant_cell;
      g1_cell_q.rot <= wr_grant_rot;
    end
  end

  // routing
  logic   route_valid;
  route_t route_result;

  gw_ingress_router #(
    .PORT (PORT)
  ) u_router (
    .clk             (clk),
    .rst_n           (rst_n),
    .header_valid    (header_pipe_q[3]),
    .header_type     (unit_data_q[7:0]),
    .header_length   ({unit_data_q[25:24], unit_data_q[23:16]}),
    .header_id       (unit_data_q[55:32]),
    .header_address  (unit_data_q[127:64]),
    .cfg_upstream    (cfg_upstream),
    .cfg_mem_base    (cfg_mem_base),
    .cfg_mem_limit   (cfg_mem_limit),
    .cfg_bus_sec     (cfg_bus_sec),
    .cfg_bus_sub     (cfg_bus_sub),
    .link_up         (link_up),
    .route_valid     (route_valid),
    .route_drop      (route_result.drop),
    .route_egress    (route_result.egress),
    .route_class     (route_result.tlp_class),
    .route_credits   (route_result.credits),
    .route_requester (route_result.requester),
    .route_tag       (route_result.tag)
  );

  // event queues of the in-order stage
  logic           cell_empty;
  cell_event_t    cell_head;
  cell_event_t    cell_second;
  logic           take_cell;
  logic           route_empty;
  logic           route_ready;
  route_t         route_queued;
  logic [3:0]     route_count;
  route_t         route_head;
  logic           take_route;
  logic           verdict_empty;
  verdict_event_t verdict_head;
  logic           take_verdict;
  verdict_event_t verdict_in;
  logic [4:0]     cell_pop_count_q;

  gw_engine_fifo #(
    .WIDTH ($bits(cell_event_t)),
    .DEPTH (CELL_DEPTH),
    .HEAD_REGISTER (1'b1)
  ) u_cell_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_enable (checks_enable),
    .push      (g1_valid_q),
    .push_data (g1_cell_q),
    .pop       (take_cell),
    .head      (cell_head),
    .second    (cell_second),
    .count     (cell_count)
  );

  assign cell_empty = cell_count == '0;

  gw_engine_fifo #(
    .WIDTH ($bits(route_t)),
    .DEPTH (CELL_DEPTH),
    .HEAD_REGISTER (1'b1)
  ) u_route_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_enable (checks_enable),
    .push      (route_valid && !(route_empty && take_route)),
    .push_data (route_result),
    .pop       (take_route),
    .head      (route_queued),
    .count     (route_count)
  );

  assign route_empty = route_count == '0;

  // With no route queued, the router's output register serves the first cell in the cycle it is
  // loaded, a cycle before the queue would show it.
  assign route_ready = !route_empty || route_valid;
  assign route_head = route_empty ? route_result : route_queued;

  // Verdict marks. The cells of the next flit may be granted before this flit's verdict comes
  // in. The cells pushed since the last verdict are therefore counted per flit tag: those of
  // the lead tag belong to the flit whose verdict comes next and are ahead of it, those of the
  // other tag follow it and wait for it. The partition holds one verdict at a time, so no
  // third flit is ever mixed in. Marks and the pop count have five bits, so a mark is judged
  // ahead or behind within 16 cells, which covers the ten cells the cell queue holds.
  logic [1:0]      push_tag;
  logic [4:0]      mark_base_q;
  logic [1:0][4:0] tag_cells_q;
  logic [1:0]      tag_waiting_q;
  logic            lead_tag_q;
  logic            lead_next;
  logic            verdict_cells;
  logic [4:0]      head_ahead;
  logic            head_in_order;
  logic            cell_stray;

  assign push_tag[0] = g1_valid_q && !g1_cell_q.info.flit;
  assign push_tag[1] = g1_valid_q && g1_cell_q.info.flit;

  assign verdict_in.good = verdict_word_q[0];
  assign verdict_in.tag = verdict_word_q[1];
  assign verdict_in.fix_valid = verdict_word_q[0] ? verdict_word_q[3:2] : 2'b00;
  assign verdict_in.fix_seq0 = verdict_word_q[8:4];
  assign verdict_in.fix_seq1 = verdict_word_q[13:9];
  assign verdict_in.fix_entry0 = verdict_word_q[14];
  assign verdict_in.fix_entry1 = verdict_word_q[15];
  assign verdict_in.restart = verdict_word_q[14] && !verdict_in.fix_valid[0];
  assign verdict_in.mark = mark_base_q + tag_cells_q[verdict_in.tag] + 5'(push_tag[verdict_in.tag]);

  always_comb begin
    lead_next = lead_tag_q;
    if (verdict_valid_q) begin
      lead_next = !verdict_in.tag;
    end else if (tag_waiting_q == 2'b00 && g1_valid_q) begin
      lead_next = g1_cell_q.info.flit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cleanup_q == CLEAR) begin
      mark_base_q <= cell_pop_count_q;
      tag_cells_q <= '0;
      tag_waiting_q <= '0;
      lead_tag_q <= 1'b0;
    end else if (verdict_valid_q) begin
      mark_base_q <= verdict_in.mark;
      tag_cells_q[verdict_in.tag] <= '0;
      tag_cells_q[!verdict_in.tag] <= tag_cells_q[!verdict_in.tag] + 5'(push_tag[!verdict_in.tag]);
      tag_waiting_q[verdict_in.tag] <= 1'b0;
      tag_waiting_q[!verdict_in.tag] <= tag_waiting_q[!verdict_in.tag] || push_tag[!verdict_in.tag];
      lead_tag_q <= lead_next;
    end else begin
      tag_cells_q[0] <= tag_cells_q[0] + 5'(push_tag[0]);
      tag_cells_q[1] <= tag_cells_q[1] + 5'(push_tag[1]);
      tag_waiting_q <= tag_waiting_q | push_tag;
      lead_tag_q <= lead_next;
    end
  end

  // The head cell is ahead of the base when its verdict is in, else it must carry the lead tag.
  // In a port reset no verdict comes any more, and every cell is taken so that the port drains.
  assign head_ahead = mark_base_q - cell_pop_count_q;
  assign head_in_order = (head_ahead != 5'd0 && !head_ahead[4]) || cell_head.info.flit == lead_tag_q
                      || cleanup_q != NORMAL;

  // In a port reset a cell that no verdict already received covers is freed as it is taken and
  // changes nothing else. It can be a cell resent behind a bad verdict that the reset lost, which
  // would otherwise meet a TLP that the lost verdict never rewound.
  assign cell_stray = cleanup_q != NORMAL && !(head_ahead != 5'd0 && !head_ahead[4]);

  // A verdict of a flit without cells or fixes changes nothing here: a good one has no lists
  // and no checkpoint, and a bad one has nothing after its checkpoint. Such verdicts are not
  // queued, which bounds the queue. Idle flits would otherwise fill it whenever a commit waits.
  // The verdict of a restart is queued, because it ends the fix held for the cell left open.
  assign verdict_cells = verdict_in.mark != mark_base_q;
  assign verdict_push = verdict_valid_q && (verdict_cells || verdict_in.fix_valid != 2'b00 || verdict_in.restart);
  assign verdict_push_bad = verdict_push && !verdict_in.good;

  gw_engine_fifo #(
    .WIDTH ($bits(verdict_event_t)),
    .DEPTH (4)
  ) u_verdict_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_enable (checks_enable),
    .push      (verdict_push),
    .push_data (verdict_in),
    .pop       (take_verdict),
    .head      (verdict_head),
    .count     (verdict_count)
  );

  assign verdict_empty = verdict_count == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_pop_count_q <= '0;
      bad_pending_q <= '0;
      bad_verdict <= 1'b0;
    end else begin
      cell_pop_count_q <= cell_pop_count_q + 5'(take_cell);
      bad_pending_q <= bad_pending_q
                     + 2'(verdict_push_bad)
                     - 2'(take_verdict && !verdict_head.good);
      bad_verdict <= verdict_valid_q && !verdict_in.good;
    end
  end

  // byte-fix entries
  logic [1:0][44:0] fix_value_q;
  logic [1:0]       fix_in_use_q;
  logic [1:0][9:0]  fix_owner_q;
  logic [1:0][44:0] verdict_fixes;

  for (genvar i = 0; i < 2; i++) begin : g_verdict_fixes
    for (genvar k = 0; k < 3; k++) begin : g_fix
      localparam int BASE = 16 + 15 * (3 * i + k);
      assign verdict_fixes[i][k] = verdict_word_q[BASE];
      assign verdict_fixes[i][3 + 6 * k +: 6] = verdict_word_q[BASE + 1 +: 6];
      assign verdict_fixes[i][21 + 8 * k +: 8] = verdict_word_q[BASE + 7 +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_valid_q && verdict_in.good) begin
      if (verdict_in.fix_valid[0]) begin
        fix_value_q[verdict_in.fix_entry0] <= verdict_fixes[0];
      end
      if (verdict_in.fix_valid[1]) begin
        fix_value_q[verdict_in.fix_entry1] <= verdict_fixes[1];
      end
    end
  end

  assign fix_entry = fix_value_q;
  assign fix_busy = fix_in_use_q != '0;

  // in-order stage state
  typedef enum logic [2:0] {
    EVENT,
    LAST_DESC,
    HEAD_SPARE,
    APPEND,
    FIX_SECOND,
    HANDOVER,
    STALE_FREE,
    STALE_WAIT
  } step_t;

  step_t       step_q;
  logic        advance;
  logic        event_verdict;
  logic        event_handover;
  logic        event_cell;
  logic        handover_work;
  logic        cleanup_rewind;
  logic        event_stale;
  logic        stale_start;
  tlp_state_t  tlp_q;
  logic        end_tag_q;
  logic        pend_valid_q;
  logic [1:0]  pend_rot_q;
  logic [1:0]  pend_units_q;
  logic        pend_last_q;
  logic        pend_first_q;
  logic [4:0]  pend_fix_q;
  logic [9:0]  map_q [32];
  logic [31:0] map_freed_q;
  logic        early_free;
  logic        free_load;
  logic [4:0]  last_seq_q;

  // checkpoints, one per flit tag
  logic [1:0]             ckpt_valid_q;
  logic                   ckpt_first_q;
  tlp_state_t             ckpt_state_q [2];
  logic [1:0][4:0]        ckpt_seq_q;

  // list tails, one list per egress port and class for each flit tag, and the chain of
  // dropped TLPs
  logic [1:0][7:0][2:0]      list_open_q;
  logic [1:0][7:0][2:0][9:0] list_tail_q;
  logic [1:0][4:0]        chain_count_q;
  logic [1:0][9:0]        chain_head_q;
  logic [1:0][9:0]        chain_last_q;
  logic [1:0]             owned_q;
  logic                   commit_tag_q;
  logic                   parked_q;
  logic                   parked_tag_q;

  // commit engine hooks
  logic       commit_start;
  logic       commit_free;
  logic       commit_tag;
  logic       park;
  logic       commit_busy;
  logic       commit_done;
  logic       commit_free_valid;
  logic [9:0] commit_free_cell;
  logic       commit_free_taken;
  logic       commit_ur_valid;
  logic [15:0] commit_ur_requester;
  logic [7:0] commit_ur_tag;
  logic       ur_ready;

  // descriptor write queue
  logic        write_push;
  logic [9:0]  write_cell;
  logic [5:0]  write_groups;
  logic [63:0] write_data;
  logic        write_full;
  logic        write_empty;
  logic [1:0]  write_count;
  logic [79:0] write_head;
  logic [79:0] write_second;
  logic [2:0]  write_push_count_q;
  logic [2:0]  write_pop_count_q;
  logic [2:0]  write_target;

  gw_engine_fifo #(
    .WIDTH (80),
    .DEPTH (2)
  ) u_write_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_enable (checks_enable),
    .push      (write_push),
    .push_data ({write_cell, write_groups, write_data}),
    .pop       (desc_write_ack),
    .head      (write_head),
    .second    (write_second),
    .count     (write_count)
  );

  assign write_empty = write_count == '0;
  assign write_full = write_count == 2'd2;

  assign desc_write_valid = !write_empty;
  assign desc_write_cell = write_head[79:70];
  assign desc_write_groups = write_head[69:64];
  assign desc_write_data = write_head[63:0];

  // Link writes of one-cell TLPs go to the store beside the descriptor writes, so that a TLP
  // that joins a list whose tail was not taken just before it costs one cycle, not two. A link
  // waits while the write that gave its cell a guessed next field is still queued.
  logic        link_push;
  logic [9:0]  link_cell;
  logic        link_full;
  logic [1:0]  link_count;
  logic [19:0] link_head;
  logic        link_behind;

  gw_engine_fifo #(
    .WIDTH (20),
    .DEPTH (2)
  ) u_link_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_enable (checks_enable),
    .push      (link_push),
    .push_data ({link_cell, cell_head.address}),
    .pop       (desc_link_ack),
    .head      (link_head),
    .count     (link_count)
  );

  assign link_full = link_count == 2'd2;
  assign link_behind = (write_count != 2'd0 && write_head[79:70] == link_head[19:10])
                    || (write_count == 2'd2 && write_second[79:70] == link_head[19:10]);

  assign desc_link_valid = link_count != 2'd0 && !link_behind;
  assign desc_link_cell = link_head[19:10];
  assign desc_link_next = link_head[9:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_push_count_q <= '0;
      write_pop_count_q <= '0;
    end else begin
      write_push_count_q <= write_push_count_q + 3'(write_push) + 3'(link_push);
      write_pop_count_q <= write_pop_count_q + 3'(desc_write_ack) + 3'(desc_link_ack);
    end
  end

  // A walk or commit waits until every write queued so far has been made.
  assign write_target = write_push_count_q + 3'(write_push) + 3'(link_push);

  // the two queues hold every write not yet made, four at most
  always_ff @(posedge clk) begin
    if (rst_n && checks_enable) begin
      assert (3'(write_push_count_q - write_pop_count_q) == 3'(write_count) + 3'(link_count));
    end
  end

  // event decode
  logic        verdict_ready;
  logic        cell_ready;
  logic        fix_second;
  logic [9:0]  fix_cell;
  logic        fix_bit;
  logic        fix_next;
  logic        fix_dead;
  logic        fix_merge;
  logic [4:0]  fix_word;

  // A verdict of a flit without cells may find the next flit's cells already taken.
  logic [4:0] verdict_behind;

  assign verdict_behind = cell_pop_count_q - verdict_head.mark;
  assign verdict_ready = !verdict_empty && !verdict_behind[4];
  // Cells behind a bad verdict reuse the numbers that the free walker reads, so they wait for it.
  assign cell_ready = !cell_empty && (!cell_head.info.first || route_ready) && !walk_busy_q
                   && head_in_order;

  // The two fixed cells are looked up a cycle ahead, and the result counts only while the verdict
  // at the head and the map have not changed since.
  logic [9:0] fix_cell0_q;
  logic [9:0] fix_cell1_q;
  logic       fix_fresh_q;

  always_ff @(posedge clk) begin
    fix_cell0_q <= map_q[verdict_head.fix_seq0];
    fix_cell1_q <= map_q[verdict_head.fix_seq1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fix_fresh_q <= 1'b0;
    end else begin
      fix_fresh_q <= !verdict_empty && !take_verdict && !(event_cell && advance);
    end
  end

  assign fix_second = step_q == FIX_SECOND;
  assign fix_cell = fix_second ? fix_cell1_q : fix_cell0_q;
  assign fix_bit = fix_second ? verdict_head.fix_entry1 : verdict_head.fix_entry0;

  // A fixed cell of a dropped TLP that was freed as it was taken is dead. Its number still maps
  // to its old address, which the pool may already have given to another cell, even to the open
  // TLP's pending tail, so a dead cell's fix is neither written nor merged.
  assign fix_next = (fix_second ? verdict_head.fix_seq1 : verdict_head.fix_seq0) == last_seq_q + 5'd1;
  assign fix_dead = !fix_next && map_freed_q[fix_second ? verdict_head.fix_seq1 : verdict_head.fix_seq0];
  assign fix_merge = tlp_q.open && pend_valid_q && tlp_q.tail == fix_cell && !fix_dead;
  assign fix_word = {1'b1, OWN_PORT, fix_bit};

  // A fixed cell that was still open at the end of the flit has not been taken yet. Its fix is
  // held for the cell of that number and given to its descriptor when the cell is taken. The
  // entry's owner is set only once a good verdict covers the cell, because a bad one frees the
  // cell and the rebuilt cell takes the same fix.
  logic       hold_valid_q;
  logic       hold_placed_q;
  logic [4:0] hold_seq_q;
  logic       hold_bit_q;
  logic [9:0] hold_cell_q;
  logic       hold_dropped_q;
  logic       hold_match;
  logic [4:0] hold_word;

  assign hold_match = hold_valid_q && !hold_placed_q && !cell_stray && cell_head.info.seq == hold_seq_q;
  assign hold_word = hold_match ? {1'b1, OWN_PORT, hold_bit_q} : 5'd0;

  // List search for the TLP that ends. It runs a cycle ahead of the append, on the route of a
  // single-cell TLP while its cell is taken and on the open TLP otherwise, and the append uses
  // the registered result only when no list has changed since.
  logic        search_tag;
  logic        search_drop;
  logic [2:0]  search_egress;
  logic [1:0]  search_class;
  logic [4:0]  search_target;
  logic        search_hit;
  logic        lists_change;
  logic        search_fresh_q;
  logic        hit;
  logic [9:0]  hit_tail;
  logic        to_chain;
  logic        end_ur;
  logic        single_append;
  logic        behind_known;
  logic [9:0]  behind_cell;
  logic        link_needed;
  logic        linked_q;
  logic        linked_tag_q;
  logic [4:0]  linked_target_q;
  logic [9:0]  linked_next_q;
  logic        append_now;
  logic        append_tag;
  logic        append_chain;
  logic [9:0]  append_head;
  logic [9:0]  append_tail;
  logic [2:0]  append_egress;
  logic [1:0]  append_class;
  logic [8:0]  append_credits;

  assign search_tag = step_q == EVENT ? cell_head.info.flit : end_tag_q;
  assign search_drop = step_q == EVENT ? route_head.drop : tlp_q.drop;
  assign search_egress = step_q == EVENT ? route_head.egress : tlp_q.egress;
  assign search_class = step_q == EVENT ? route_head.tlp_class : tlp_q.tlp_class;
  assign search_target = {search_egress, search_class};

  assign search_hit = !search_drop && list_open_q[search_tag][search_egress][search_class];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_fresh_q <= 1'b0;
    end else begin
      search_fresh_q <= !lists_change && !owned_q[search_tag];
    end
  end

  always_ff @(posedge clk) begin
    hit <= search_hit;
    hit_tail <= list_tail_q[search_tag][search_egress][search_class];
    to_chain <= search_drop;
  end

  assign end_ur = tlp_q.tlp_class == CLASS_NP;

  // One-cell TLPs at one a cycle. A one-cell TLP is appended in the cycle it is taken. Its
  // descriptor is written with its next field already pointing at the cell behind it in the
  // cell queue, so a TLP that joins the list whose tail was taken just before it needs no link
  // write. The field is only read once a later TLP of the same list has been linked in, so a
  // guess that turns out wrong (the cell behind goes to another list) is never followed. A TLP
  // that joins any other list sends its link on the link queue in the same cycle. Longer TLPs
  // take the append step with its link write.
  assign behind_known = cell_count >= 4'd2 || g1_valid_q;
  assign behind_cell = (cell_count >= 4'd2) ? cell_second.address : g1_cell_q.address;
  assign single_append = event_cell
                      && !event_stale
                      && !cell_stray
                      && cell_head.info.first
                      && cell_head.info.last
                      && !route_head.drop
                      && !owned_q[cell_head.info.flit];
  assign link_needed = search_hit
                    && !(linked_q && linked_tag_q == cell_head.info.flit && linked_target_q == search_target);
  assign link_cell = list_tail_q[cell_head.info.flit][route_head.egress][route_head.tlp_class];

  assign append_now = step_q == APPEND ? advance : single_append && advance;
  assign append_tag = step_q == APPEND ? end_tag_q : cell_head.info.flit;
  assign append_chain = step_q == APPEND && to_chain;
  assign append_head = step_q == APPEND ? tlp_q.head : cell_head.address;
  assign append_tail = step_q == APPEND ? tlp_q.tail : cell_head.address;
  assign append_egress = step_q == APPEND ? tlp_q.egress : route_head.egress;
  assign append_class = step_q == APPEND ? tlp_q.tlp_class : route_head.tlp_class;
  assign append_credits = step_q == APPEND ? tlp_q.credits : route_head.credits;

  // rewind point: the oldest valid checkpoint
  assign oldest = ckpt_valid_q[ckpt_first_q] ? ckpt_first_q : !ckpt_first_q;
  assign any_ckpt = ckpt_valid_q != '0;
  assign restore = ckpt_state_q[oldest];

  // step decisions

  assign event_verdict = step_q == EVENT && verdict_ready;

  // A good verdict without fixes is handed over at once, which saves the HANDOVER cycle on
  // the path to the splice.
  assign event_handover = event_verdict && verdict_head.good && verdict_head.fix_valid == 2'b00;
  assign event_cell = step_q == EVENT && !verdict_ready && cell_ready;

  // A TLP that starts while one is open means that the data link restarted in the middle of
  // the open TLP, whose rest will never come. Its cells are freed before the new one is taken.
  assign event_stale = event_cell && !cell_stray && cell_head.info.first && tlp_q.open;

  // The cells after the first of a dropped TLP are freed as they are taken, and its first cell,
  // written as the TLP's only cell, carries the drop report to the commit. A dropped 4 KB write
  // would otherwise hold the commit engine for one descriptor read per cell. Their numbers are
  // marked, so that a rewind does not free them again. A cell is taken two or more cycles after
  // its grant and its last unit lands at most eight cycles after the grant, while a new owner's
  // first unit lands eight or more cycles after the cell is taken, so the two never meet.
  assign early_free = event_cell && (cell_stray || !cell_head.info.first && tlp_q.drop);
  assign stale_start = step_q == STALE_FREE && commit_free && !parked_q && !walk_busy_q;

  // A verdict whose lists find the commit engine busy parks them, owned and frozen, and the
  // engine takes them as soon as it is free. The in-order stage thus keeps taking cells while
  // the engine walks a long chain of dropped TLPs, and waits only for a second parked verdict.
  assign commit_free = !commit_busy && !commit_done;
  assign commit_tag = parked_q ? parked_tag_q : verdict_head.tag;
  assign handover_work = list_open_q[verdict_head.tag] != '0 || chain_count_q[verdict_head.tag] != '0;
  assign cleanup_rewind = cleanup_q == REWIND;
  assign lists_change = append_now || rewind || commit_done || cleanup_q == CLEAR;

  always_comb begin
    advance = 1'b0;
    write_push = 1'b0;
    write_cell = '0;
    write_groups = '0;
    write_data = '0;
    link_push = 1'b0;
    take_cell = 1'b0;
    take_route = 1'b0;
    take_verdict = 1'b0;
    rewind = 1'b0;
    park = 1'b0;

    case (step_q)
      EVENT: begin
        if (event_handover) begin
          advance = !handover_work || !owned_q[verdict_head.tag] && !parked_q;
          park = advance && handover_work && !commit_free;
          take_verdict = advance;
        end else if (event_verdict && verdict_head.good) begin
          write_push = verdict_head.fix_valid[0] && !fix_next && !fix_dead && fix_fresh_q && !fix_merge
                       && !write_full;
          write_cell = fix_cell;
          write_groups = GROUP_FIX;
          write_data = 64'(fix_word) << 15;
          advance = !verdict_head.fix_valid[0] || fix_next || (fix_fresh_q && !write_full);
        end else if (event_verdict) begin
          advance = !walk_busy_q;
          rewind = advance;
          take_verdict = advance;
        end else if (event_stale) begin
          advance = 1'b0;
        end else if (event_cell) begin
          if (cell_stray) begin
            advance = free_load && !commit_free_valid;
          end else if (cell_head.info.first && !cell_head.info.last && !route_head.drop) begin
            advance = 1'b1;
          end else if (cell_head.info.first) begin
            write_push = !write_full && !link_full;
            link_push = single_append && link_needed && !write_full && !link_full;
            write_cell = cell_head.address;
            write_groups = GROUP_CELL | GROUP_FIX | GROUP_FIRST | GROUP_COUNTS | GROUP_SPARE
                         | (single_append && behind_known ? GROUP_NEXT : 6'd0);
            write_data = descriptor(behind_cell, cell_head.rot, cell_head.info.units, 1'b1, hold_word,
                                    route_head.credits, route_head.tlp_class,
                                    route_head.drop ? route_head.requester : 16'd0,
                                    spare_bits(route_head.drop, route_head.egress, cell_head.address,
                                               route_head.tlp_class == CLASS_NP, route_head.tag));
            advance = !write_full && !link_full;
          end else if (tlp_q.drop) begin
            advance = early_free && free_load && !commit_free_valid;
          end else if (pend_valid_q) begin
            write_push = !write_full;
            write_cell = tlp_q.tail;
            write_groups = GROUP_NEXT | GROUP_CELL | GROUP_FIX | (pend_first_q ? GROUP_FIRST | GROUP_COUNTS : 6'd0);
            write_data = descriptor(cell_head.address, pend_rot_q, pend_units_q, pend_last_q, pend_fix_q,
                                    tlp_q.credits, tlp_q.tlp_class, '0, '0);
            advance = !write_full;
          end else begin
            write_push = !write_full;
            write_cell = tlp_q.tail;
            write_groups = GROUP_NEXT;
            write_data = 64'(cell_head.address);
            advance = !write_full;
          end
          take_cell = advance;
          take_route = advance && cell_head.info.first;
        end
      end

      LAST_DESC: begin
        write_push = !write_full;
        write_cell = tlp_q.tail;
        write_groups = GROUP_CELL | GROUP_FIX;
        write_data = descriptor('0, pend_rot_q, pend_units_q, 1'b1, pend_fix_q, '0, '0, '0, '0);
        advance = !write_full;
      end

      HEAD_SPARE: begin
        write_push = !write_full;
        write_cell = tlp_q.head;
        write_groups = GROUP_SPARE;
        write_data = descriptor('0, '0, '0, 1'b0, '0, '0, '0, '0,
                                spare_bits(tlp_q.drop, tlp_q.egress, tlp_q.tail, end_ur, '0));
        advance = !write_full;
      end

      // The step waits for write room even when no link is needed, which keeps the list
      // search off the enable of every stage register.
      APPEND: begin
        advance = search_fresh_q && !owned_q[end_tag_q] && !write_full;
        write_push = advance && (hit || (to_chain && chain_count_q[end_tag_q] != '0));
        write_cell = hit ? hit_tail : chain_last_q[end_tag_q];
        write_groups = GROUP_NEXT;
        write_data = 64'(tlp_q.head);
      end

      FIX_SECOND: begin
        write_push = !fix_next && !fix_dead && !fix_merge && !write_full;
        write_cell = fix_cell;
        write_groups = GROUP_FIX;
        write_data = 64'(fix_word) << 15;
        advance = !write_full;
      end

      HANDOVER: begin
        advance = !handover_work || !owned_q[verdict_head.tag] && !parked_q;
        park = advance && handover_work && !commit_free;
        take_verdict = advance;
      end

      STALE_FREE: begin
        advance = stale_start;
      end

      STALE_WAIT: begin
        advance = commit_done;
      end

      default: begin
        advance = 1'b0;
      end
    endcase

    if (cleanup_rewind) begin
      rewind = 1'b1;
    end
  end

  assign commit_start = commit_free && (parked_q || (step_q == HANDOVER || event_handover) && advance && handover_work);

  // in-order stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= EVENT;
      tlp_q.open <= 1'b0;
      pend_valid_q <= 1'b0;
      ckpt_valid_q <= '0;
      ckpt_first_q <= 1'b0;
      list_open_q <= '0;
      chain_count_q <= '0;
      owned_q <= '0;
      commit_tag_q <= 1'b0;
      parked_q <= 1'b0;
      map_freed_q <= '0;
      last_seq_q <= 5'd31;
      linked_q <= 1'b0;
    end else begin
      case (step_q)
        EVENT: begin
          if (event_handover) begin
            if (advance) begin
              ckpt_valid_q[verdict_head.tag] <= 1'b0;
              ckpt_first_q <= !verdict_head.tag;
              if (handover_work) begin
                owned_q[verdict_head.tag] <= 1'b1;
              end
              if (park) begin
                parked_q <= 1'b1;
                parked_tag_q <= verdict_head.tag;
              end
            end
          end else if (event_verdict && verdict_head.good && advance) begin
            step_q <= verdict_head.fix_valid[1] ? FIX_SECOND : HANDOVER;
            if (verdict_head.fix_valid[0] && !fix_next && fix_merge) begin
              pend_fix_q <= fix_word;
            end
          end else if (event_stale) begin
            step_q <= STALE_FREE;
          end else if (event_cell && advance && !cell_stray) begin
            map_q[cell_head.info.seq] <= cell_head.address;
            map_freed_q[cell_head.info.seq] <= early_free;
            last_seq_q <= cell_head.info.seq;
            end_tag_q <= cell_head.info.flit;

            if (cell_head.info.ckpt) begin
              ckpt_valid_q[cell_head.info.flit] <= 1'b1;
              ckpt_state_q[cell_head.info.flit] <= tlp_q;
              ckpt_seq_q[cell_head.info.flit] <= cell_head.info.seq;
              if (!ckpt_valid_q[!cell_head.info.flit]) begin
                ckpt_first_q <= cell_head.info.flit;
              end
            end

            if (cell_head.info.first) begin
              tlp_q.open <= !single_append;
              tlp_q.head <= cell_head.address;
              tlp_q.drop <= route_head.drop;
              tlp_q.egress <= route_head.egress;
              tlp_q.tlp_class <= route_head.tlp_class;
              tlp_q.credits <= route_head.credits;
            end
            if (!early_free) begin
              tlp_q.tail <= cell_head.address;
              pend_valid_q <= !(cell_head.info.first && (cell_head.info.last || route_head.drop));
            end
            pend_rot_q <= cell_head.rot;
            pend_units_q <= cell_head.info.units;
            pend_last_q <= cell_head.info.last;
            pend_first_q <= cell_head.info.first;
            pend_fix_q <= hold_word;

            // The end of a dropped TLP has no tail descriptor to write, but it still passes
            // HEAD_SPARE, so that the list search runs on the TLP and not on the next route.
            if (cell_head.info.last) begin
              if (cell_head.info.first) begin
                step_q <= single_append ? EVENT : APPEND;
              end else begin
                step_q <= early_free ? HEAD_SPARE : LAST_DESC;
              end
            end
          end
        end

        LAST_DESC: begin
          if (advance) begin
            pend_valid_q <= 1'b0;
            step_q <= HEAD_SPARE;
          end
        end

        HEAD_SPARE: begin
          if (advance) begin
            step_q <= APPEND;
          end
        end

        APPEND: begin
          if (advance) begin
            step_q <= EVENT;
            tlp_q.open <= 1'b0;
          end
        end

        FIX_SECOND: begin
          if (advance) begin
            step_q <= HANDOVER;
            if (!fix_next && fix_merge) begin
              pend_fix_q <= fix_word;
            end
          end
        end

        STALE_FREE: begin
          if (advance) begin
            step_q <= STALE_WAIT;
          end
        end

        STALE_WAIT: begin
          if (advance) begin
            step_q <= EVENT;
            tlp_q.open <= 1'b0;
            pend_valid_q <= 1'b0;
          end
        end

        HANDOVER: begin
          if (advance) begin
            step_q <= EVENT;
            ckpt_valid_q[verdict_head.tag] <= 1'b0;
            ckpt_first_q <= !verdict_head.tag;
            if (handover_work) begin
              owned_q[verdict_head.tag] <= 1'b1;
            end
            if (park) begin
              parked_q <= 1'b1;
              parked_tag_q <= verdict_head.tag;
            end
          end
        end

        default: begin
          step_q <= EVENT;
        end
      endcase

      // list append, from the append step or from a one-cell TLP as it is taken
      for (int t = 0; t < 2; t++) begin
        if (append_now && append_tag == 1'(t)) begin
          if (!append_chain && append_egress != OWN_PORT) begin
            list_open_q[t][append_egress][append_class] <= 1'b1;
            list_tail_q[t][append_egress][append_class] <= append_tail;
          end else if (append_chain) begin
            if (chain_count_q[t] == '0) begin
              chain_head_q[t] <= append_head;
            end
            chain_last_q[t] <= append_tail;
            chain_count_q[t] <= chain_count_q[t] + 5'd1;
          end
        end
      end

      // the one-cell TLP taken last points at the cell now at the head of the cell queue
      if (take_cell) begin
        linked_q <= single_append && behind_known;
        linked_tag_q <= cell_head.info.flit;
        linked_target_q <= search_target;
        linked_next_q <= behind_cell;
      end

      if (commit_start) begin
        commit_tag_q <= commit_tag;
        parked_q <= 1'b0;
      end

      // The commit engine hands the tag back empty.
      if (commit_done && owned_q[commit_tag_q] && cleanup_q != WAIT_OPEN) begin
        owned_q[commit_tag_q] <= 1'b0;
        list_open_q[commit_tag_q] <= '0;
        chain_count_q[commit_tag_q] <= '0;
      end

      if (rewind || commit_done || cleanup_q == CLEAR) begin
        linked_q <= 1'b0;
      end

      if (rewind) begin
        ckpt_valid_q <= '0;
        if (any_ckpt) begin
          tlp_q <= restore;
          pend_valid_q <= 1'b0;
          last_seq_q <= ckpt_seq_q[oldest] - 5'd1;
        end
        for (int t = 0; t < 2; t++) begin
          if (!owned_q[t]) begin
            list_open_q[t] <= '0;
            chain_count_q[t] <= '0;
          end
        end
      end

      // The partition numbers its first cell after a port or core reset 0, so the numbering
      // restarts here as if cell 31 had just been taken.
      if (cleanup_q == CLEAR) begin
        tlp_q.open <= 1'b0;
        pend_valid_q <= 1'b0;
        ckpt_valid_q <= '0;
        list_open_q <= '0;
        chain_count_q <= '0;
        owned_q <= '0;
        last_seq_q <= 5'd31;
      end
    end
  end

  // List events for the queue control. A rewind drops the lists of every tag that no verdict
  // has taken yet, and a port reset those of both tags.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_append_valid <= 1'b0;
      list_clear <= '0;
    end else begin
      list_append_valid <= append_now && !append_chain;
      list_clear <= (rewind ? ~owned_q : 2'b00) | (cleanup_q == CLEAR ? 2'b11 : 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    list_append_tag <= append_tag;
    list_append_target <= {append_egress, append_class};
    list_append_head <= append_head;
    list_append_tail <= append_tail;
    list_append_credits <= append_credits;
  end

  assign list_commit_tag = commit_tag_q;

  // ordering of events as the partition sends them
  always_ff @(posedge clk) begin
    if (rst_n && checks_enable) begin
      assert (!(append_now && !append_chain && append_egress == OWN_PORT));
      assert (!(single_append && search_hit && !link_needed && linked_next_q != cell_head.address));
      assert (!(event_cell && advance && !cell_stray && cell_head.info.first && tlp_q.open));
      assert (!(event_cell && advance && !cell_stray && !cell_head.info.first && !tlp_q.open));
      assert (!(event_cell && advance && !cell_stray && cell_head.info.ckpt && ckpt_valid_q[cell_head.info.flit]));
    end
  end

  // fix entries in use
  logic       free_valid_q;
  logic [9:0] free_cell_q;
  logic [9:0] load_cell;
  logic       load_valid;
  logic       walk_ready;
  logic [2:0] walk_target_q;
  logic [4:0] walk_seq_q;
  logic [5:0] walk_left_q;
  logic       walk_skip;
  logic [1:0] release_now;

  logic [1:0] fix_owned_q;
  logic       fix_record;
  logic       fix_gone;
  logic       hold_gone;
  logic       hold_commit;
  logic       restart_taken;

  // A fix for a cell of a dropped TLP that is already freed gives its entry straight back. A held
  // fix whose cell was freed that way keeps its entry until a good verdict covers the cell, since
  // the partition names the entry again for its open cell until then.
  assign fix_gone = fix_record && fix_dead;
  assign hold_gone = hold_commit && hold_dropped_q;

  // A port reset, a restart and a stale TLP start return the entry of a held fix whose cell no
  // good verdict has covered. The partition names such an entry again only up to the restart.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      release_now[i] = fix_release[i]
                    || (free_valid_q && free_ready && fix_in_use_q[i] && fix_owned_q[i]
                        && fix_owner_q[i] == free_cell_q)
                    || ((cleanup_q == CLEAR || stale_start || restart_taken) && fix_in_use_q[i] && !fix_owned_q[i])
                    || (fix_gone && fix_bit == 1'(i))
                    || (hold_gone && hold_bit_q == 1'(i));
    end
  end

  assign fix_record = (event_verdict && verdict_head.good && advance && verdict_head.fix_valid[0])
                   || (step_q == FIX_SECOND && advance);
  assign hold_commit = event_verdict && verdict_head.good && advance && hold_placed_q;
  assign restart_taken = take_verdict && verdict_head.restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fix_in_use_q <= '0;
      fix_owned_q <= '0;
      cfg_fix_release <= '0;
    end else begin
      cfg_fix_release <= release_now;
      for (int i = 0; i < 2; i++) begin
        if (release_now[i]) begin
          fix_in_use_q[i] <= 1'b0;
          fix_owned_q[i] <= 1'b0;
        end
      end
      if (hold_commit && !hold_dropped_q) begin
        fix_owned_q[hold_bit_q] <= 1'b1;
        fix_owner_q[hold_bit_q] <= hold_cell_q;
      end
      if (fix_record && !fix_gone) begin
        fix_in_use_q[fix_bit] <= 1'b1;
        fix_owned_q[fix_bit] <= !fix_next;
        fix_owner_q[fix_bit] <= fix_cell;
      end
    end
  end

  // held fix
  always_ff @(posedge clk) begin
    if (!rst_n || cleanup_q == CLEAR || stale_start || restart_taken) begin
      hold_valid_q <= 1'b0;
      hold_placed_q <= 1'b0;
    end else begin
      if (hold_commit) begin
        hold_valid_q <= 1'b0;
        hold_placed_q <= 1'b0;
      end else if (rewind) begin
        hold_placed_q <= 1'b0;
      end else if (event_cell && advance && hold_match) begin
        hold_placed_q <= 1'b1;
        hold_cell_q <= cell_head.address;
        hold_dropped_q <= early_free;
      end
      if (fix_record && fix_next) begin
        hold_valid_q <= 1'b1;
        hold_placed_q <= 1'b0;
        hold_seq_q <= fix_second ? verdict_head.fix_seq1 : verdict_head.fix_seq0;
        hold_bit_q <= fix_bit;
      end
    end
  end

  // The partition names a free entry, or again the entry held for the cell that its last good
  // verdict left open, when that cell's fixes from both flits are three or fewer.
  always_ff @(posedge clk) begin
    if (rst_n && checks_enable) begin
      assert (!(verdict_valid_q && verdict_in.fix_valid[0] && fix_in_use_q[verdict_in.fix_entry0]
                && !(hold_valid_q && hold_bit_q == verdict_in.fix_entry0 && hold_seq_q == verdict_in.fix_seq0)));
      assert (!(verdict_valid_q && verdict_in.fix_valid[1] && fix_in_use_q[verdict_in.fix_entry1]
                && !(hold_valid_q && hold_bit_q == verdict_in.fix_entry1 && hold_seq_q == verdict_in.fix_seq1)));
    end
  end

  // free walker over the cells after a checkpoint
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_busy_q <= 1'b0;
    end else if (rewind && any_ckpt) begin
      walk_busy_q <= 1'b1;
      walk_target_q <= write_target;
      walk_seq_q <= ckpt_seq_q[oldest];
      walk_left_q <= 6'(5'(last_seq_q - ckpt_seq_q[oldest])) + 6'd1;
    end else if (walk_ready && (walk_skip || free_load && !commit_free_valid)) begin
      walk_seq_q <= walk_seq_q + 5'd1;
      walk_left_q <= walk_left_q - 6'd1;
      if (walk_left_q == 6'd1) begin
        walk_busy_q <= 1'b0;
      end
    end
  end

  // the count may step over the target, as in the commit engine
  logic [2:0] walk_past_target;

  assign walk_past_target = write_pop_count_q - walk_target_q;
  assign walk_ready = walk_busy_q && !walk_past_target[2];

  // cell frees, commit engine first
  assign walk_skip = map_freed_q[walk_seq_q];
  assign free_load = !free_valid_q || free_ready;
  assign load_valid = commit_free_valid || early_free || walk_ready && !walk_skip;
  always_comb begin
    if (commit_free_valid) begin
      load_cell = commit_free_cell;
    end else if (early_free) begin
      load_cell = cell_head.address;
    end else begin
      load_cell = map_q[walk_seq_q];
    end
  end
  assign commit_free_taken = free_load && commit_free_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid_q <= 1'b0;
    end else if (free_load) begin
      free_valid_q <= load_valid;
      free_cell_q <= load_cell;
    end
  end

  assign free_valid = free_valid_q;
  assign free_cell = free_cell_q;

  // commit engine
  logic [2:0] commit_target;
  logic       commit_written;
  logic       walk_start_now;

  assign walk_start_now = cleanup_q == FREE_OPEN && !walk_busy_q && tlp_q.open || stale_start;
  assign commit_target = write_target;

  // A handover pushes no write in its own cycle, so the registered counts alone say that every
  // write is made, and the pushes of this cycle stay off the commit engine's enables.
  assign commit_written = write_push_count_q == write_pop_count_q && !parked_q;

  always_ff @(posedge clk) begin
    if (rst_n && checks_enable) begin
      assert (!(commit_start && !parked_q && write_push));
    end
  end

  gw_ingress_commit u_commit (
    .clk                 (clk),
    .rst_n               (rst_n),
    .checks_enable       (checks_enable),
    .port_reset          (port_reset),
    .start               (commit_start),
    .start_target        (commit_target),
    .start_written       (commit_written),
    .start_lists         (list_open_q[commit_tag] != '0),
    .chain_count         (chain_count_q[commit_tag]),
    .chain_head          (chain_head_q[commit_tag]),
    .walk_start          (walk_start_now),
    .walk_head           (tlp_q.head),
    .walk_tail           (tlp_q.tail),
    .write_count         (write_pop_count_q),
    .busy                (commit_busy),
    .done                (commit_done),
    .list_commit         (list_commit),
    .list_pending        (list_pending),
    .drop_valid          (drop_valid),
    .drop_class          (drop_class),
    .drop_credits        (drop_credits),
    .drop_event          (drop_event),
    .ur_event            (ur_event),
    .ur_valid            (commit_ur_valid),
    .ur_requester        (commit_ur_requester),
    .ur_tag              (commit_ur_tag),
    .ur_ready            (ur_ready),
    .read_valid          (desc_read_valid),
    .read_cell           (desc_read_cell),
    .read_ack            (desc_read_ack),
    .read_data_valid     (desc_read_data_valid),
    .read_next           (desc_read_next),
    .read_last           (desc_read_last),
    .read_credits        (desc_read_first[8:0]),
    .read_class          (desc_read_first[10:9]),
    .read_counts         (desc_read_first[26:11]),
    .read_spare          (desc_read_first[40:27]),
    .free_valid          (commit_free_valid),
    .free_cell           (commit_free_cell),
    .free_taken          (commit_free_taken)
  );

  // UR requests, four held by the partition
  logic [2:0] ur_credit_q;

  assign ur_ready = ur_credit_q != '0;

  always_ff @(posedge clk) begin
    if (!rst_n || port_reset) begin
      ur_credit_q <= 3'd4;
      egr_ur_valid <= 1'b0;
    end else begin
      egr_ur_valid <= commit_ur_valid && ur_ready;
      ur_credit_q <= ur_credit_q - 3'(commit_ur_valid && ur_ready) + 3'(ur_done_q);
    end
  end

  always_ff @(posedge clk) begin
    if (commit_ur_valid && ur_ready) begin
      egr_ur_requester <= commit_ur_requester;
      egr_ur_tag <= commit_ur_tag;
    end
  end

  // port reset cleanup
  logic drained;

  assign drained = !wr_req_q
                && !g1_valid_q
                && header_pipe_q == '0
                && cell_empty
                && route_empty
                && verdict_empty
                && !verdict_valid_q
                && step_q == EVENT
                && !parked_q
                && !commit_busy
                && !commit_done
                && !walk_busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cleanup_q <= NORMAL;
    end else begin
      case (cleanup_q)
        NORMAL: begin
          if (port_reset) begin
            cleanup_q <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            cleanup_q <= REWIND;
          end
        end
        REWIND: begin
          cleanup_q <= FREE_OPEN;
        end
        FREE_OPEN: begin
          if (!walk_busy_q) begin
            cleanup_q <= tlp_q.open ? WAIT_OPEN : CLEAR;
          end
        end
        WAIT_OPEN: begin
          if (commit_done) begin
            cleanup_q <= CLEAR;
          end
        end
        CLEAR: begin
          cleanup_q <= CLEAN;
        end
        CLEAN: begin
          if (!port_reset) begin
            cleanup_q <= NORMAL;
          end
        end
        default: begin
          cleanup_q <= NORMAL;
        end
      endcase
    end
  end

  assign ingress_clean = cleanup_q == CLEAN && fix_in_use_q == '0;

endmodule
