FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
OPENROAD  ?= openroad
NUM_CORES ?= 8

BUILD    = build/flow
REPORTS  = $(BUILD)/reports
ORFS_DIR = $(BUILD)/orfs
SIGNOFF_CONFIG ?= signoff/rsb.toml

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES  = constraints/rsb_common.tcl $(wildcard constraints/rsb_*.sdc)

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command line. DFFHQx4 has no scan twin, so flops
# map to DFFHQN, which the scan stage swaps for SDFH.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk FLOW_HOME=$(FLOW_HOME) \
       WORK_HOME=$(ORFS_DIR) NUM_CORES=$(NUM_CORES) RTL_FILES="$(RTL_FILES)" DONT_USE_CELLS="$(DONT_USE)"
ORFS_RESULTS = $(ORFS_DIR)/results/asap7/rsb

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
STAGE = FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) REPORTS_DIR=$(REPORTS) $(OPENROAD) -no_init -exit
SETUP = flow/setup.tcl

.PHONY: all synth synth-count floorplan place reports check-floorplan test-flow ci clean-flow
all: place

# SYNTHESIS
synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(RTL_FILES) flow/config.mk constraints/rsb_func.sdc constraints/rsb_common.tcl
	$(ORFS) $(ORFS_RESULTS)/base/1_2_yosys.v
	mkdir -p $(REPORTS)
	cp $(ORFS_RESULTS)/base/1_2_yosys.v $@
	cp $(ORFS_DIR)/reports/asap7/rsb/base/synth_stat.txt $(REPORTS)/synth_stat.txt

# Cells by unit come from a second synthesis that keeps every module, since the flat netlist loses the hierarchy.
synth-count: $(REPORTS)/cells_by_unit.txt

$(REPORTS)/cells_by_unit.txt: $(RTL_FILES) flow/config.mk flow/cells_by_unit.py
	$(ORFS) FLOW_VARIANT=hier SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 $(ORFS_RESULTS)/hier/1_2_yosys.v
	mkdir -p $(REPORTS)
	$(PYTHON) flow/cells_by_unit.py $(ORFS_DIR)/reports/asap7/rsb/hier/synth_stat.txt > $@
	cat $@

# FLOORPLAN
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_1_outline.odb: $(BUILD)/1_synth.v flow/floorplan.tcl $(SETUP)
	@mkdir -p $(BUILD)/logs $(REPORTS)
	IN=$< OUT=$@ $(STAGE) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_1_outline.log

$(BUILD)/2_2_macros.odb: $(BUILD)/2_1_outline.odb flow/macros.tcl $(SETUP)
	@mkdir -p $(BUILD)/logs $(REPORTS)
	IN=$< OUT=$@ $(STAGE) flow/macros.tcl 2>&1 | tee $(BUILD)/logs/2_2_macros.log

$(BUILD)/2_3_pins.odb: $(BUILD)/2_2_macros.odb flow/pins.tcl $(SETUP)
	@mkdir -p $(BUILD)/logs $(REPORTS)
	IN=$< OUT=$@ $(STAGE) flow/pins.tcl 2>&1 | tee $(BUILD)/logs/2_3_pins.log

$(BUILD)/2_4_scan.odb: $(BUILD)/2_3_pins.odb flow/scan_swap.tcl $(SETUP)
	@mkdir -p $(BUILD)/logs $(REPORTS)
	IN=$< OUT=$@ $(STAGE) flow/scan_swap.tcl 2>&1 | tee $(BUILD)/logs/2_4_scan.log

$(BUILD)/2_floorplan.odb: $(BUILD)/2_4_scan.odb flow/pdn.tcl $(SETUP)
	@mkdir -p $(BUILD)/logs $(REPORTS)
	IN=$< OUT=$@ $(STAGE) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/2_5_pdn.log

# PLACEMENT
place: $(BUILD)/3_place.odb reports

$(BUILD)/3_place.def: $(BUILD)/3_place.odb

$(BUILD)/3_place.odb: $(BUILD)/2_floorplan.odb flow/place.tcl $(SETUP) $(SDC_FILES)
	@mkdir -p $(BUILD)/logs $(REPORTS)
	IN=$< OUT=$@ $(STAGE) flow/place.tcl 2>&1 | tee $(BUILD)/logs/3_place.log

# Placed timing and constraint checks, one session a mode
MODES = func bist shift capture
reports: $(foreach mode,$(MODES),$(REPORTS)/place_$(mode).rpt)

$(REPORTS)/place_%.rpt: $(BUILD)/3_place.odb flow/report.tcl $(SETUP) $(SDC_FILES)
	@mkdir -p $(BUILD)/logs $(REPORTS)
	IN=$< MODE=$* OUT=$@ $(STAGE) flow/report.tcl 2>&1 | tee $(BUILD)/logs/3_report_$*.log

# CHECKS
check-floorplan: $(BUILD)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/3_place.def --outline $(REPORTS)/outline.txt --settings flow/place.tcl

test-flow:
	$(PYTHON) tests/flow/test_check_floorplan.py

# CI: the bench, the flow through global placement with its checks, the early sign-off run and the floorplan check.
# Each stage fails on its own fault: a constraint that matches nothing or an unconstrained endpoint (report.tcl), an
# illegal macro (macros.tcl, check_placement), an unconnected supply (pdn.tcl, place.tcl).
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(NUM_CORES)
	$(MAKE) place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.odb --out $(BUILD)/signoff_early -j $(NUM_CORES)
	$(MAKE) check-floorplan test-flow

clean-flow:
	rm -rf $(BUILD)
