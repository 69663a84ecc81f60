# The hardened partition is a black box here. yosys-slang gives the black box's instances its
# parameters, local parameters and generate variables as parameters, which the netlist readers
# downstream reject, so they are removed; the partition has no parameter that the top may set.
setparam -unset FIFO_DEPTH -unset LANDING_UNCOUNTED -unset entry t:port_partition
