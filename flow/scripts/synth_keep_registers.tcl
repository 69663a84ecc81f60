# Partition synthesis that keeps every RTL register as one flop under its RTL name
yosys -import

# The stock script calls hierarchy once, on the design it has just read, so the hook runs there.
# Register arrays are mapped to flops before memory sharing and widening can rename their words,
# and every flop is marked keep, so that no two flops with equal inputs are merged.
rename hierarchy stock_hierarchy
proc hierarchy {args} {
  stock_hierarchy {*}$args
  yosys proc
  yosys memory_collect
  yosys memory_map
  yosys setattr -set keep 1 -set rtl_register 1 t:\$*dff*
}

# The mark is lifted just before the final mapping, so a flop that no logic reads any more is
# still removed. No pass after this one merges cells.
rename abc stock_abc
proc abc {args} {
  yosys setattr -unset keep -unset rtl_register a:rtl_register
  stock_abc {*}$args
}

source $::env(PROJECT_ROOT)/flow/scripts/synth_clock_gates.tcl
