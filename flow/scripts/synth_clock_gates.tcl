# Synthesis with clock gates: the stock ORFS script, with each group of eight or more flops
# that share a clock and an enable given an ICG just before flop mapping.
# ASAP7 has no enable flop, so without the gate every enabled bit costs a flop and a mux,
# and most of the design's flops hold stored state behind an enable.
# SE is tied low here. The scan swap joins it to scan_mode, so that every gate passes the
# clock while the chains shift.
yosys -import

rename dfflibmap stock_dfflibmap
proc dfflibmap {args} {
  clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8
  stock_dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
