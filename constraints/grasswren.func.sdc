# grasswren, functional mode. Times in ps, loads in fF.

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
foreach port {0 1 2 3 4 5 6 7} {
  create_clock -name pclk$port -period 1000 [get_ports pclk$port]
}
# No top stage builds a pclk tree. Each pclk pin sits under its partition's pin and its net stays a
# bare wire, so its propagated latency is final from the floorplan on. With an ideal pclk the timer
# counts the partition's registers as clocked at its pin, which took 140 ps off the PIPE inputs'
# setup at SS and gave their hold 287 ps that they do not have.
set_propagated_clock [get_clocks pclk*]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# Test controls held off
# Functional mode runs with scan_mode and scan_en low.
set_case_analysis 0 [get_ports scan_mode]
# Shift enable low outside the shift mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# PIPE interfaces, each on its own pclk, timed at the pin
foreach port {0 1 2 3 4 5 6 7} {
  set pipe_inputs [get_ports "pipe${port}_rx_data* pipe${port}_rx_valid pipe${port}_rx_start pipe${port}_tx_ready"]
  set pipe_outputs [get_ports "pipe${port}_tx_data* pipe${port}_tx_valid pipe${port}_tx_start"]
  set_input_delay -clock pclk$port -max 350 $pipe_inputs
  set_input_delay -clock pclk$port -min 0 $pipe_inputs
  set_output_delay -clock pclk$port -max 400 $pipe_outputs
  set_output_delay -clock pclk$port -min 0 $pipe_outputs
}

# APB3 on apb_clk
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set apb_outside [at_mean_arrival apb_clk]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Sideband outputs on core_clk
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 500 [get_ports sb_*]
set_output_delay {*}$core_outside -min 0 [get_ports sb_*]

# Scan ports
# The chains move data only while scan_en is high, and the shift mode times them at 100 MHz.
# Here scan_en is held low, so no scan flop takes its scan input and the tester does not
# read scan_out. Setup is therefore not checked on the scan ports in this mode. Their hold
# checks are the same as in shift and stay.
set_false_path -setup -from [get_ports scan_in*]
# Nor on the scan outputs, which nothing reads in this mode
set_false_path -setup -to [get_ports scan_out*]

# Reset inputs
# Every reset asserts its synchronisers asynchronously. The bound keeps the assertion
# within one core cycle; release is retimed by the synchronisers.
set reset_ports [get_ports {core_rst_n apb_rst_n pclk*_rst_n}]
set_max_delay 1000 -from $reset_ports
# No hold check on the resets, whose release the synchronisers retime
set_false_path -hold -from $reset_ports

# Partition core resets
# Each partition's core_rst_n comes from a core_clk register beside it and also clears the
# partition's pclk synchroniser. That synchroniser asserts at once and retimes the release, so
# the path into pclk is bounded like the reset ports and has no hold check.
set partition_resets [get_cells {u_partition_reset_west* u_partition_reset_east*}]
set_max_delay 1000 -ignore_clock_latency -from $partition_resets -to [get_clocks {pclk*}]
# No hold check into pclk, since the synchroniser retimes the release
set_false_path -hold -from $partition_resets -to [get_clocks {pclk*}]

# Crossings
# APB requests and answers cross by handshake. The bound keeps held bundles within one
# period of the receiving clock. The pclk crossings lie inside the partitions, whose own
# constraints bound them, so no top path joins a pclk to core_clk.
set_max_delay 900 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# No hold check into core_clk, since the clocks are asynchronous
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The same bound from core_clk into apb_clk
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# No hold check into apb_clk either
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
