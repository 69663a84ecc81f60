# Partition chains: one on pclk, one on core_clk
set scan_chains {
  {pclk {scan_in[0]} {scan_out[0]}}
  {core_clk {scan_in[1]} {scan_out[1]}}
}
