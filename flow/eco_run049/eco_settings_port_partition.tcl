# Port partition ECO settings of run 049, for its routed layout. The build no longer reads this
# file. At commit c5ee240 it is flow/scripts/eco_settings_port_partition.tcl, and the ECO stages there
# run it on that commit's layout.

# Clock branches to delay
# The PIPE receive branch is built to its own target before routing, and on run 042's layout the
# balanced pclk arrival rose after it, so the receive registers came out 154 ps ahead of it at SS
# against the scheduled 120 ps and the 150 ps limit. Its offset buffers go to RVT.
# On run 049's layout the ungated pclk registers came 48 to 62 ps before the balanced mean and the
# registers behind clock gates up to 37 ps after it, a skew of 99 ps against 80. The root and the
# eight branch buffers of the ungated tree, and the replay SRAMs' offset buffer, go to RVT. A trial
# on that database read 74.3 ps of skew at SS, setup +0.3 ps at SS and hold +5.2 ps at FF. Taking
# the tree's leaves to RVT as well moved the ungated registers 35 ps and left setup at -11.9 ps.
set eco_slower_branches {clkoffset_pipe_receive_* clkbuf_0_pclk_regs clkbuf_3_*_pclk_regs clkoffset_replay_sram_*}

# Nets routed again
# Each entry is {net layer x y}, with the point in um where sign-off's routing and LVS checks found the
# net touching a supply shape. The list is made from the sign-off run of the layout that it mends.
set eco_reroute_nets {}
