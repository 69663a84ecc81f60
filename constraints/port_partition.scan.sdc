# port_partition scan ports, read in both modes after the mode's own file

# Chain 0 runs on pclk, chain 1 on core_clk
set_input_delay -clock pclk -max 500 [get_ports {scan_in[0]}]
set_input_delay -clock pclk -min 0 [get_ports {scan_in[0]}]
set_input_delay -clock core_clk -max 500 [get_ports {scan_in[1]}]
set_input_delay -clock core_clk -min 0 [get_ports {scan_in[1]}]
set_output_delay -clock pclk -max 500 [get_ports {scan_out[0]}]
set_output_delay -clock pclk -min 0 [get_ports {scan_out[0]}]
set_output_delay -clock core_clk -max 500 [get_ports {scan_out[1]}]
set_output_delay -clock core_clk -min 0 [get_ports {scan_out[1]}]
