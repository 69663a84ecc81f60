// Grasswren-SW switching core: eight port partitions around the shared buffer, the cell
// engine and the queue and register control. Every partition boundary signal is registered on
// both sides. The scan chains are stitched after synthesis, so their outputs are low in RTL.
module grasswren (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         sb_irq,
  output logic [7:0]   sb_link_up,
  output logic [7:0]   sb_enq_valid,
  output logic [15:0]  sb_enq_class,
  output logic [31:0]  sb_enq_count,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  input  logic         pclk0,
  input  logic         pclk0_rst_n,
  input  logic [127:0] pipe0_rx_data,
  input  logic         pipe0_rx_valid,
  input  logic         pipe0_rx_start,
  output logic [127:0] pipe0_tx_data,
  output logic         pipe0_tx_valid,
  output logic         pipe0_tx_start,
  input  logic         pipe0_tx_ready,
  input  logic         pclk1,
  input  logic         pclk1_rst_n,
  input  logic [127:0] pipe1_rx_data,
  input  logic         pipe1_rx_valid,
  input  logic         pipe1_rx_start,
  output logic [127:0] pipe1_tx_data,
  output logic         pipe1_tx_valid,
  output logic         pipe1_tx_start,
  input  logic         pipe1_tx_ready,
  input  logic         pclk2,
  input  logic         pclk2_rst_n,
  input  logic [127:0] pipe2_rx_data,
  input  logic         pipe2_rx_valid,
  input  logic         pipe2_rx_start,
  output logic [127:0] pipe2_tx_data,
  output logic         pipe2_tx_valid,
  output logic         pipe2_tx_start,
  input  logic         pipe2_tx_ready,
  input  logic         pclk3,
  input  logic         pclk3_rst_n,
  input  logic [127:0] pipe3_rx_data,
  input  logic         pipe3_rx_valid,
  input  logic         pipe3_rx_start,
  output logic [127:0] pipe3_tx_data,
  output logic         pipe3_tx_valid,
  output logic         pipe3_tx_start,
  input  logic         pipe3_tx_ready,
  input  logic         pclk4,
  input  logic         pclk4_rst_n,
  input  logic [127:0] pipe4_rx_data,
  input  logic         pipe4_rx_valid,
  input  logic         pipe4_rx_start,
  output logic [127:0] pipe4_tx_data,
  output logic         pipe4_tx_valid,
  output logic         pipe4_tx_start,
  input  logic         pipe4_tx_ready,
  input  logic         pclk5,
  input  logic         pclk5_rst_n,
  input  logic [127:0] pipe5_rx_data,
  input  logic         pipe5_rx_valid,
  input  logic         pipe5_rx_start,
  output logic [127:0] pipe5_tx_data,
  output logic         pipe5_tx_valid,
  output logic         pipe5_tx_start,
  input  logic         pipe5_tx_ready,
  input  logic         pclk6,
  input  logic         pclk6_rst_n,
  input  logic [127:0] pipe6_rx_data,
  input  logic         pipe6_rx_valid,
  input  logic         pipe6_rx_start,
  output logic [127:0] pipe6_tx_data,
  output logic         pipe6_tx_valid,
  output logic         pipe6_tx_start,
  input  logic         pipe6_tx_ready,
  input  logic         pclk7,
  input  logic         pclk7_rst_n,
  input  logic [127:0] pipe7_rx_data,
  input  logic         pipe7_rx_valid,
  input  logic         pipe7_rx_start,
  output logic [127:0] pipe7_tx_data,
  output logic         pipe7_tx_valid,
  output logic         pipe7_tx_start,
  input  logic         pipe7_tx_ready
);


  // reset synchronisers, one per reset and clock domain that uses it
  logic core_rst_n_sync;
  logic apb_rst_n_sync;
  logic core_rst_n_apb;
  logic apb_rst_n_core;

  gw_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_sync)
  );

  gw_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .arst_n    (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n_sync)
  );

  gw_reset_sync u_core_reset_apb_sync (
    .clk       (apb_clk),
    .arst_n    (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_apb)
  );

  gw_reset_sync u_apb_reset_core_sync (
    .clk       (core_clk),
    .arst_n    (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n_core)
  );

  // The core_clk resets reach their registers through two registered stages, the first here
  // and the second inside each unit, so that no reset net crosses the die in one cycle. Every
  // core_clk register of the top is thus cleared and released two cycles after its
  // synchroniser, all in the same cycle.
  logic [2:0] core_rst_n_unit;
  logic       apb_rst_n_unit;

  gw_reset_pipe #(
    .COPIES (3)
  ) u_core_reset_pipe (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n_sync),
    .rst_n_out (core_rst_n_unit)
  );

  gw_reset_pipe #(
    .COPIES (1)
  ) u_apb_reset_core_pipe (
    .clk       (core_clk),
    .rst_n_in  (apb_rst_n_core),
    .rst_n_out (apb_rst_n_unit)
  );

  // Each partition takes core_rst_n from a copy of its own, two registers after the
  // synchroniser like the top's registers: one copy for each half of the partition row and one
  // beside each partition. The partition synchronises it again, so it enters reset with the top
  // and leaves two cycles after it, while its sts_port_reset still holds the port down. These
  // copies reach asynchronous clears, so scan_mode holds them inactive as the pin was in shift.
  logic [1:0] partition_rst_n_row;
  logic [7:0] partition_rst_n_q;
  logic [7:0] partition_rst_n;

  gw_reset_pipe #(
    .COPIES (2)
  ) u_partition_reset_row (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n_sync),
    .rst_n_out (partition_rst_n_row)
  );

  gw_reset_pipe #(
    .COPIES (4)
  ) u_partition_reset_west (
    .clk       (core_clk),
    .rst_n_in  (partition_rst_n_row[0]),
    .rst_n_out (partition_rst_n_q[3:0])
  );

  gw_reset_pipe #(
    .COPIES (4)
  ) u_partition_reset_east (
    .clk       (core_clk),
    .rst_n_in  (partition_rst_n_row[1]),
    .rst_n_out (partition_rst_n_q[7:4])
  );

  assign partition_rst_n = partition_rst_n_q | {8{scan_mode}};

  // Assertion guard, read only by assertions. A unit's checks run while this and the unit's own
  // reset copy are both high. In a simulation from a random state the synchroniser and the copies
  // hold random values until the clock has carried the reset through them, so the pin is the only
  // reset signal known from time zero. The flag keeps the checks off in a four-state simulation
  // whose pin starts high, until a first reset has arrived.
  logic core_reset_seen = 1'b0;
  logic checks_enable;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      core_reset_seen <= 1'b1;
    end
  end

  assign checks_enable = core_rst_n && core_reset_seen;

  // partition boundary
  logic [7:0]           ing_cell_valid;
  logic [7:0][1:0]      ing_cell_units;
  logic [7:0]           ing_cell_first;
  logic [7:0]           ing_cell_last;
  logic [7:0][4:0]      ing_cell_seq;
  logic [7:0]           ing_cell_ckpt;
  logic [7:0]           ing_cell_flit;
  logic [7:0]           ing_cell_resent;
  logic [7:0]           ing_grant;
  logic [7:0]           ing_valid;
  logic [7:0][127:0]    ing_data;
  logic [7:0]           ing_verdict_valid;
  logic [7:0][105:0]    ing_verdict_word;
  logic [7:0]           egr_valid;
  logic [7:0][127:0]    egr_data;
  logic [7:0]           egr_last;
  logic [7:0][1:0]      egr_dwords;
  logic [7:0]           egr_cell_start;
  logic [7:0][2:0]      egr_fix_valid;
  logic [7:0][17:0]     egr_fix_offset;
  logic [7:0][23:0]     egr_fix_value;
  logic [7:0]           egr_unit_done;
  logic [7:0]           egr_ur_valid;
  logic [7:0][15:0]     egr_ur_requester;
  logic [7:0][7:0]      egr_ur_tag;
  logic [7:0]           egr_ur_done;
  logic [7:0][23:0]     cfg_fc_hdr_limit;
  logic [7:0][35:0]     cfg_fc_data_limit;
  logic [7:0]           cfg_fc_valid;
  logic [7:0][1:0]      cfg_fix_release;
  logic [7:0]           cfg_port_clean;
  logic [7:0][23:0]     sts_fc_hdr_limit;
  logic [7:0][35:0]     sts_fc_data_limit;
  logic [7:0][2:0]      sts_fc_valid;
  logic [7:0]           sts_link_up;
  logic [7:0]           sts_port_reset;
  logic [7:0][1:0]      port_scan_out;

  // scan chains 16 to 19 are top segments stitched after synthesis
  assign scan_out[7:0] = {port_scan_out[7][0], port_scan_out[6][0], port_scan_out[5][0], port_scan_out[4][0],
                          port_scan_out[3][0], port_scan_out[2][0], port_scan_out[1][0], port_scan_out[0][0]};
  assign scan_out[15:8] = {port_scan_out[7][1], port_scan_out[6][1], port_scan_out[5][1], port_scan_out[4][1],
                           port_scan_out[3][1], port_scan_out[2][1], port_scan_out[1][1], port_scan_out[0][1]};
  assign scan_out[19:16] = 4'd0;

  port_partition u_port0 (
    .pclk              (pclk0),
    .pclk_rst_n        (pclk0_rst_n),
    .pipe_rx_data      (pipe0_rx_data),
    .pipe_rx_valid     (pipe0_rx_valid),
    .pipe_rx_start     (pipe0_rx_start),
    .pipe_tx_data      (pipe0_tx_data),
    .pipe_tx_valid     (pipe0_tx_valid),
    .pipe_tx_start     (pipe0_tx_start),
    .pipe_tx_ready     (pipe0_tx_ready),
    .core_clk          (core_clk),
    .core_rst_n        (partition_rst_n[0]),
    .ing_cell_valid    (ing_cell_valid[0]),
    .ing_cell_units    (ing_cell_units[0]),
    .ing_cell_first    (ing_cell_first[0]),
    .ing_cell_last     (ing_cell_last[0]),
    .ing_cell_seq      (ing_cell_seq[0]),
    .ing_cell_ckpt     (ing_cell_ckpt[0]),
    .ing_cell_flit     (ing_cell_flit[0]),
    .ing_cell_resent   (ing_cell_resent[0]),
    .ing_grant         (ing_grant[0]),
    .ing_valid         (ing_valid[0]),
    .ing_data          (ing_data[0]),
    .ing_verdict_valid (ing_verdict_valid[0]),
    .ing_verdict_word  (ing_verdict_word[0]),
    .egr_valid         (egr_valid[0]),
    .egr_data          (egr_data[0]),
    .egr_last          (egr_last[0]),
    .egr_dwords        (egr_dwords[0]),
    .egr_cell_start    (egr_cell_start[0]),
    .egr_fix_valid     (egr_fix_valid[0]),
    .egr_fix_offset    (egr_fix_offset[0]),
    .egr_fix_value     (egr_fix_value[0]),
    .egr_unit_done     (egr_unit_done[0]),
    .egr_ur_valid      (egr_ur_valid[0]),
    .egr_ur_requester  (egr_ur_requester[0]),
    .egr_ur_tag        (egr_ur_tag[0]),
    .egr_ur_done       (egr_ur_done[0]),
    .cfg_fc_hdr_limit  (cfg_fc_hdr_limit[0]),
    .cfg_fc_data_limit (cfg_fc_data_limit[0]),
    .cfg_fc_valid      (cfg_fc_valid[0]),
    .cfg_fix_release   (cfg_fix_release[0]),
    .cfg_port_clean    (cfg_port_clean[0]),
    .sts_fc_hdr_limit  (sts_fc_hdr_limit[0]),
    .sts_fc_data_limit (sts_fc_data_limit[0]),
    .sts_fc_valid      (sts_fc_valid[0]),
    .sts_link_up       (sts_link_up[0]),
    .sts_port_reset    (sts_port_reset[0]),
    .port_id           (3'd0),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           ({scan_in[8], scan_in[0]}),
    .scan_out          (port_scan_out[0])
  );

  port_partition u_port1 (
    .pclk              (pclk1),
    .pclk_rst_n        (pclk1_rst_n),
    .pipe_rx_data      (pipe1_rx_data),
    .pipe_rx_valid     (pipe1_rx_valid),
    .pipe_rx_start     (pipe1_rx_start),
    .pipe_tx_data      (pipe1_tx_data),
    .pipe_tx_valid     (pipe1_tx_valid),
    .pipe_tx_start     (pipe1_tx_start),
    .pipe_tx_ready     (pipe1_tx_ready),
    .core_clk          (core_clk),
    .core_rst_n        (partition_rst_n[1]),
    .ing_cell_valid    (ing_cell_valid[1]),
    .ing_cell_units    (ing_cell_units[1]),
    .ing_cell_first    (ing_cell_first[1]),
    .ing_cell_last     (ing_cell_last[1]),
    .ing_cell_seq      (ing_cell_seq[1]),
    .ing_cell_ckpt     (ing_cell_ckpt[1]),
    .ing_cell_flit     (ing_cell_flit[1]),
    .ing_cell_resent   (ing_cell_resent[1]),
    .ing_grant         (ing_grant[1]),
    .ing_valid         (ing_valid[1]),
    .ing_data          (ing_data[1]),
    .ing_verdict_valid (ing_verdict_valid[1]),
    .ing_verdict_word  (ing_verdict_word[1]),
    .egr_valid         (egr_valid[1]),
    .egr_data          (egr_data[1]),
    .egr_last          (egr_last[1]),
    .egr_dwords        (egr_dwords[1]),
    .egr_cell_start    (egr_cell_start[1]),
    .egr_fix_valid     (egr_fix_valid[1]),
    .egr_fix_offset    (egr_fix_offset[1]),
    .egr_fix_value     (egr_fix_value[1]),
    .egr_unit_done     (egr_unit_done[1]),
    .egr_ur_valid      (egr_ur_valid[1]),
    .egr_ur_requester  (egr_ur_requester[1]),
    .egr_ur_tag        (egr_ur_tag[1]),
    .egr_ur_done       (egr_ur_done[1]),
    .cfg_fc_hdr_limit  (cfg_fc_hdr_limit[1]),
    .cfg_fc_data_limit (cfg_fc_data_limit[1]),
    .cfg_fc_valid      (cfg_fc_valid[1]),
    .cfg_fix_release   (cfg_fix_release[1]),
    .cfg_port_clean    (cfg_port_clean[1]),
    .sts_fc_hdr_limit  (sts_fc_hdr_limit[1]),
    .sts_fc_data_limit (sts_fc_data_limit[1]),
    .sts_fc_valid      (sts_fc_valid[1]),
    .sts_link_up       (sts_link_up[1]),
    .sts_port_reset    (sts_port_reset[1]),
    .port_id           (3'd1),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           ({scan_in[9], scan_in[1]}),
    .scan_out          (port_scan_out[1])
  );

  port_partition u_port2 (
    .pclk              (pclk2),
    .pclk_rst_n        (pclk2_rst_n),
    .pipe_rx_data      (pipe2_rx_data),
    .pipe_rx_valid     (pipe2_rx_valid),
    .pipe_rx_start     (pipe2_rx_start),
    .pipe_tx_data      (pipe2_tx_data),
    .pipe_tx_valid     (pipe2_tx_valid),
    .pipe_tx_start     (pipe2_tx_start),
    .pipe_tx_ready     (pipe2_tx_ready),
    .core_clk          (core_clk),
    .core_rst_n        (partition_rst_n[2]),
    .ing_cell_valid    (ing_cell_valid[2]),
    .ing_cell_units    (ing_cell_units[2]),
    .ing_cell_first    (ing_cell_first[2]),
    .ing_cell_last     (ing_cell_last[2]),
    .ing_cell_seq      (ing_cell_seq[2]),
    .ing_cell_ckpt     (ing_cell_ckpt[2]),
    .ing_cell_flit     (ing_cell_flit[2]),
    .ing_cell_resent   (ing_cell_resent[2]),
    .ing_grant         (ing_grant[2]),
    .ing_valid         (ing_valid[2]),
    .ing_data          (ing_data[2]),
    .ing_verdict_valid (ing_verdict_valid[2]),
    .ing_verdict_word  (ing_verdict_word[2]),
    .egr_valid         (egr_valid[2]),
    .egr_data          (egr_data[2]),
    .egr_last          (egr_last[2]),
    .egr_dwords        (egr_dwords[2]),
    .egr_cell_start    (egr_cell_start[2]),
    .egr_fix_valid     (egr_fix_valid[2]),
    .egr_fix_offset    (egr_fix_offset[2]),
    .egr_fix_value     (egr_fix_value[2]),
    .egr_unit_done     (egr_unit_done[2]),
    .egr_ur_valid      (egr_ur_valid[2]),
    .egr_ur_requester  (egr_ur_requester[2]),
    .egr_ur_tag        (egr_ur_tag[2]),
    .egr_ur_done       (egr_ur_done[2]),
    .cfg_fc_hdr_limit  (cfg_fc_hdr_limit[2]),
    .cfg_fc_data_limit (cfg_fc_data_limit[2]),
    .cfg_fc_valid      (cfg_fc_valid[2]),
    .cfg_fix_release   (cfg_fix_release[2]),
    .cfg_port_clean    (cfg_port_clean[2]),
    .sts_fc_hdr_limit  (sts_fc_hdr_limit[2]),
    .sts_fc_data_limit (sts_fc_data_limit[2]),
    .sts_fc_valid      (sts_fc_valid[2]),
    .sts_link_up       (sts_link_up[2]),
    .sts_port_reset    (sts_port_reset[2]),
    .port_id           (3'd2),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           ({scan_in[10], scan_in[2]}),
    .scan_out          (port_scan_out[2])
  );

  port_partition u_port3 (
    .pclk              (pclk3),
    .pclk_rst_n        (pclk3_rst_n),
    .pipe_rx_data      (pipe3_rx_data),
    .pipe_rx_valid     (pipe3_rx_valid),
    .pipe_rx_start     (pipe3_rx_start),
    .pipe_tx_data      (pipe3_tx_data),
    .pipe_tx_valid     (pipe3_tx_valid),
    .pipe_tx_start     (pipe3_tx_start),
    .pipe_tx_ready     (pipe3_tx_ready),
    .core_clk          (core_clk),
    .core_rst_n        (partition_rst_n[3]),
    .ing_cell_valid    (ing_cell_valid[3]),
    .ing_cell_units    (ing_cell_units[3]),
    .ing_cell_first    (ing_cell_first[3]),
    .ing_cell_last     (ing_cell_last[3]),
    .ing_cell_seq      (ing_cell_seq[3]),
    .ing_cell_ckpt     (ing_cell_ckpt[3]),
    .ing_cell_flit     (ing_cell_flit[3]),
    .ing_cell_resent   (ing_cell_resent[3]),
    .ing_grant         (ing_grant[3]),
    .ing_valid         (ing_valid[3]),
    .ing_data          (ing_data[3]),
    .ing_verdict_valid (ing_verdict_valid[3]),
    .ing_verdict_word  (ing_verdict_word[3]),
    .egr_valid         (egr_valid[3]),
    .egr_data          (egr_data[3]),
    .egr_last          (egr_last[3]),
    .egr_dwords        (egr_dwords[3]),
    .egr_cell_start    (egr_cell_start[3]),
    .egr_fix_valid     (egr_fix_valid[3]),
    .egr_fix_offset    (egr_fix_offset[3]),
    .egr_fix_value     (egr_fix_value[3]),
    .egr_unit_done     (egr_unit_done[3]),
    .egr_ur_valid      (egr_ur_valid[3]),
    .egr_ur_requester  (egr_ur_requester[3]),
    .egr_ur_tag        (egr_ur_tag[3]),
    .egr_ur_done       (egr_ur_done[3]),
    .cfg_fc_hdr_limit  (cfg_fc_hdr_limit[3]),
    .cfg_fc_data_limit (cfg_fc_data_limit[3]),
    .cfg_fc_valid      (cfg_fc_valid[3]),
    .cfg_fix_release   (cfg_fix_release[3]),
    .cfg_port_clean    (cfg_port_clean[3]),
    .sts_fc_hdr_limit  (sts_fc_hdr_limit[3]),
    .sts_fc_data_limit (sts_fc_data_limit[3]),
    .sts_fc_valid      (sts_fc_valid[3]),
    .sts_link_up       (sts_link_up[3]),
    .sts_port_reset    (sts_port_reset[3]),
    .port_id           (3'd3),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           ({scan_in[11], scan_in[3]}),
    .scan_out          (port_scan_out[3])
  );

  port_partition u_port4 (
    .pclk              (pclk4),
    .pclk_rst_n        (pclk4_rst_n),
    .pipe_rx_data      (pipe4_rx_data),
    .pipe_rx_valid     (pipe4_rx_valid),
    .pipe_rx_start     (pipe4_rx_start),
    .pipe_tx_data      (pipe4_tx_data),
    .pipe_tx_valid     (pipe4_tx_valid),
    .pipe_tx_start     (pipe4_tx_start),
    .pipe_tx_ready     (pipe4_tx_ready),
    .core_clk          (core_clk),
    .core_rst_n        (partition_rst_n[4]),
    .ing_cell_valid    (ing_cell_valid[4]),
    .ing_cell_units    (ing_cell_units[4]),
    .ing_cell_first    (ing_cell_first[4]),
    .ing_cell_last     (ing_cell_last[4]),
    .ing_cell_seq      (ing_cell_seq[4]),
    .ing_cell_ckpt     (ing_cell_ckpt[4]),
    .ing_cell_flit     (ing_cell_flit[4]),
    .ing_cell_resent   (ing_cell_resent[4]),
    .ing_grant         (ing_grant[4]),
    .ing_valid         (ing_valid[4]),
    .ing_data          (ing_data[4]),
    .ing_verdict_valid (ing_verdict_valid[4]),
    .ing_verdict_word  (ing_verdict_word[4]),
    .egr_valid         (egr_valid[4]),
    .egr_data          (egr_data[4]),
    .egr_last          (egr_last[4]),
    .egr_dwords        (egr_dwords[4]),
    .egr_cell_start    (egr_cell_start[4]),
    .egr_fix_valid     (egr_fix_valid[4]),
    .egr_fix_offset    (egr_fix_offset[4]),
    .egr_fix_value     (egr_fix_value[4]),
    .egr_unit_done     (egr_unit_done[4]),
    .egr_ur_valid      (egr_ur_valid[4]),
    .egr_ur_requester  (egr_ur_requester[4]),
    .egr_ur_tag        (egr_ur_tag[4]),
    .egr_ur_done       (egr_ur_done[4]),
    .cfg_fc_hdr_limit  (cfg_fc_hdr_limit[4]),
    .cfg_fc_data_limit (cfg_fc_data_limit[4]),
    .cfg_fc_valid      (cfg_fc_valid[4]),
    .cfg_fix_release   (cfg_fix_release[4]),
    .cfg_port_clean    (cfg_port_clean[4]),
    .sts_fc_hdr_limit  (sts_fc_hdr_limit[4]),
    .sts_fc_data_limit (sts_fc_data_limit[4]),
    .sts_fc_valid      (sts_fc_valid[4]),
    .sts_link_up       (sts_link_up[4]),
    .sts_port_reset    (sts_port_reset[4]),
    .port_id           (3'd4),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           ({scan_in[12], scan_in[4]}),
    .scan_out          (port_scan_out[4])
  );

  port_partition u_port5 (
    .pclk              (pclk5),
    .pclk_rst_n        (pclk5_rst_n),
    .pipe_rx_data      (pipe5_rx_data),
    .pipe_rx_valid     (pipe5_rx_valid),
    .pipe_rx_start     (pipe5_rx_start),
    .pipe_tx_data      (pipe5_tx_data),
    .pipe_tx_valid     (pipe5_tx_valid),
    .pipe_tx_start     (pipe5_tx_start),
    .pipe_tx_ready     (pipe5_tx_ready),
    .core_clk          (core_clk),
    .core_rst_n        (partition_rst_n[5]),
    .ing_cell_valid    (ing_cell_valid[5]),
    .ing_cell_units    (ing_cell_units[5]),
    .ing_cell_first    (ing_cell_first[5]),
    .ing_cell_last     (ing_cell_last[5]),
    .ing_cell_seq      (ing_cell_seq[5]),
    .ing_cell_ckpt     (ing_cell_ckpt[5]),
    .ing_cell_flit     (ing_cell_flit[5]),
    .ing_cell_resent   (ing_cell_resent[5]),
    .ing_grant         (ing_grant[5]),
    .ing_valid         (ing_valid[5]),
    .ing_data          (ing_data[5]),
    .ing_verdict_valid (ing_verdict_valid[5]),
    .ing_verdict_word  (ing_verdict_word[5]),
    .egr_valid         (egr_valid[5]),
    .egr_data          (egr_data[5]),
    .egr_last          (egr_last[5]),
    .egr_dwords        (egr_dwords[5]),
    .egr_cell_start    (egr_cell_start[5]),
    .egr_fix_valid     (egr_fix_valid[5]),
    .egr_fix_offset    (egr_fix_offset[5]),
    .egr_fix_value     (egr_fix_value[5]),
    .egr_unit_done     (egr_unit_done[5]),
    .egr_ur_valid      (egr_ur_valid[5]),
    .egr_ur_requester  (egr_ur_requester[5]),
    .egr_ur_tag        (egr_ur_tag[5]),
    .egr_ur_done       (egr_ur_done[5]),
    .cfg_fc_hdr_limit  (cfg_fc_hdr_limit[5]),
    .cfg_fc_data_limit (cfg_fc_data_limit[5]),
    .cfg_fc_valid      (cfg_fc_valid[5]),
    .cfg_fix_release   (cfg_fix_release[5]),
    .cfg_port_clean    (cfg_port_clean[5]),
    .sts_fc_hdr_limit  (sts_fc_hdr_limit[5]),
    .sts_fc_data_limit (sts_fc_data_limit[5]),
    .sts_fc_valid      (sts_fc_valid[5]),
    .sts_link_up       (sts_link_up[5]),
    .sts_port_reset    (sts_port_reset[5]),
    .port_id           (3'd5),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           ({scan_in[13], scan_in[5]}),
    .scan_out          (port_scan_out[5])
  );

  port_partition u_port6 (
    .pclk              (pclk6),
    .pclk_rst_n        (pclk6_rst_n),
    .pipe_rx_data      (pipe6_rx_data),
    .pipe_rx_valid     (pipe6_rx_valid),
    .pipe_rx_start     (pipe6_rx_start),
    .pipe_tx_data      (pipe6_tx_data),
    .pipe_tx_valid     (pipe6_tx_valid),
    .pipe_tx_start     (pipe6_tx_start),
    .pipe_tx_ready     (pipe6_tx_ready),
    .core_clk          (core_clk),
    .core_rst_n        (partition_rst_n[6]),
    .ing_cell_valid    (ing_cell_valid[6]),
    .ing_cell_units    (ing_cell_units[6]),
    .ing_cell_first    (ing_cell_first[6]),
    .ing_cell_last     (ing_cell_last[6]),
    .ing_cell_seq      (ing_cell_seq[6]),
    .ing_cell_ckpt     (ing_cell_ckpt[6]),
    .ing_cell_flit     (ing_cell_flit[6]),
    .ing_cell_resent   (ing_cell_resent[6]),
    .ing_grant         (ing_grant[6]),
    .ing_valid         (ing_valid[6]),
    .ing_data          (ing_data[6]),
    .ing_verdict_valid (ing_verdict_valid[6]),
    .ing_verdict_word  (ing_verdict_word[6]),
    .egr_valid         (egr_valid[6]),
    .egr_data          (egr_data[6]),
    .egr_last          (egr_last[6]),
    .egr_dwords        (egr_dwords[6]),
    .egr_cell_start    (egr_cell_start[6]),
    .egr_fix_valid     (egr_fix_valid[6]),
    .egr_fix_offset    (egr_fix_offset[6]),
    .egr_fix_value     (egr_fix_value[6]),
    .egr_unit_done     (egr_unit_done[6]),
    .egr_ur_valid      (egr_ur_valid[6]),
    .egr_ur_requester  (egr_ur_requester[6]),
    .egr_ur_tag        (egr_ur_tag[6]),
    .egr_ur_done       (egr_ur_done[6]),
    .cfg_fc_hdr_limit  (cfg_fc_hdr_limit[6]),
    .cfg_fc_data_limit (cfg_fc_data_limit[6]),
    .cfg_fc_valid      (cfg_fc_valid[6]),
    .cfg_fix_release   (cfg_fix_release[6]),
    .cfg_port_clean    (cfg_port_clean[6]),
    .sts_fc_hdr_limit  (sts_fc_hdr_limit[6]),
    .sts_fc_data_limit (sts_fc_data_limit[6]),
    .sts_fc_valid      (sts_fc_valid[6]),
    .sts_link_up       (sts_link_up[6]),
    .sts_port_reset    (sts_port_reset[6]),
    .port_id           (3'd6),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           ({scan_in[14], scan_in[6]}),
    .scan_out          (port_scan_out[6])
  );

  port_partition u_port7 (
    .pclk              (pclk7),
    .pclk_rst_n        (pclk7_rst_n),
    .pipe_rx_data      (pipe7_rx_data),
    .pipe_rx_valid     (pipe7_rx_valid),
    .pipe_rx_start     (pipe7_rx_start),
    .pipe_tx_data      (pipe7_tx_data),
    .pipe_tx_valid     (pipe7_tx_valid),
    .pipe_tx_start     (pipe7_tx_start),
    .pipe_tx_ready     (pipe7_tx_ready),
    .core_clk          (core_clk),
    .core_rst_n        (partition_rst_n[7]),
    .ing_cell_valid    (ing_cell_valid[7]),
    .ing_cell_units    (ing_cell_units[7]),
    .ing_cell_first    (ing_cell_first[7]),
    .ing_cell_last     (ing_cell_last[7]),
    .ing_cell_seq      (ing_cell_seq[7]),
    .ing_cell_ckpt     (ing_cell_ckpt[7]),
    .ing_cell_flit     (ing_cell_flit[7]),
    .ing_cell_resent   (ing_cell_resent[7]),
    .ing_grant         (ing_grant[7]),
    .ing_valid         (ing_valid[7]),
    .ing_data          (ing_data[7]),
    .ing_verdict_valid (ing_verdict_valid[7]),
    .ing_verdict_word  (ing_verdict_word[7]),
    .egr_valid         (egr_valid[7]),
    .egr_data          (egr_data[7]),
    .egr_last          (egr_last[7]),
    .egr_dwords        (egr_dwords[7]),
    .egr_cell_start    (egr_cell_start[7]),
    .egr_fix_valid     (egr_fix_valid[7]),
    .egr_fix_offset    (egr_fix_offset[7]),
    .egr_fix_value     (egr_fix_value[7]),
    .egr_unit_done     (egr_unit_done[7]),
    .egr_ur_valid      (egr_ur_valid[7]),
    .egr_ur_requester  (egr_ur_requester[7]),
    .egr_ur_tag        (egr_ur_tag[7]),
    .egr_ur_done       (egr_ur_done[7]),
    .cfg_fc_hdr_limit  (cfg_fc_hdr_limit[7]),
    .cfg_fc_data_limit (cfg_fc_data_limit[7]),
    .cfg_fc_valid      (cfg_fc_valid[7]),
    .cfg_fix_release   (cfg_fix_release[7]),
    .cfg_port_clean    (cfg_port_clean[7]),
    .sts_fc_hdr_limit  (sts_fc_hdr_limit[7]),
    .sts_fc_data_limit (sts_fc_data_limit[7]),
    .sts_fc_valid      (sts_fc_valid[7]),
    .sts_link_up       (sts_link_up[7]),
    .sts_port_reset    (sts_port_reset[7]),
    .port_id           (3'd7),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           ({scan_in[15], scan_in[7]}),
    .scan_out          (port_scan_out[7])
  );

  // shared buffer services
  logic [7:0]           wr_req;
  logic [7:0][1:0]      wr_req_units;
  logic [7:0][1:0]      wr_req_quad;
  logic [7:0]           wr_req_any;
  logic [7:0]           wr_next;
  logic [7:0][1:0]      wr_next_units;
  logic [7:0]           wr_grant;
  logic [7:0][9:0]      wr_grant_cell;
  logic [7:0][1:0]      wr_grant_rot;
  logic [7:0][127:0]    wr_data;
  logic [7:0]           wr_data_valid;
  logic [7:0]           rd_req;
  logic [7:0][9:0]      rd_req_cell;
  logic [7:0][1:0]      rd_req_rot;
  logic [7:0][1:0]      rd_req_units;
  logic [7:0]           rd_next_valid;
  logic [7:0][1:0]      rd_next_quad;
  logic [7:0]           rd_urgent;
  logic [7:0]           rd_next_urgent;
  logic [7:0]           rd_grant;
  logic [7:0][127:0]    rd_data;
  logic [7:0]           rd_data_valid;
  logic [15:0]          free_valid;
  logic [15:0][9:0]     free_cell;
  logic [15:0]          free_ready;

  // The pool status outputs have no reader in the register map, so they are left open.
  gw_shared_buffer u_buffer (
    .clk           (core_clk),
    .rst_n         (core_rst_n_unit[0]),
    .checks_enable (checks_enable),
    .wr_req        (wr_req),
    .wr_req_units  (wr_req_units),
    .wr_req_quad   (wr_req_quad),
    .wr_req_any    (wr_req_any),
    .wr_next       (wr_next),
    .wr_next_units (wr_next_units),
    .wr_grant      (wr_grant),
    .wr_grant_cell (wr_grant_cell),
    .wr_grant_rot  (wr_grant_rot),
    .wr_data       (wr_data),
    .wr_data_valid (wr_data_valid),
    .rd_req        (rd_req),
    .rd_req_cell   (rd_req_cell),
    .rd_req_rot    (rd_req_rot),
    .rd_req_units  (rd_req_units),
    .rd_next_valid (rd_next_valid),
    .rd_next_quad  (rd_next_quad),
    .rd_urgent     (rd_urgent),
    .rd_next_urgent (rd_next_urgent),
    .rd_grant      (rd_grant),
    .rd_data       (rd_data),
    .rd_data_valid (rd_data_valid),
    .free_valid    (free_valid),
    .free_cell     (free_cell),
    .free_ready    (free_ready),
    .free_count    (),
    .pool_empty    ()
  );

  // queue control
  logic [7:0]           list_append_valid;
  logic [7:0]           list_append_tag;
  logic [7:0][4:0]      list_append_target;
  logic [7:0][9:0]      list_append_head;
  logic [7:0][9:0]      list_append_tail;
  logic [7:0][8:0]      list_append_credits;
  logic [7:0][1:0]      list_clear;
  logic [7:0]           list_commit;
  logic [7:0]           list_commit_tag;
  logic [7:0]           list_pending;
  logic [7:0]           drop_valid;
  logic [7:0][1:0]      drop_class;
  logic [7:0][8:0]      drop_credits;
  logic [7:0]           drop_event;
  logic [7:0]           ur_event;
  logic [7:0]           bad_verdict;
  logic [7:0]           ingress_clean;
  logic                 control_backlog;
  logic [7:0]           record_valid;
  logic [7:0][2:0]      record_ingress;
  logic [7:0][1:0]      record_class;
  logic [7:0][8:0]      record_credits;
  logic [7:0]           depart_valid;
  logic [7:0]           next_valid;
  logic [7:0][1:0]      next_class;
  logic [7:0][9:0]      next_cell;
  logic [7:0][8:0]      next_credits;
  logic [7:0][7:0]      next_behind_np;
  logic [7:0][7:0]      next_behind_c;
  logic [7:0]           link_valid;
  logic [7:0][9:0]      link_cell;
  logic [7:0][9:0]      link_next;
  logic [7:0]           count_valid;
  logic [7:0][9:0]      count_cell;
  logic [7:0][7:0]      count_np;
  logic [7:0][7:0]      count_c;
  logic [7:0]           rd_start;
  logic [7:0][9:0]      rd_cell;
  logic [7:0][1:0]      rd_class;
  logic [7:0]           rd_discard;
  logic [7:0]           rd_want_next;
  logic [2:0]           cfg_upstream;
  logic [7:0][63:20]    cfg_mem_base;
  logic [7:0][63:20]    cfg_mem_limit;
  logic [7:0][7:0]      cfg_bus_sec;
  logic [7:0][7:0]      cfg_bus_sub;
  logic [7:0]           link_up;
  logic [7:0]           port_reset;

  gw_cell_engine u_engine (
    .clk                 (core_clk),
    .rst_n               (core_rst_n_unit[1]),
    .checks_enable       (checks_enable),
    .ing_cell_valid      (ing_cell_valid),
    .ing_cell_units      (ing_cell_units),
    .ing_cell_first      (ing_cell_first),
    .ing_cell_last       (ing_cell_last),
    .ing_cell_seq        (ing_cell_seq),
    .ing_cell_ckpt       (ing_cell_ckpt),
    .ing_cell_flit       (ing_cell_flit),
    .ing_cell_resent     (ing_cell_resent),
    .ing_grant           (ing_grant),
    .ing_valid           (ing_valid),
    .ing_data            (ing_data),
    .ing_verdict_valid   (ing_verdict_valid),
    .ing_verdict_word    (ing_verdict_word),
    .egr_valid           (egr_valid),
    .egr_data            (egr_data),
    .egr_last            (egr_last),
    .egr_dwords          (egr_dwords),
    .egr_cell_start      (egr_cell_start),
    .egr_fix_valid       (egr_fix_valid),
    .egr_fix_offset      (egr_fix_offset),
    .egr_fix_value       (egr_fix_value),
    .egr_unit_done       (egr_unit_done),
    .egr_ur_valid        (egr_ur_valid),
    .egr_ur_requester    (egr_ur_requester),
    .egr_ur_tag          (egr_ur_tag),
    .egr_ur_done         (egr_ur_done),
    .cfg_fix_release     (cfg_fix_release),
    .wr_req              (wr_req),
    .wr_req_units        (wr_req_units),
    .wr_req_quad         (wr_req_quad),
    .wr_req_any          (wr_req_any),
    .wr_next             (wr_next),
    .wr_next_units       (wr_next_units),
    .wr_grant            (wr_grant),
    .wr_grant_cell       (wr_grant_cell),
    .wr_grant_rot        (wr_grant_rot),
    .wr_data             (wr_data),
    .wr_data_valid       (wr_data_valid),
    .rd_req              (rd_req),
    .rd_req_cell         (rd_req_cell),
    .rd_req_rot          (rd_req_rot),
    .rd_req_units        (rd_req_units),
    .rd_next_valid       (rd_next_valid),
    .rd_next_quad        (rd_next_quad),
    .rd_urgent           (rd_urgent),
    .rd_next_urgent      (rd_next_urgent),
    .rd_grant            (rd_grant),
    .rd_data             (rd_data),
    .rd_data_valid       (rd_data_valid),
    .free_valid          (free_valid),
    .free_cell           (free_cell),
    .free_ready          (free_ready),
    .list_append_valid   (list_append_valid),
    .list_append_tag     (list_append_tag),
    .list_append_target  (list_append_target),
    .list_append_head    (list_append_head),
    .list_append_tail    (list_append_tail),
    .list_append_credits (list_append_credits),
    .list_clear          (list_clear),
    .list_commit         (list_commit),
    .list_commit_tag     (list_commit_tag),
    .list_pending        (list_pending),
    .drop_valid          (drop_valid),
    .drop_class          (drop_class),
    .drop_credits        (drop_credits),
    .drop_event          (drop_event),
    .ur_event            (ur_event),
    .bad_verdict         (bad_verdict),
    .ingress_clean       (ingress_clean),
    .control_backlog     (control_backlog),
    .record_valid        (record_valid),
    .record_ingress      (record_ingress),
    .record_class        (record_class),
    .record_credits      (record_credits),
    .depart_valid        (depart_valid),
    .next_valid          (next_valid),
    .next_class          (next_class),
    .next_cell           (next_cell),
    .next_credits        (next_credits),
    .next_behind_np      (next_behind_np),
    .next_behind_c       (next_behind_c),
    .link_valid          (link_valid),
    .link_cell           (link_cell),
    .link_next           (link_next),
    .count_valid         (count_valid),
    .count_cell          (count_cell),
    .count_np            (count_np),
    .count_c             (count_c),
    .rd_start            (rd_start),
    .rd_cell             (rd_cell),
    .rd_class            (rd_class),
    .rd_discard          (rd_discard),
    .rd_want_next        (rd_want_next),
    .cfg_upstream        (cfg_upstream),
    .cfg_mem_base        (cfg_mem_base),
    .cfg_mem_limit       (cfg_mem_limit),
    .cfg_bus_sec         (cfg_bus_sec),
    .cfg_bus_sub         (cfg_bus_sub),
    .link_up             (link_up),
    .port_reset          (port_reset)
  );

  gw_control u_control (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n_unit[2]),
    .checks_enable       (checks_enable),
    .apb_rst_n_core      (apb_rst_n_unit),
    .apb_clk             (apb_clk),
    .apb_rst_n           (apb_rst_n_sync),
    .core_rst_n_apb      (core_rst_n_apb),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .sb_irq              (sb_irq),
    .sb_link_up          (sb_link_up),
    .sb_enq_valid        (sb_enq_valid),
    .sb_enq_class        (sb_enq_class),
    .sb_enq_count        (sb_enq_count),
    .cfg_fc_hdr_limit    (cfg_fc_hdr_limit),
    .cfg_fc_data_limit   (cfg_fc_data_limit),
    .cfg_fc_valid        (cfg_fc_valid),
    .cfg_port_clean      (cfg_port_clean),
    .sts_fc_hdr_limit    (sts_fc_hdr_limit),
    .sts_fc_data_limit   (sts_fc_data_limit),
    .sts_fc_valid        (sts_fc_valid),
    .sts_link_up         (sts_link_up),
    .sts_port_reset      (sts_port_reset),
    .list_append_valid   (list_append_valid),
    .list_append_tag     (list_append_tag),
    .list_append_target  (list_append_target),
    .list_append_head    (list_append_head),
    .list_append_tail    (list_append_tail),
    .list_append_credits (list_append_credits),
    .list_clear          (list_clear),
    .list_commit         (list_commit),
    .list_commit_tag     (list_commit_tag),
    .list_pending        (list_pending),
    .drop_valid          (drop_valid),
    .drop_class          (drop_class),
    .drop_credits        (drop_credits),
    .drop_event          (drop_event),
    .ur_event            (ur_event),
    .bad_verdict         (bad_verdict),
    .ingress_clean       (ingress_clean),
    .control_backlog     (control_backlog),
    .record_valid        (record_valid),
    .record_ingress      (record_ingress),
    .record_class        (record_class),
    .record_credits      (record_credits),
    .depart_valid        (depart_valid),
    .next_valid          (next_valid),
    .next_class          (next_class),
    .next_cell           (next_cell),
    .next_credits        (next_credits),
    .next_behind_np      (next_behind_np),
    .next_behind_c       (next_behind_c),
    .link_valid          (link_valid),
    .link_cell           (link_cell),
    .link_next           (link_next),
    .count_valid         (count_valid),
    .count_cell          (count_cell),
    .count_np            (count_np),
    .count_c             (count_c),
    .rd_start            (rd_start),
    .rd_cell             (rd_cell),
    .rd_class            (rd_class),
    .rd_discard          (rd_discard),
    .rd_want_next        (rd_want_next),
    .cfg_upstream        (cfg_upstream),
    .cfg_mem_base        (cfg_mem_base),
    .cfg_mem_limit       (cfg_mem_limit),
    .cfg_bus_sec         (cfg_bus_sec),
    .cfg_bus_sub         (cfg_bus_sub),
    .link_up             (link_up),
    .port_reset          (port_reset)
  );

endmodule
