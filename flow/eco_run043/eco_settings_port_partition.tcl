# Port partition ECO settings of run 043, for run 042's routed layout. The build no longer reads this
# file. At commit 045bf2d it is flow/scripts/eco_settings_port_partition.tcl, and the ECO stages there
# run it on that commit's layout.

# Clock branches to delay
# The PIPE receive branch is built to its own target before routing, and on run 042's layout the
# balanced pclk arrival rose after it, so the receive registers came out 154 ps ahead of it at SS
# against the scheduled 120 ps and the 150 ps limit. Its offset buffers go to RVT.
set eco_slower_branches {clkoffset_pipe_receive_*}

# Nets routed again
# Each with the layer and point in um where sign-off's routing and LVS checks found it touching a
# supply shape on run 042's layout. There the router's minimum-area patch on the net's M4 via
# ended against the M4 landing of a VSS via stack under an M5 strap.
set eco_reroute_nets {{net3957 M4 5.696 44.832}}
