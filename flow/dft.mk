# Scan shift simulation of the placed partition, and the four-state reset check of the top

.PHONY: scan-shift-port_partition scan-shift-fault four-state four-state-fault

# Every chain flushed on its own clock through the placed netlist
scan-shift-port_partition: place-port_partition
	LEVEL=port_partition $(OPENROAD) flow/scripts/scan_shift_netlist.tcl
	scripts/scan_shift.sh port_partition

# The check must fail on a copy whose pclk chain has one link cut
scan-shift-fault: place-port_partition
	LEVEL=port_partition SCAN_CUT=0 $(OPENROAD) flow/scripts/scan_shift_netlist.tcl
	if scripts/scan_shift.sh port_partition_cut > build/scan_shift/fault.log 2>&1; then \
	  echo "scan shift passed a cut chain"; exit 1; \
	else \
	  grep -E "^chain .*FAIL" build/scan_shift/fault.log; \
	fi

four-state:
	scripts/four_state.sh

# The check must fail when core_rst_n is never asserted
four-state-fault:
	mkdir -p build/four_state
	if scripts/four_state.sh +skip_reset=core_rst_n > build/four_state/fault.log 2>&1; then \
	  echo "four-state check passed without core_rst_n"; exit 1; \
	else \
	  grep unknown build/four_state/fault.log; \
	fi
