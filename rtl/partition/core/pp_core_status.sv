// Configuration input and status output registers of the partition on core_clk
module pp_core_status (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [23:0] cfg_fc_hdr_limit,
  input  logic [35:0] cfg_fc_data_limit,
  input  logic        cfg_fc_valid,
  input  logic [1:0]  cfg_fix_release,
  output logic [60:0] fc_bundle,
  output logic [1:0]  fix_release,

  input  logic [63:0] status_bundle,
  output logic [23:0] sts_fc_hdr_limit,
  output logic [35:0] sts_fc_data_limit,
  output logic [2:0]  sts_fc_valid,
  output logic        sts_link_up
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fc_bundle <= '0;
      fix_release <= '0;
    end else begin
      fc_bundle <= {cfg_fc_valid, cfg_fc_data_limit, cfg_fc_hdr_limit};
      fix_release <= cfg_fix_release;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_fc_hdr_limit <= '0;
      sts_fc_data_limit <= '0;
      sts_fc_valid <= '0;
      sts_link_up <= 1'b0;
    end else begin
      {sts_link_up, sts_fc_valid, sts_fc_data_limit, sts_fc_hdr_limit} <= status_bundle;
    end
  end

endmodule
