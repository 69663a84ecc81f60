# Top chains: partition pclk chains straight through, core_clk chains through a partition
# and a top segment, the top's own core_clk and apb_clk chains
source build/port_partition/port_partition_chains.tcl
set partition_core_length [dict get $partition_chain_length core_clk]

set scan_links {}
set scan_chains {}
for {set port 0} {$port < 8} {incr port} {
  set chain [expr {8 + $port}]
  lappend scan_links [list "scan_in\[$port\]" "u_port$port/scan_in\[0\]"]
  lappend scan_links [list "u_port$port/scan_out\[0\]" "scan_out\[$port\]"]
  lappend scan_links [list "scan_in\[$chain\]" "u_port$port/scan_in\[1\]"]
  lappend scan_chains [list core_clk "u_port$port/scan_out\[1\]" "scan_out\[$chain\]" $partition_core_length]
}
foreach chain {16 17 18} {
  lappend scan_chains [list core_clk "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
lappend scan_chains {apb_clk {scan_in[19]} {scan_out[19]}}
