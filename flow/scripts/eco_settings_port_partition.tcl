# Port partition ECO settings, read only by the ECO stages on the routed database

# Clock branches to delay
# The PIPE receive branch is built to its own target before routing, and on run 042's layout the
# balanced pclk arrival rose after it, so the receive registers came out 154 ps ahead of it at SS
# against the scheduled 120 ps and the 150 ps limit. Its offset buffers go to RVT.
# On run 052's layout the ungated pclk registers came up to 36 ps before the balanced mean, the
# registers behind clock gates up to 45 ps after it, and the PIPE transmit registers 46 ps ahead
# of their scheduled -40 ps, a skew of 91.7 ps against 80. The root and the eight branch buffers
# of the ungated tree, the replay SRAMs' offset buffer and the transmit offset buffers go to RVT.
# A trial on that database read 73.1 ps of skew at SS (70.8 at FF), setup +11.5 ps at SS and hold
# +2.5 ps at FF. Taking the tree's leaves to RVT as well left the skew at 73.1 ps and setup at
# +0.1 ps.
set eco_slower_branches {clkoffset_pipe_receive_* clkbuf_0_pclk_regs clkbuf_3_*_pclk_regs clkoffset_replay_sram_* \
  clkoffset_pipe_transmit_*}

# Input chains to speed up
# pipe_tx_ready drives the load enable of the PIPE output register, whose 130 flops are clocked
# 40 ps early, and hold repair put three RVT HB4xp67 cells ahead of its input buffer. On run 049's
# layout they took 307 ps of the path at SS, which left +4.7 ps of setup at SS against +33.7 ps
# of hold at FF. The partition's Liberty view is written without derates, so the top reads that
# path 48 ps shorter than sign-off does. In LVT each of the three gains 28 ps at SS for 6 ps at FF,
# and all three gave +89.8 ps and +17.1 ps. The margin leaves room for flat timing at the top,
# where hold inside a block reads a few ps worse than alone.
set eco_faster_inputs {pipe_tx_ready}
set eco_input_hold_margin 10.0

# Nets routed again
# Each entry is {net layer x y}, with the point in um where sign-off's routing and LVS checks found the
# net touching a supply shape. The list is made from the sign-off run of the layout that it mends.
set eco_reroute_nets {}
