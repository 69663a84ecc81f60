# Placement repair of one level: port buffers, electrical repair, setup repair on placement
# parasitics and legalisation
source flow/scripts/kit.tcl
source flow/scripts/flow_checks.tcl

set level $::env(LEVEL)
read_db build/$level/3_1_global_place.odb
read_constraints [list constraints/$level.func.sdc constraints/$level.scan.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/scripts/dont_use.tcl
set_thread_count $::env(THREADS)

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10

# Setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -max_passes 5

# Legalisation
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_macros

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
write_db build/$level/3_place.odb
check_unconstrained
