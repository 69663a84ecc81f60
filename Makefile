# Grasswren-SW build: synthesis through OpenROAD-flow-scripts, then the project's own
# OpenROAD stages, the sign-off runs and the models. Every result lands under build/.

PROJECT_ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
STAGE := scripts/stage.sh
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

export PROJECT_ROOT PLATFORM_DIR THREADS

# Mapping keeps to cells that have a scan twin, in RVT and LVT. ORFS stops at the netlist,
# since its own database step cannot read the top without the partition's abstract.
ORFS_ARGS := WORK_HOME=$(PROJECT_ROOT)/build/orfs NUM_CORES=$(THREADS) \
             ASAP7_USE_VT="RVT LVT" \
             DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

RTL_COMMON := $(wildcard rtl/common/*.sv)
RTL_PARTITION := $(RTL_COMMON) $(wildcard rtl/partition/*.sv rtl/partition/*/*.sv)
RTL_TOP := $(RTL_PARTITION) $(wildcard rtl/top/*.sv rtl/top/*/*.sv)

.PHONY: all synth floorplan place bench signoff-early ci clean

all: place

# ---------------------------------------------------------------- synthesis
SYNTH_PARTITION := build/orfs/results/asap7/port_partition/base/1_2_yosys.v
SYNTH_TOP := build/orfs/results/asap7/grasswren/base/1_2_yosys.v

synth: synth-port_partition synth-grasswren

.PHONY: synth-port_partition synth-grasswren
synth-port_partition:
	$(STAGE) build/stamps/synth-port_partition $(RTL_PARTITION) flow/port_partition.mk constraints/port_partition.func.sdc \
	  flow/scripts/synth_keep_registers.tcl flow/scripts/synth_clock_gates.tcl -- \
	  bash -c 'rm -rf build/orfs/*/asap7/port_partition && $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/port_partition.mk $(ORFS_ARGS) $(PROJECT_ROOT)/$(SYNTH_PARTITION)'

synth-grasswren:
	$(STAGE) build/stamps/synth-grasswren $(RTL_TOP) flow/grasswren.mk constraints/grasswren.func.sdc \
	  flow/scripts/synth_clock_gates.tcl flow/synth_top_canonicalize.tcl -- \
	  bash -c 'rm -rf build/orfs/*/asap7/grasswren && $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/grasswren.mk $(ORFS_ARGS) $(PROJECT_ROOT)/$(SYNTH_TOP)'

# ---------------------------------------------------------------- port partition
PARTITION_SDC := constraints/port_partition.func.sdc constraints/port_partition.scan.sdc

.PHONY: floorplan-port_partition global-place-port_partition place-port_partition
floorplan-port_partition: synth-port_partition
	$(STAGE) build/stamps/floorplan-port_partition $(SYNTH_PARTITION) $(PARTITION_SDC) flow/scripts/kit.tcl \
	  flow/scripts/partition_floorplan.tcl flow/scripts/partition_pdn.tcl flow/scripts/scan_swap.tcl -- \
	  bash -c 'mkdir -p build/port_partition && $(OPENROAD) -log build/port_partition/2_floorplan.log flow/scripts/partition_floorplan.tcl'

global-place-port_partition: floorplan-port_partition
	$(STAGE) build/stamps/global-place-port_partition build/port_partition/2_floorplan.odb $(PARTITION_SDC) \
	  flow/scripts/kit.tcl flow/scripts/clock_source.tcl flow/scripts/flow_checks.tcl flow/scripts/place_global.tcl flow/scripts/scan_stitch.tcl \
	  flow/scripts/scan_chains_port_partition.tcl -- \
	  bash -c 'LEVEL=port_partition $(OPENROAD) -log build/port_partition/3_1_global_place.log flow/scripts/place_global.tcl'

place-port_partition: global-place-port_partition
	$(STAGE) build/stamps/place-port_partition build/port_partition/3_1_global_place.odb $(PARTITION_SDC) \
	  flow/scripts/kit.tcl flow/scripts/flow_checks.tcl flow/scripts/place.tcl -- \
	  bash -c 'LEVEL=port_partition $(OPENROAD) -log build/port_partition/3_place.log flow/scripts/place.tcl'

floorplan: floorplan-port_partition
place: place-port_partition

clean:
	rm -rf build/*

# ---------------------------------------------------------------- floorplan and scan targets
.PHONY: check-floorplan-port_partition check-floorplan-fault
check-floorplan-port_partition: global-place-port_partition
	LEVEL=port_partition CHECK_DB=build/port_partition/3_1_global_place.odb $(OPENROAD) flow/scripts/check_floorplan.tcl

# The check must fail on a copy with planted faults
check-floorplan-fault: global-place-port_partition
	$(OPENROAD) flow/scripts/check_floorplan_fault.tcl
	if LEVEL=port_partition CHECK_DB=build/port_partition/3_place_faulty.odb \
	   $(OPENROAD) flow/scripts/check_floorplan.tcl > build/port_partition/check_fault.log 2>&1; then \
	  echo "floorplan check passed a faulty layout"; exit 1; \
	else \
	  grep -E "^FAIL" build/port_partition/check_fault.log; \
	fi

# ---------------------------------------------------------------- function and sign-off
.PHONY: design-json bench bench-port_partition bench-grasswren model-test
design-json:
	python3 scripts/design_json.py
	git diff --exit-code -- design.json designs/port_partition.json

bench: bench-grasswren bench-port_partition

bench-grasswren:
	signoff run signoff/grasswren.toml --only lock,design,bench

bench-port_partition:
	signoff run signoff/port_partition.toml --only lock,design,bench

model-test:
	python3 -m unittest discover -s model/tests -t model

.PHONY: early-port_partition early-grasswren
early-port_partition: global-place-port_partition
	signoff run signoff/port_partition.toml --early build/port_partition/3_1_global_place.odb

early-grasswren: synth-grasswren abstract-port_partition
	signoff run signoff/grasswren.toml -D partition_views=build/port_partition --early $(SYNTH_TOP)

# ---------------------------------------------------------------- partition bench
# port_partition alone, with the link partner on its PIPE ports and a model of the top on its
# core side. PARTITION_BENCH_RTL can point at another checkout's rtl folder.
PARTITION_BENCH_RTL ?= rtl
PARTITION_BENCH_DIR ?= build/bench/partition
PARTITION_BENCH_PACKAGES := $(PARTITION_BENCH_RTL)/common/gw_pkg.sv $(PARTITION_BENCH_RTL)/partition/rx/pp_rx_pkg.sv
PARTITION_BENCH_FILES := tb/bench_pkg.sv $(PARTITION_BENCH_PACKAGES) \
  $(filter-out $(PARTITION_BENCH_PACKAGES), $(wildcard $(PARTITION_BENCH_RTL)/common/*.sv \
    $(PARTITION_BENCH_RTL)/partition/*.sv $(PARTITION_BENCH_RTL)/partition/*/*.sv)) \
  tb/models/fakeram_256x128.sv tb/tb_link_partner.sv tb/partition/tb_core_side.sv \
  tb/partition/tb_flit_monitor.sv tb/partition/partition_tb.sv
PARTITION_BENCH_TESTS ?= fc_reset egress_reset egress_mixed_reset egress_pace reset_ready_stall

.PHONY: bench-partition
bench-partition:
	mkdir -p $(PARTITION_BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --threads 1 --build-jobs 3 \
	  --top-module partition_tb --Mdir $(PARTITION_BENCH_DIR) -o partition_tb $(PARTITION_BENCH_FILES) \
	  > $(PARTITION_BENCH_DIR)/build.log 2>&1 || { tail -20 $(PARTITION_BENCH_DIR)/build.log; exit 1; }
	@status=0; \
	for test in $(PARTITION_BENCH_TESTS); do \
	  $(PARTITION_BENCH_DIR)/partition_tb +test=$$test > $(PARTITION_BENCH_DIR)/$$test.log 2>&1; \
	  grep "^CHECK" $(PARTITION_BENCH_DIR)/$$test.log; \
	  grep "ERROR" $(PARTITION_BENCH_DIR)/$$test.log | head -6; \
	  if grep -qx "BENCH PASS" $(PARTITION_BENCH_DIR)/$$test.log; then echo "PASS $$test"; \
	  else echo "FAIL $$test"; status=1; fi; \
	done; \
	if [ $$status = 0 ]; then echo "PARTITION BENCH PASS"; else echo "PARTITION BENCH FAIL"; fi; \
	exit $$status

# ---------------------------------------------------------------- egress pace
# The top-level bench under a wrapper that watches egr_* at every partition and prints how late the
# top sends the units of each TLP. The sign-off bench may not look inside dut, so this is a build
# of its own, with every run of design.json at the sign-off's seed.
PACE_DIR ?= build/bench/pace
# A run with more plusargs than its test name keeps them, joined to the name by @.
PACE_TESTS ?= $(shell python3 -c "import json; print(' '.join(a.replace('+test=', '').replace(' ', '@') for a in json.load(open('design.json'))['bench']['plusargs']))")
PACE_FILES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))") \
  tb/pace/egress_pace_pkg.sv tb/pace/tb_egress_monitor.sv tb/pace/egress_pace_tb.sv

.PHONY: bench-egress-pace
bench-egress-pace:
	mkdir -p $(PACE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	  --threads 1 --build-jobs 3 --top-module egress_pace_tb --Mdir $(PACE_DIR) -o egress_pace_tb $(PACE_FILES) \
	  > $(PACE_DIR)/build.log 2>&1 || { tail -20 $(PACE_DIR)/build.log; exit 1; }
	@for run in $(PACE_TESTS); do \
	  test=$${run%%@*}; \
	  $(PACE_DIR)/egress_pace_tb +verilator+seed+1 +test=$$test $$(echo "$${run#$$test}" | tr '@' ' ') +period_ns=1 > $(PACE_DIR)/$$test.log 2>&1; \
	  echo "$$test: $$(grep -h '^BENCH' $(PACE_DIR)/$$test.log), $$(grep -h '^EGRESS LATENESS' $(PACE_DIR)/$$test.log)"; \
	  grep -h "^EGRESS LATE \|EGRESS MODEL" $(PACE_DIR)/$$test.log | head -4; \
	done

# ---------------------------------------------------------------- continuous integration
# What every landing runs: the lock, the design files and the bench at both levels, the
# reference model's own tests, the partition through placement with its flow and
# floorplan checks, and the early sign-off of both levels.
.PHONY: ci
ci: design-json model-test bench bench-partition check-floorplan-port_partition check-floorplan-fault early-port_partition early-grasswren

# ---------------------------------------------------------------- pictures
.PHONY: picture-port_partition
picture-port_partition: place-port_partition
	DB=build/port_partition/3_place.odb BOXES=build/port_partition/3_place.boxes $(OPENROAD) flow/scripts/dump_boxes.tcl
	klayout -zz -r flow/scripts/layout_picture.py -rd boxes=build/port_partition/3_place.boxes \
	  -rd png=build/port_partition/3_place.png -rd width=700

# ---------------------------------------------------------------- top level
# The top is built on the routed partition's views. Its scan chains come from the placed
# partition's abstract stage, since routing keeps the chains as stitched. The early sign-off of the
# top reads the placed partition's abstract instead, so that it runs without a routed partition.
export PARTITION_VIEWS := build/port_partition/views
PARTITION_FOR_TOP := $(PARTITION_VIEWS)/port_partition.lef $(PARTITION_VIEWS)/port_partition_ss.lib \
                     $(PARTITION_VIEWS)/port_partition_tt.lib $(PARTITION_VIEWS)/port_partition_ff.lib \
                     build/port_partition/port_partition_chains.tcl
TOP_SDC := constraints/grasswren.func.sdc constraints/grasswren.scan.sdc

.PHONY: abstract-port_partition floorplan-grasswren place-grasswren check-floorplan-grasswren
abstract-port_partition: place-port_partition
	$(STAGE) build/stamps/abstract-port_partition build/port_partition/3_place.odb constraints/port_partition.func.sdc \
	  flow/scripts/kit.tcl flow/scripts/clock_source.tcl flow/scripts/partition_abstract.tcl -- \
	  bash -c 'for corner in SS TT FF; do \
	             KIT_CORNER=$$corner $(OPENROAD) -log build/port_partition/abstract_$$corner.log flow/scripts/partition_abstract.tcl || exit 1; \
	           done'

floorplan-grasswren: synth-grasswren abstract-port_partition views-port_partition
	$(STAGE) build/stamps/floorplan-grasswren $(SYNTH_TOP) $(TOP_SDC) $(PARTITION_FOR_TOP) flow/scripts/kit.tcl \
	  flow/scripts/settings_grasswren.tcl flow/scripts/top_floorplan.tcl flow/scripts/top_pdn.tcl flow/scripts/scan_swap.tcl -- \
	  bash -c 'mkdir -p build/grasswren && $(OPENROAD) -log build/grasswren/2_floorplan.log flow/scripts/top_floorplan.tcl'

place-grasswren: floorplan-grasswren
	$(STAGE) build/stamps/place-grasswren build/grasswren/2_floorplan.odb $(TOP_SDC) $(PARTITION_FOR_TOP) flow/scripts/kit.tcl \
	  flow/scripts/settings_grasswren.tcl flow/scripts/flow_checks.tcl flow/scripts/place_global.tcl flow/scripts/place.tcl \
	  flow/scripts/scan_chains_grasswren.tcl flow/scripts/scan_stitch.tcl flow/scripts/scan_enable_tree.tcl \
	  flow/scripts/clock_source.tcl flow/scripts/top_path_groups.tcl -- \
	  bash -c 'LEVEL=grasswren $(OPENROAD) -log build/grasswren/3_1_global_place.log flow/scripts/place_global.tcl && \
	           LEVEL=grasswren $(OPENROAD) -log build/grasswren/3_place.log flow/scripts/place.tcl'

check-floorplan-grasswren: place-grasswren
	LEVEL=grasswren $(OPENROAD) flow/scripts/check_floorplan.tcl

include flow/top_backend.mk

# ---------------------------------------------------------------- Murphi models (outside CI)
include murphi/model.mk
include flow/dft.mk
include flow/backend.mk
include flow/signoff.mk
include flow/flat.mk
