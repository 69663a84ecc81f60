# Port partition ECO settings, read only by the ECO stages on the routed database

# Clock branches to delay
# The PIPE receive branch is built to its own target before routing, and on run 042's layout the
# balanced pclk arrival rose after it, so the receive registers came out 154 ps ahead of it at SS
# against the scheduled 120 ps and the 150 ps limit. Its offset buffers go to RVT.
set eco_slower_branches {clkoffset_pipe_receive_*}

# Nets routed again
# Each entry is {net layer x y}, with the point in um where sign-off's routing and LVS checks found the
# net touching a supply shape. The list is made from the sign-off run of the layout that it mends.
set eco_reroute_nets {}
