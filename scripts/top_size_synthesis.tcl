# Measurement script: hierarchical synthesis of the top for its cell count per module and register
# usage: yosys -c scripts/top_size_synthesis.tcl (from the checkout, FLOW_HOME set, OUTPUT optional)
yosys -import

set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "build/top_size"}]
file mkdir $output
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Sources as the top's synthesis reads them
set sources [list rtl/common/gw_pkg.sv]
lappend sources {*}[lsearch -all -inline -not [lsort [glob rtl/common/gw_*.sv]] *gw_pkg.sv]
lappend sources {*}[lsort [glob rtl/top/*/*.sv]]
lappend sources {*}[lsort [glob rtl/top/*.sv]]
lappend sources {*}[lsort [glob rtl/partition/*/*.sv]]
lappend sources {*}[lsort [glob rtl/partition/*.sv]]

# RVT cells at the slow corner
set cell_libraries [list \
  $library/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $library/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $library/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  $library/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $library/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
set flop_library $library/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set liberty_arguments {}
foreach lib $cell_libraries {
  lappend liberty_arguments -liberty $lib
}
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*}

read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libraries
read_liberty -lib $library/fakeram_256x128.lib $library/fakeregfile_128x64.lib

read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top grasswren \
  --blackboxed-module port_partition \
  --blackboxed-module fakeram_256x128 \
  --blackboxed-module fakeregfile_128x64 \
  {*}$sources
setattr -unset init
hierarchy -check -top grasswren

# Generic synthesis, hierarchy kept
# The flops are named after the wires they drive, and the generic netlist is kept for cone counts
synth -top grasswren -run :check
yosys rename -wire {t:$_*DFF*}
write_rtlil $output/generic.il

# Flops and clock gates as in the flow
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8
dfflibmap -liberty $flop_library {*}$dont_use
opt
setundef -zero
tee -q -o $output/flops.txt select -list t:DFF* t:ASYNC_DFF* t:ICG*

# Cells, mapped per module
# ABC_SCRIPT=speed maps with the flow's own ABC script and buffering, which is slower
set abc_arguments [list -D 1000]
if {[info exists ::env(ABC_SCRIPT)] && $::env(ABC_SCRIPT) eq "speed"} {
  set constraints [open $output/abc.constr w]
  puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
  puts $constraints "set_load 3.898"
  close $constraints
  lappend abc_arguments -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $output/abc.constr
}
abc {*}$abc_arguments {*}$liberty_arguments {*}$dont_use
opt_clean -purge
tee -q -o $output/mapped_stat.txt stat {*}$liberty_arguments -top grasswren
write_verilog -noattr $output/mapped.v
