# Port partition ECO settings of run 047, for its routed layout. The build no longer reads this
# file. At commit 04fc1b2 it is flow/scripts/eco_settings_port_partition.tcl, and the ECO stages there
# run it on that commit's layout.

# Clock branches to delay
# The PIPE receive branch is built to its own target before routing, and on run 042's layout the
# balanced pclk arrival rose after it, so the receive registers came out 154 ps ahead of it at SS
# against the scheduled 120 ps and the 150 ps limit. Its offset buffers go to RVT.
# On run 047's layout the last setup miss (-0.1 ps at SS) is the enable of a receive clock gate,
# whose data cells are all LVT already. The leaf buffer of that gate and 19 others drives only
# gate clock pins, and its RVT twin moves those gates and their registers about 10 ps later. A trial
# on that database read setup +10.5 ps at SS and the same hold at FF (+5.2 ps, on core_clk).
set eco_slower_branches {clkoffset_pipe_receive_* clkbuf_leaf_31_pclk}

# Nets routed again
# Each entry is {net layer x y}, with the point in um where sign-off's routing and LVS checks found the
# net touching a supply shape. The list is made from the sign-off run of the layout that it mends.
set eco_reroute_nets {}
