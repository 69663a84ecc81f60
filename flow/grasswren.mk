# Synthesis settings for the top level (OpenROAD-flow-scripts, asap7)
export DESIGN_NAME = grasswren
export DESIGN_NICKNAME = grasswren
export PLATFORM = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/gw_pkg.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/gw_[!p]*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/partition/*/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/partition/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/grasswren.func.sdc

# Slow corner for mapping; SRAMs and the hardened partitions are black boxes
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SYNTH_BLACKBOXES = fakeram_256x128 fakeregfile_128x64 port_partition

export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
# The receive path's CRC correction table is a 512 x 64 ROM, which maps to logic
export SYNTH_MEMORY_MAX_BITS = 40000
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_top_canonicalize.tcl

# Clock gates on enabled register groups, inferred ahead of flop mapping
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/scripts/synth_clock_gates.tcl
