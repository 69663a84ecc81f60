# Synthesis settings for the port partition (OpenROAD-flow-scripts, asap7)
export DESIGN_NAME = port_partition
export DESIGN_NICKNAME = port_partition
export PLATFORM = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/gw_pkg.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/gw_[!p]*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/partition/*/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/partition/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/port_partition.func.sdc

# Slow corner for mapping, with the replay SRAM as a black box
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SYNTH_BLACKBOXES = fakeram_256x128

# Timing-driven mapping at the core period
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
# The CRC correction table of the receive path is a 512 x 64 ROM, which maps to logic
export SYNTH_MEMORY_MAX_BITS = 40000

# Clock gates on enabled register groups, inferred ahead of flop mapping. Every RTL register
# keeps its own flop and name, so that the netlist's registers match the RTL's one to one.
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/scripts/synth_keep_registers.tcl
# State registers keep their RTL encoding, and the registers behind the receive path's log
# tables stay flops instead of becoming ROM read ports
export SYNTH_ARGS = -nofsm -nordff
