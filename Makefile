FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
OPENROAD  ?= openroad
YOSYS     ?= yosys
NUM_CORES ?= 8

BUILD   ?= build/flow
REPORTS  = $(BUILD)/reports
STAMPS   = $(BUILD)/stamps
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

# STAGE STAMPS
# A stage runs when its output is missing or when the hash of its inputs and settings differs from the stamp that
# its last good run left. File dates never decide, since a fresh checkout or a restored build folder gives new ones.
# The inputs are the rule's prerequisites, which include the stamp of the stage before, so a change runs on down.
TOOLS := $(shell $(YOSYS) -V 2>&1; $(OPENROAD) -version 2>&1) $(FLOW_HOME)
key    = { cat $(filter-out FORCE,$^); echo '$(TOOLS) $(1)'; } | sha256sum | cut -d ' ' -f 1
fresh  = test -f $(1) && test "$$($(call key,$(2)))" = "$$(cat $@ 2>/dev/null)"
seal   = $(call key,$(1)) > $@

.PHONY: all synth synth-count floorplan place reports check-place check-floorplan test-floorplan-check test-cell-shares \
        test-flow-faults model-test fourstate unit-test bench-signoff bench-long bench-zone-walk early-signoff ci clean-flow FORCE
all: place

$(STAMPS) $(REPORTS) $(BUILD)/logs:
	mkdir -p $@

# SYNTHESIS
# ORFS decides by dates inside its own folder, so its results go first whenever the inputs changed.
SYNTH_SETTINGS = $(DONT_USE)
synth: $(STAMPS)/synth

$(STAMPS)/synth: $(RTL_FILES) flow/config.mk constraints/rsb_func.sdc constraints/rsb_common.tcl FORCE | $(STAMPS) $(REPORTS)
	@$(call fresh,$(BUILD)/1_synth.v,$(SYNTH_SETTINGS)) && echo "synth: inputs unchanged" || { \
	  rm -f $@ && rm -rf $(ORFS_DIR)/{results,objects,logs,reports}/asap7/rsb/base && \
	  $(ORFS) $(ORFS_RESULTS)/base/1_2_yosys.v && \
	  cp $(ORFS_RESULTS)/base/1_2_yosys.v $(BUILD)/1_synth.v && \
	  cp $(ORFS_DIR)/reports/asap7/rsb/base/synth_stat.txt $(REPORTS)/synth_stat.txt && \
	  $(call seal,$(SYNTH_SETTINGS)); }

# Cells by unit come from a second synthesis that keeps every module, since the flat netlist loses the hierarchy.
synth-count: $(STAMPS)/synth-count

$(STAMPS)/synth-count: $(RTL_FILES) flow/config.mk flow/cells_by_unit.py FORCE | $(STAMPS) $(REPORTS)
	@$(call fresh,$(REPORTS)/cells_by_unit.txt,$(SYNTH_SETTINGS)) && echo "synth-count: inputs unchanged" || { \
	  rm -f $@ && rm -rf $(ORFS_DIR)/{results,objects,logs,reports}/asap7/rsb/hier && \
	  $(ORFS) FLOW_VARIANT=hier SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 $(ORFS_RESULTS)/hier/1_2_yosys.v && \
	  $(PYTHON) flow/cells_by_unit.py $(ORFS_DIR)/reports/asap7/rsb/hier/synth_stat.txt > $(REPORTS)/cells_by_unit.txt && \
	  $(call seal,$(SYNTH_SETTINGS)); }
	cat $(REPORTS)/cells_by_unit.txt

# FLOORPLAN
# $(call openroad_stage,SCRIPT,IN,OUT,LOG,SETTINGS): one OpenROAD session, run when its stamp is stale
define openroad_stage
@$(call fresh,$(3),$(5)) && echo "$(notdir $(3)): inputs unchanged" || { \
	  rm -f $@ && IN=$(2) OUT=$(3) $(5) $(STAGE) $(1) 2>&1 | tee $(BUILD)/logs/$(4).log && \
	  $(call seal,$(5)); }
endef

UTILIZATION_SETTINGS = $(if $(CORE_UTILIZATION),CORE_UTILIZATION=$(CORE_UTILIZATION))
floorplan: $(STAMPS)/pdn

$(STAMPS)/outline: $(STAMPS)/synth flow/floorplan.tcl $(SETUP) FORCE | $(BUILD)/logs
	$(call openroad_stage,flow/floorplan.tcl,$(BUILD)/1_synth.v,$(BUILD)/2_1_outline.odb,2_1_outline,$(UTILIZATION_SETTINGS))

$(STAMPS)/macros: $(STAMPS)/outline flow/macros.tcl $(SETUP) FORCE | $(BUILD)/logs
	$(call openroad_stage,flow/macros.tcl,$(BUILD)/2_1_outline.odb,$(BUILD)/2_2_macros.odb,2_2_macros)

$(STAMPS)/pins: $(STAMPS)/macros flow/pins.tcl $(SETUP) FORCE | $(BUILD)/logs
	$(call openroad_stage,flow/pins.tcl,$(BUILD)/2_2_macros.odb,$(BUILD)/2_3_pins.odb,2_3_pins)

$(STAMPS)/scan: $(STAMPS)/pins flow/scan_swap.tcl $(SETUP) FORCE | $(BUILD)/logs
	$(call openroad_stage,flow/scan_swap.tcl,$(BUILD)/2_3_pins.odb,$(BUILD)/2_4_scan.odb,2_4_scan)

$(STAMPS)/pdn: $(STAMPS)/scan flow/pdn.tcl $(SETUP) FORCE | $(BUILD)/logs
	$(call openroad_stage,flow/pdn.tcl,$(BUILD)/2_4_scan.odb,$(BUILD)/2_floorplan.odb,2_5_pdn)

# PLACEMENT
place: $(STAMPS)/place check-place reports

$(STAMPS)/place: $(STAMPS)/pdn flow/place.tcl $(SETUP) constraints/rsb_func.sdc constraints/rsb_common.tcl FORCE | $(BUILD)/logs
	$(call openroad_stage,flow/place.tcl,$(BUILD)/2_floorplan.odb,$(BUILD)/3_place.odb,3_place)

# Later stages that name the database as a file reach it through its stamp.
$(BUILD)/3_place.odb $(BUILD)/3_place.def: $(STAMPS)/place ;

# Legal cells and macros, and every supply pin on a connected grid
check-place: $(STAMPS)/check-place

$(STAMPS)/check-place: $(STAMPS)/place flow/check_place.tcl $(SETUP) FORCE | $(BUILD)/logs
	$(call openroad_stage,flow/check_place.tcl,$(BUILD)/3_place.odb,$(REPORTS)/check_place.txt,3_check_place)

# Placed timing and constraint checks, one session a mode. A report fails on a constraint that matches nothing and
# on an unconstrained endpoint.
MODES = func bist shift capture
reports: $(foreach mode,$(MODES),$(STAMPS)/report-$(mode))

$(STAMPS)/report-%: $(STAMPS)/place flow/report.tcl $(SETUP) constraints/rsb_%.sdc constraints/rsb_common.tcl FORCE | $(BUILD)/logs
	$(call openroad_stage,flow/report.tcl,$(BUILD)/3_place.odb,$(REPORTS)/place_$*.rpt,3_report_$*,MODE=$*)

# Supply vias over each macro by cut layer, and the M8 rows that carry its current up
.PHONY: macro-grid
macro-grid: $(STAMPS)/pdn | $(REPORTS)
	IN=$(BUILD)/2_floorplan.odb OUT=$(REPORTS)/macro_grid.txt $(STAGE) scripts/macro_grid.tcl

# CHECKS
check-floorplan: $(STAMPS)/place
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/3_place.def --outline $(REPORTS)/outline.txt --settings flow/place.tcl

test-floorplan-check:
	$(PYTHON) -m pytest -q tests/flow/test_check_floorplan.py

# The share check shown failing on a copy whose hold cells carry another prefix, and on untagged hold cells
test-cell-shares: $(STAMPS)/place
	tests/flow/test_cell_shares.sh $(BUILD)/3_place.odb $(BUILD)/tests

# Each flow check shown failing once on a planted fault in the placed database or in a copy of the constraints
test-flow-faults: $(STAMPS)/place
	FLOW_BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) $(PYTHON) -m pytest -q tests/flow/test_flow_faults.py

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# No control output unknown after reset, in Icarus; the same run without resets must fail
fourstate:
	BUILD=$(BUILD) tests/fourstate/run.sh

UNITS = $(notdir $(wildcard tests/unit/*))
unit-test: $(addprefix unit-,$(UNITS))

# Verilator makes only the last folder of its -Mdir, so the unit's own folder is made first.
unit-%:
	mkdir -p $(BUILD)/unit/$*
	$(MAKE) --no-print-directory -C tests/unit/$* test BUILD=$(abspath $(BUILD))/unit/$*

# Coverage joined at RTL freeze: 90% of lines and branches over all bench runs.
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff_bench -j $(NUM_CORES)

# Long sector streams (test=long), too long for the sign-off runs
bench-long:
	BUILD=$(BUILD) tests/long/run.sh

# Zone walk and zone alone: the land latency of back-to-back sectors with a zone change in each, at one beat a cycle
# and at mixed ingest patterns, and of a sector alone at each of 16 offsets (not the sign-off bench's tests)
bench-zone-walk:
	BUILD=$(BUILD) tests/zone_walk/run.sh

early-signoff: $(STAMPS)/place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.odb --out $(BUILD)/signoff_early -j $(NUM_CORES)

# CI
# Run with make -k, so that one failing step still lets the independent ones run and report.
ci: model-test unit-test fourstate bench-signoff bench-long bench-zone-walk place early-signoff check-floorplan test-floorplan-check \
    test-cell-shares test-views-check test-eco

clean-flow:
	rm -rf $(BUILD)

FORCE:

# STAGES AFTER PLACEMENT
include flow/backend.mk
