# grasswren, scan shift mode. Times in ps, loads in fF.

# Shift clocks
# Every clock pin carries the 100 MHz shift clock in this mode.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
foreach port {0 1 2 3 4 5 6 7} {
  create_clock -name pclk$port -period 10000 [get_ports pclk$port]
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

# Shift controls
# scan_mode holds the reset synchronisers released while shifting.
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Functional ports at the shift rate
foreach port {0 1 2 3 4 5 6 7} {
  set pipe_inputs [get_ports "pipe${port}_rx_data* pipe${port}_rx_valid pipe${port}_rx_start pipe${port}_tx_ready"]
  set pipe_outputs [get_ports "pipe${port}_tx_data* pipe${port}_tx_valid pipe${port}_tx_start"]
  set_input_delay -clock pclk$port -max 3500 $pipe_inputs
  set_input_delay -clock pclk$port -min 0 $pipe_inputs
  set_output_delay -clock pclk$port -max 4000 $pipe_outputs
  set_output_delay -clock pclk$port -min 0 $pipe_outputs
}
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
# As in the functional mode, APB and sideband budgets count from the mean register arrival.
source /opt/signoff/sdc.tcl
set apb_outside [at_mean_arrival apb_clk]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
set_output_delay {*}$core_outside -max 5000 [get_ports sb_*]
set_output_delay {*}$core_outside -min 0 [get_ports sb_*]

# Reset inputs
# The resets stay high in shift; the bound matches the functional mode.
set reset_ports [get_ports {core_rst_n apb_rst_n pclk*_rst_n}]
set_max_delay 1000 -from $reset_ports
# No hold check on the resets, whose release the synchronisers retime
set_false_path -hold -from $reset_ports

# Crossings
# Chains never cross clocks, so only capture paths from the functional logic remain. The
# pclk crossings lie inside the partitions.
set_max_delay 900 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# No hold check into core_clk, since the clocks are asynchronous
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The same bound from core_clk into apb_clk
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# No hold check into apb_clk either
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
