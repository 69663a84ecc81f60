// Per-cell control of the top: the eight ingress engines, the eight egress read engines, the
// descriptor store they share and the byte-fix table. The top-side registers of the
// partitions' ing_* and egr_* ports live in the engines, and cfg_fix_release is driven from here.
module gw_cell_engine
  import gw_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 checks_enable,

  // partitions, ingress
  input  logic [7:0]           ing_cell_valid,
  input  logic [7:0][1:0]      ing_cell_units,
  input  logic [7:0]           ing_cell_first,
  input  logic [7:0]           ing_cell_last,
  input  logic [7:0][4:0]      ing_cell_seq,
  input  logic [7:0]           ing_cell_ckpt,
  input  logic [7:0]           ing_cell_flit,
  input  logic [7:0]           ing_cell_resent,
  output logic [7:0]           ing_grant,
  input  logic [7:0]           ing_valid,
  input  logic [7:0][127:0]    ing_data,
  input  logic [7:0]           ing_verdict_valid,
  input  logic [7:0][105:0]    ing_verdict_word,

  // partitions, egress
  output logic [7:0]           egr_valid,
  output logic [7:0][127:0]    egr_data,
  output logic [7:0]           egr_last,
  output logic [7:0][1:0]      egr_dwords,
  output logic [7:0]           egr_cell_start,
  output logic [7:0][2:0]      egr_fix_valid,
  output logic [7:0][17:0]     egr_fix_offset,
  output logic [7:0][23:0]     egr_fix_value,
  input  logic [7:0]           egr_unit_done,
  output logic [7:0]           egr_ur_valid,
  output logic [7:0][15:0]     egr_ur_requester,
  output logic [7:0][7:0]      egr_ur_tag,
  input  logic [7:0]           egr_ur_done,
  output logic [7:0][1:0]      cfg_fix_release,

  // shared buffer, write service
  output logic [7:0]           wr_req,
  output logic [7:0][1:0]      wr_req_units,
  output logic [7:0][1:0]      wr_req_quad,
  output logic [7:0]           wr_req_any,
  output logic [7:0]           wr_next,
  output logic [7:0][1:0]      wr_next_units,
  input  logic [7:0]           wr_grant,
  input  logic [7:0][9:0]      wr_grant_cell,
  input  logic [7:0][1:0]      wr_grant_rot,
  output logic [7:0][127:0]    wr_data,
  output logic [7:0]           wr_data_valid,

  // shared buffer, read service
  output logic [7:0]           rd_req,
  output logic [7:0][9:0]      rd_req_cell,
  output logic [7:0][1:0]      rd_req_rot,
  output logic [7:0][1:0]      rd_req_units,
  output logic [7:0]           rd_next_valid,
  output logic [7:0][1:0]      rd_next_quad,
  output logic [7:0]           rd_urgent,
  output logic [7:0]           rd_next_urgent,
  input  logic [7:0]           rd_grant,
  input  logic [7:0][127:0]    rd_data,
  input  logic [7:0]           rd_data_valid,

  // shared buffer, free service: 0..7 egress engines, 8..15 ingress engines
  output logic [15:0]          free_valid,
  output logic [15:0][9:0]     free_cell,
  input  logic [15:0]          free_ready,

  // queue control, per ingress port
  output logic [7:0]           list_append_valid,
  output logic [7:0]           list_append_tag,
  output logic [7:0][4:0]      list_append_target,
  output logic [7:0][9:0]      list_append_head,
  output logic [7:0][9:0]      list_append_tail,
  output logic [7:0][8:0]      list_append_credits,
  output logic [7:0][1:0]      list_clear,
  output logic [7:0]           list_commit,
  output logic [7:0]           list_commit_tag,
  input  logic [7:0]           list_pending,
  output logic [7:0]           drop_valid,
  output logic [7:0][1:0]      drop_class,
  output logic [7:0][8:0]      drop_credits,
  output logic [7:0]           drop_event,
  output logic [7:0]           ur_event,
  output logic [7:0]           bad_verdict,
  output logic [7:0]           ingress_clean,
  output logic                 control_backlog,

  // queue control, per egress port
  output logic [7:0]           record_valid,
  output logic [7:0][2:0]      record_ingress,
  output logic [7:0][1:0]      record_class,
  output logic [7:0][8:0]      record_credits,
  output logic [7:0]           depart_valid,
  output logic [7:0]           next_valid,
  output logic [7:0][1:0]      next_class,
  output logic [7:0][9:0]      next_cell,
  output logic [7:0][8:0]      next_credits,
  output logic [7:0][7:0]      next_behind_np,
  output logic [7:0][7:0]      next_behind_c,
  input  logic [7:0]           link_valid,
  input  logic [7:0][9:0]      link_cell,
  input  logic [7:0][9:0]      link_next,
  input  logic [7:0]           count_valid,
  input  logic [7:0][9:0]      count_cell,
  input  logic [7:0][7:0]      count_np,
  input  logic [7:0][7:0]      count_c,
  input  logic [7:0]           rd_start,
  input  logic [7:0][9:0]      rd_cell,
  input  logic [7:0][1:0]      rd_class,
  input  logic [7:0]           rd_discard,
  input  logic [7:0]           rd_want_next,

  // configuration
  input  logic [2:0]           cfg_upstream,
  input  logic [7:0][63:20]    cfg_mem_base,
  input  logic [7:0][63:20]    cfg_mem_limit,
  input  logic [7:0][7:0]      cfg_bus_sec,
  input  logic [7:0][7:0]      cfg_bus_sub,
  input  logic [7:0]           link_up,
  input  logic [7:0]           port_reset
);

  // reset copies: the descriptor store with the lookup arbiter, and each ingress and egress
  // engine
  logic        shared_rst_n;
  logic [7:0]  ingress_rst_n;
  logic [7:0]  egress_rst_n;

  gw_reset_pipe #(
    .COPIES (17)
  ) u_reset_pipe (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out ({shared_rst_n, egress_rst_n, ingress_rst_n})
  );

  // descriptor store channels
  logic [7:0]       write_valid;
  logic [7:0][9:0]  write_cell;
  logic [7:0][5:0]  write_groups;
  logic [7:0][63:0] write_data;
  logic [7:0]       write_ack;
  logic [7:0]       ingress_link_valid;
  logic [7:0][9:0]  ingress_link_cell;
  logic [7:0][9:0]  ingress_link_next;
  logic [7:0]       ingress_link_ack;
  logic [15:0]      read_valid;
  logic [7:0]       read_settled;
  logic [15:0][9:0] read_cell;
  logic [15:0]      read_ack;
  logic [15:0]      read_data_valid;
  logic [15:0][63:0] read_data;

  gw_desc_store u_desc_store (
    .clk                  (clk),
    .rst_n                (shared_rst_n),
    .checks_enable        (checks_enable),
    .ingress_write_valid  (write_valid),
    .ingress_write_cell   (write_cell),
    .ingress_write_groups (write_groups),
    .ingress_write_data   (write_data),
    .ingress_write_ack    (write_ack),
    .ingress_link_valid   (ingress_link_valid),
    .ingress_link_cell    (ingress_link_cell),
    .ingress_link_next    (ingress_link_next),
    .ingress_link_ack     (ingress_link_ack),
    .link_valid           (link_valid),
    .link_cell            (link_cell),
    .link_next            (link_next),
    .count_valid          (count_valid),
    .count_cell           (count_cell),
    .count_np             (count_np),
    .count_c              (count_c),
    .control_backlog      (control_backlog),
    .read_valid           (read_valid),
    .read_settled         (read_settled),
    .read_cell            (read_cell),
    .read_ack             (read_ack),
    .read_data_valid      (read_data_valid),
    .read_data            (read_data)
  );

  // byte-fix table: entry 2p+i belongs to ingress port p
  logic [7:0][1:0][44:0] fix_entry;
  logic [15:0][44:0]     fix_table;
  logic [7:0][15:0]      egress_release;
  logic [15:0]           fix_release;
  logic [7:0]            fix_busy;

  assign fix_table = fix_entry;

  always_comb begin
    fix_release = '0;
    for (int e = 0; e < 8; e++) begin
      fix_release = fix_release | egress_release[e];
    end
  end

  // Egress engines look up the table through one shared port, since a fixed cell is rare.
  logic [7:0]       lookup_valid;
  logic [7:0][3:0]  lookup_entry;
  logic [7:0]       lookup_grant;
  logic [44:0]      lookup_value;

  gw_fix_lookup u_fix_lookup (
    .clk           (clk),
    .rst_n         (shared_rst_n),
    .checks_enable (checks_enable),
    .request       (lookup_valid),
    .request_entry (lookup_entry),
    .fix_table     (fix_table),
    .answer        (lookup_grant),
    .answer_value  (lookup_value)
  );

  // ingress engines
  for (genvar p = 0; p < 8; p++) begin : g_ingress
    gw_ingress_engine #(
      .PORT (p)
    ) u_ingress (
      .clk                 (clk),
      .rst_n               (ingress_rst_n[p]),
      .checks_enable       (checks_enable),
      .port_reset          (port_reset[p]),
      .ing_cell_valid      (ing_cell_valid[p]),
      .ing_cell_units      (ing_cell_units[p]),
      .ing_cell_first      (ing_cell_first[p]),
      .ing_cell_last       (ing_cell_last[p]),
      .ing_cell_seq        (ing_cell_seq[p]),
      .ing_cell_ckpt       (ing_cell_ckpt[p]),
      .ing_cell_flit       (ing_cell_flit[p]),
      .ing_cell_resent     (ing_cell_resent[p]),
      .ing_grant           (ing_grant[p]),
      .ing_valid           (ing_valid[p]),
      .ing_data            (ing_data[p]),
      .ing_verdict_valid   (ing_verdict_valid[p]),
      .ing_verdict_word    (ing_verdict_word[p]),
      .egr_ur_valid        (egr_ur_valid[p]),
      .egr_ur_requester    (egr_ur_requester[p]),
      .egr_ur_tag          (egr_ur_tag[p]),
      .egr_ur_done         (egr_ur_done[p]),
      .cfg_fix_release     (cfg_fix_release[p]),
      .wr_req              (wr_req[p]),
      .wr_req_units        (wr_req_units[p]),
      .wr_req_quad         (wr_req_quad[p]),
      .wr_req_any          (wr_req_any[p]),
      .wr_next             (wr_next[p]),
      .wr_next_units       (wr_next_units[p]),
      .wr_grant            (wr_grant[p]),
      .wr_grant_cell       (wr_grant_cell[p]),
      .wr_grant_rot        (wr_grant_rot[p]),
      .wr_data             (wr_data[p]),
      .wr_data_valid       (wr_data_valid[p]),
      .free_valid          (free_valid[8+p]),
      .free_cell           (free_cell[8+p]),
      .free_ready          (free_ready[8+p]),
      .desc_write_valid    (write_valid[p]),
      .desc_write_cell     (write_cell[p]),
      .desc_write_groups   (write_groups[p]),
      .desc_write_data     (write_data[p]),
      .desc_write_ack      (write_ack[p]),
      .desc_link_valid     (ingress_link_valid[p]),
      .desc_link_cell      (ingress_link_cell[p]),
      .desc_link_next      (ingress_link_next[p]),
      .desc_link_ack       (ingress_link_ack[p]),
      .desc_read_valid     (read_valid[8+p]),
      .desc_read_cell      (read_cell[8+p]),
      .desc_read_ack       (read_ack[8+p]),
      .desc_read_data_valid (read_data_valid[8+p]),
      .desc_read_next      (read_data[8+p][9:0]),
      .desc_read_last      (read_data[8+p][14]),
      .desc_read_first     (read_data[8+p][63:23]),
      .list_append_valid   (list_append_valid[p]),
      .list_append_tag     (list_append_tag[p]),
      .list_append_target  (list_append_target[p]),
      .list_append_head    (list_append_head[p]),
      .list_append_tail    (list_append_tail[p]),
      .list_append_credits (list_append_credits[p]),
      .list_clear          (list_clear[p]),
      .list_commit         (list_commit[p]),
      .list_commit_tag     (list_commit_tag[p]),
      .list_pending        (list_pending[p]),
      .drop_valid          (drop_valid[p]),
      .drop_class          (drop_class[p]),
      .drop_credits        (drop_credits[p]),
      .drop_event          (drop_event[p]),
      .ur_event            (ur_event[p]),
      .bad_verdict         (bad_verdict[p]),
      .ingress_clean       (ingress_clean[p]),
      .cfg_upstream        (cfg_upstream),
      .cfg_mem_base        (cfg_mem_base),
      .cfg_mem_limit       (cfg_mem_limit),
      .cfg_bus_sec         (cfg_bus_sec),
      .cfg_bus_sub         (cfg_bus_sub),
      .link_up             (link_up),
      .fix_entry           (fix_entry[p]),
      .fix_busy            (fix_busy[p]),
      .fix_release         (fix_release[2*p +: 2])
    );
  end

  // egress engines
  for (genvar e = 0; e < 8; e++) begin : g_egress
    gw_egress_engine u_egress (
      .clk                  (clk),
      .rst_n                (egress_rst_n[e]),
      .checks_enable        (checks_enable),
      .port_reset           (port_reset[e]),
      .rd_start             (rd_start[e]),
      .rd_cell              (rd_cell[e]),
      .rd_class             (rd_class[e]),
      .rd_discard           (rd_discard[e]),
      .rd_want_next         (rd_want_next[e]),
      .record_valid         (record_valid[e]),
      .record_ingress       (record_ingress[e]),
      .record_class         (record_class[e]),
      .record_credits       (record_credits[e]),
      .depart_valid         (depart_valid[e]),
      .next_valid           (next_valid[e]),
      .next_class           (next_class[e]),
      .next_cell            (next_cell[e]),
      .next_credits         (next_credits[e]),
      .next_behind_np       (next_behind_np[e]),
      .next_behind_c        (next_behind_c[e]),
      .link_valid           (link_valid[e]),
      .link_cell            (link_cell[e]),
      .link_next            (link_next[e]),
      .count_valid          (count_valid[e]),
      .count_cell           (count_cell[e]),
      .count_np             (count_np[e]),
      .count_c              (count_c[e]),
      .rd_req               (rd_req[e]),
      .rd_req_cell          (rd_req_cell[e]),
      .rd_req_rot           (rd_req_rot[e]),
      .rd_req_units         (rd_req_units[e]),
      .rd_next_valid        (rd_next_valid[e]),
      .rd_next_quad         (rd_next_quad[e]),
      .rd_urgent            (rd_urgent[e]),
      .rd_next_urgent       (rd_next_urgent[e]),
      .rd_grant             (rd_grant[e]),
      .rd_data              (rd_data[e]),
      .rd_data_valid        (rd_data_valid[e]),
      .free_valid           (free_valid[e]),
      .free_cell            (free_cell[e]),
      .free_ready           (free_ready[e]),
      .desc_read_valid      (read_valid[e]),
      .desc_read_settled    (read_settled[e]),
      .desc_read_cell       (read_cell[e]),
      .desc_read_ack        (read_ack[e]),
      .desc_read_data_valid (read_data_valid[e]),
      .desc_read_data       (read_data[e][59:0]),
      .fix_lookup_valid     (lookup_valid[e]),
      .fix_lookup_entry     (lookup_entry[e]),
      .fix_lookup_ack       (lookup_grant[e]),
      .fix_lookup_value     (lookup_value),
      .fix_busy             (fix_busy),
      .fix_release          (egress_release[e]),
      .egr_valid            (egr_valid[e]),
      .egr_data             (egr_data[e]),
      .egr_last             (egr_last[e]),
      .egr_dwords           (egr_dwords[e]),
      .egr_cell_start       (egr_cell_start[e]),
      .egr_fix_valid        (egr_fix_valid[e]),
      .egr_fix_offset       (egr_fix_offset[e]),
      .egr_fix_value        (egr_fix_value[e]),
      .egr_unit_done        (egr_unit_done[e])
    );
  end

endmodule
