// Descriptor store: eight 128 x 64 register files, cell a in file a mod 8, row a / 8.
// Each file takes one write and one read per cycle, and a granted write reaches the file from a
// register one cycle later. Link and count writes from the queue control go first, and reads of
// a file wait while any such write to it is queued or in that register, so a read issued two
// cycles after the write sees it. A read engine's fetch of a later cell is marked settled and does
// not wait, since no such write changes what it reads. Ingress writes, the ingress link writes and all reads are
// shared round robin, egress reads ahead of ingress reads, and read data comes back the cycle
// after the grant. An egress read is acknowledged in the cycle of its grant, an ingress read from
// a register together with its data, so no ingress acknowledge waits on an egress request.
module gw_desc_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             checks_enable,

  // ingress engine writes
  input  logic [7:0]       ingress_write_valid,
  input  logic [7:0][9:0]  ingress_write_cell,
  input  logic [7:0][5:0]  ingress_write_groups,
  input  logic [7:0][63:0] ingress_write_data,
  output logic [7:0]       ingress_write_ack,

  // ingress engine link writes, next field only
  input  logic [7:0]       ingress_link_valid,
  input  logic [7:0][9:0]  ingress_link_cell,
  input  logic [7:0][9:0]  ingress_link_next,
  output logic [7:0]       ingress_link_ack,

  // queue control writes
  input  logic [7:0]       link_valid,
  input  logic [7:0][9:0]  link_cell,
  input  logic [7:0][9:0]  link_next,
  input  logic [7:0]       count_valid,
  input  logic [7:0][9:0]  count_cell,
  input  logic [7:0][7:0]  count_np,
  input  logic [7:0][7:0]  count_c,
  output logic             control_backlog,

  // reads: 0..7 egress engines, 8..15 ingress engines
  input  logic [15:0]      read_valid,
  input  logic [7:0]       read_settled,
  input  logic [15:0][9:0] read_cell,
  output logic [15:0]      read_ack,
  output logic [15:0]      read_data_valid,
  output logic [15:0][63:0] read_data
);

  // Control write queues. A queue holds at most one entry while every queued write is made in
  // its cycle. The queue control sees the backlog flag two cycles after a write first waits,
  // and each splice it takes still arrives two cycles later, so up to four more writes follow a
  // waiting one.
  localparam int CONTROL_DEPTH = 5;

  logic [15:0]       control_valid;
  logic [15:0][9:0]  control_cell;
  logic [15:0][15:0] control_data;
  logic [15:0]       control_ack;
  logic [15:0]       control_deep;

  for (genvar e = 0; e < 8; e++) begin : g_control
    logic        link_empty;
    logic        count_empty;
    logic [2:0]  link_count;
    logic [2:0]  count_count;
    logic [19:0] link_head;
    logic [25:0] count_head;

    gw_engine_fifo #(
      .WIDTH (20),
      .DEPTH (CONTROL_DEPTH)
    ) u_link_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .checks_enable (checks_enable),
      .push      (link_valid[e]),
      .push_data ({link_cell[e], link_next[e]}),
      .pop       (control_ack[e]),
      .head      (link_head),
      .count     (link_count)
    );

    gw_engine_fifo #(
      .WIDTH (26),
      .DEPTH (CONTROL_DEPTH)
    ) u_count_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .checks_enable (checks_enable),
      .push      (count_valid[e]),
      .push_data ({count_cell[e], count_c[e], count_np[e]}),
      .pop       (control_ack[8+e]),
      .head      (count_head),
      .count     (count_count)
    );

    assign link_empty = link_count == '0;
    assign count_empty = count_count == '0;
    assign control_valid[e] = !link_empty;
    assign control_cell[e] = link_head[19:10];
    assign control_data[e] = {6'd0, link_head[9:0]};
    assign control_deep[e] = link_count > 3'd1;

    assign control_valid[8+e] = !count_empty;
    assign control_cell[8+e] = count_head[25:16];
    assign control_data[8+e] = count_head[15:0];
    assign control_deep[8+e] = count_count > 3'd1;
  end

  // The queue control holds its splices while any control write has to wait
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_backlog <= 1'b0;
    end else begin
      control_backlog <= |(control_valid & ~control_ack);
    end
  end

  logic any_deep;

  assign any_deep = |control_deep;

  // per file arbitration
  logic [7:0][15:0] control_grant;
  logic [7:0][7:0]  ingress_grant;
  logic [7:0][7:0]  ingress_link_grant;
  logic [7:0][15:0] read_grant;
  logic [15:0]      read_ack_d;
  logic [15:8]      read_granted_q;
  logic [15:0][7:0] read_file_q;
  logic [7:0]       control_staged_q;

  for (genvar k = 0; k < 8; k++) begin : g_file
    logic [15:0] control_request;
    logic [7:0]  ingress_request;
    logic [7:0]  ingress_link_request;
    logic [15:0] ingress_any_grant;
    logic [7:0]  egress_read_request;
    logic [7:0]  ingress_read_request;
    logic [7:0]  egress_read_grant;
    logic [7:0]  ingress_read_grant;
    logic        control_here;
    logic        read_blocked;

    for (genvar s = 0; s < 16; s++) begin : g_control_request
      assign control_request[s] = control_valid[s] && control_cell[s][2:0] == 3'(k);
    end

    // An ingress requester still shows its request in the cycle of its acknowledge, and is
    // passed over.
    for (genvar p = 0; p < 8; p++) begin : g_request
      assign ingress_request[p] = ingress_write_valid[p] && ingress_write_cell[p][2:0] == 3'(k);
      assign ingress_link_request[p] = ingress_link_valid[p] && ingress_link_cell[p][2:0] == 3'(k);
      assign egress_read_request[p] = read_valid[p] && read_cell[p][2:0] == 3'(k);
      assign ingress_read_request[p] = read_valid[8+p] && !read_granted_q[8+p] && read_cell[8+p][2:0] == 3'(k);
    end

    assign control_here = control_request != '0;
    assign control_grant[k] = control_request & ~(control_request - 1'b1);
    assign read_blocked = control_here || any_deep || control_staged_q[k];

    gw_engine_arbiter #(
      .N (16)
    ) u_write_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (control_here ? 16'd0 : {ingress_link_request, ingress_request}),
      .take    (1'b1),
      .grant   (ingress_any_grant)
    );

    assign ingress_grant[k] = ingress_any_grant[7:0];
    assign ingress_link_grant[k] = ingress_any_grant[15:8];

    gw_engine_arbiter #(
      .N (8)
    ) u_egress_read_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (read_blocked ? egress_read_request & read_settled : egress_read_request),
      .take    (1'b1),
      .grant   (egress_read_grant)
    );

    gw_engine_arbiter #(
      .N (8)
    ) u_ingress_read_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request ((read_blocked || egress_read_request != '0) ? 8'd0 : ingress_read_request),
      .take    (1'b1),
      .grant   (ingress_read_grant)
    );

    assign read_grant[k] = {ingress_read_grant, egress_read_grant};
  end

  // write port inputs, selected here and registered before the file
  logic [7:0]       file_wen;
  logic [7:0][6:0]  file_waddr;
  logic [7:0][63:0] file_wdata;
  logic [7:0][5:0]  file_groups;
  logic [7:0]       stage_wen_q;
  logic [7:0][6:0]  stage_waddr_q;
  logic [7:0][63:0] stage_wdata_q;
  logic [7:0][5:0]  stage_groups_q;
  logic [7:0][63:0] stage_wmask;
  logic [7:0]       file_ren;
  logic [7:0][6:0]  file_raddr;
  logic [7:0][63:0] file_rdata;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      file_wen[k] = control_grant[k] != '0 || ingress_grant[k] != '0 || ingress_link_grant[k] != '0;
      file_waddr[k] = '0;
      file_wdata[k] = '0;
      file_groups[k] = '0;
      for (int s = 0; s < 8; s++) begin
        if (control_grant[k][s]) begin
          file_waddr[k] = file_waddr[k] | control_cell[s][9:3];
          file_wdata[k][9:0] = file_wdata[k][9:0] | control_data[s][9:0];
          file_groups[k] = file_groups[k] | 6'b000001;
        end
        if (control_grant[k][8+s]) begin
          file_waddr[k] = file_waddr[k] | control_cell[8+s][9:3];
          file_wdata[k][49:34] = file_wdata[k][49:34] | control_data[8+s];
          file_groups[k] = file_groups[k] | 6'b010000;
        end
        if (ingress_grant[k][s]) begin
          file_waddr[k] = file_waddr[k] | ingress_write_cell[s][9:3];
          file_wdata[k] = file_wdata[k] | ingress_write_data[s];
          file_groups[k] = file_groups[k] | ingress_write_groups[s];
        end
        if (ingress_link_grant[k][s]) begin
          file_waddr[k] = file_waddr[k] | ingress_link_cell[s][9:3];
          file_wdata[k][9:0] = file_wdata[k][9:0] | ingress_link_next[s];
          file_groups[k] = file_groups[k] | 6'b000001;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_wen_q <= '0;
      control_staged_q <= '0;
    end else begin
      stage_wen_q <= file_wen;
      for (int k = 0; k < 8; k++) begin
        control_staged_q[k] <= control_grant[k] != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_waddr_q <= file_waddr;
    stage_wdata_q <= file_wdata;
    stage_groups_q <= file_groups;
  end

  for (genvar k = 0; k < 8; k++) begin : g_mask
    assign stage_wmask[k] = {{14{stage_groups_q[k][5]}}, {16{stage_groups_q[k][4]}}, {14{stage_groups_q[k][3]}},
                             {5{stage_groups_q[k][2]}}, {5{stage_groups_q[k][1]}}, {10{stage_groups_q[k][0]}}};
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      file_ren[k] = read_grant[k] != '0;
      file_raddr[k] = '0;
      for (int r = 0; r < 16; r++) begin
        if (read_grant[k][r]) begin
          file_raddr[k] = file_raddr[k] | read_cell[r][9:3];
        end
      end
    end
  end

  // acknowledges
  always_comb begin
    control_ack = '0;
    ingress_write_ack = '0;
    ingress_link_ack = '0;
    read_ack_d = '0;
    for (int k = 0; k < 8; k++) begin
      control_ack = control_ack | control_grant[k];
      ingress_write_ack = ingress_write_ack | ingress_grant[k];
      ingress_link_ack = ingress_link_ack | ingress_link_grant[k];
      read_ack_d = read_ack_d | read_grant[k];
    end
  end

  // read return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_granted_q <= '0;
      read_data_valid <= '0;
    end else begin
      read_granted_q <= read_ack_d[15:8];
      read_data_valid <= read_ack_d;
    end
  end

  assign read_ack = {read_granted_q, read_ack_d[7:0]};

  // An ingress requester keeps its request, unchanged, until the acknowledge.
  logic [15:8][9:0] granted_cell_q;

  always_ff @(posedge clk) begin
    for (int r = 8; r < 16; r++) begin
      if (read_ack_d[r]) begin
        granted_cell_q[r] <= read_cell[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_enable) begin
      for (int r = 8; r < 16; r++) begin
        assert (!read_granted_q[r] || (read_valid[r] && read_cell[r] == granted_cell_q[r]));
      end
    end
  end

  // The file of each read is kept one-hot, so that each select flop drives one column.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 16; r++) begin
      if (read_ack_d[r]) begin
        read_file_q[r] <= 8'(1) << read_cell[r][2:0];
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      read_data[r] = '0;
      for (int k = 0; k < 8; k++) begin
        read_data[r] = read_data[r] | (file_rdata[k] & {64{read_file_q[r][k]}});
      end
    end
  end

  // register files
  gw_regfile_128x64 u_desc0 (
    .clk   (clk),
    .ren   (file_ren[0]),
    .raddr (file_raddr[0]),
    .rdata (file_rdata[0]),
    .wen   (stage_wen_q[0]),
    .waddr (stage_waddr_q[0]),
    .wdata (stage_wdata_q[0]),
    .wmask (stage_wmask[0])
  );

  gw_regfile_128x64 u_desc1 (
    .clk   (clk),
    .ren   (file_ren[1]),
    .raddr (file_raddr[1]),
    .rdata (file_rdata[1]),
    .wen   (stage_wen_q[1]),
    .waddr (stage_waddr_q[1]),
    .wdata (stage_wdata_q[1]),
    .wmask (stage_wmask[1])
  );

  gw_regfile_128x64 u_desc2 (
    .clk   (clk),
    .ren   (file_ren[2]),
    .raddr (file_raddr[2]),
    .rdata (file_rdata[2]),
    .wen   (stage_wen_q[2]),
    .waddr (stage_waddr_q[2]),
    .wdata (stage_wdata_q[2]),
    .wmask (stage_wmask[2])
  );

  gw_regfile_128x64 u_desc3 (
    .clk   (clk),
    .ren   (file_ren[3]),
    .raddr (file_raddr[3]),
    .rdata (file_rdata[3]),
    .wen   (stage_wen_q[3]),
    .waddr (stage_waddr_q[3]),
    .wdata (stage_wdata_q[3]),
    .wmask (stage_wmask[3])
  );

  gw_regfile_128x64 u_desc4 (
    .clk   (clk),
    .ren   (file_ren[4]),
    .raddr (file_raddr[4]),
    .rdata (file_rdata[4]),
    .wen   (stage_wen_q[4]),
    .waddr (stage_waddr_q[4]),
    .wdata (stage_wdata_q[4]),
    .wmask (stage_wmask[4])
  );

  gw_regfile_128x64 u_desc5 (
    .clk   (clk),
    .ren   (file_ren[5]),
    .raddr (file_raddr[5]),
    .rdata (file_rdata[5]),
    .wen   (stage_wen_q[5]),
    .waddr (stage_waddr_q[5]),
    .wdata (stage_wdata_q[5]),
    .wmask (stage_wmask[5])
  );

  gw_regfile_128x64 u_desc6 (
    .clk   (clk),
    .ren   (file_ren[6]),
    .raddr (file_raddr[6]),
    .rdata (file_rdata[6]),
    .wen   (stage_wen_q[6]),
    .waddr (stage_waddr_q[6]),
    .wdata (stage_wdata_q[6]),
    .wmask (stage_wmask[6])
  );

  gw_regfile_128x64 u_desc7 (
    .clk   (clk),
    .ren   (file_ren[7]),
    .raddr (file_raddr[7]),
    .rdata (file_rdata[7]),
    .wen   (stage_wen_q[7]),
    .waddr (stage_waddr_q[7]),
    .wdata (stage_wdata_q[7]),
    .wmask (stage_wmask[7])
  );

endmodule
