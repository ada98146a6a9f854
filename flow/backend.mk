# BACKEND STAGES
# Each stage reads the database of the one before and writes its own, and runs when its stamp is stale, as the
# stages through placement do, so a change runs on down from the stage that changed.
BACKEND_SETUP = flow/backend_setup.tcl
MODE_SDC = constraints/rsb_common.tcl $(foreach mode,$(MODES),constraints/rsb_$(mode).sdc)
KLAYOUT ?= klayout
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

.PHONY: scan-chains cts grt route eco final views backend-reports
scan-chains: $(STAMPS)/stitch $(STAMPS)/scan-groups
cts: $(STAMPS)/cts $(STAMPS)/clock-cts
grt: $(STAMPS)/grt
route: $(STAMPS)/route-clean
eco: $(STAMPS)/eco
final: $(STAMPS)/final $(STAMPS)/gds

# SCAN
$(STAMPS)/stitch: $(STAMPS)/place flow/scan_stitch.tcl flow/scan_description.tcl $(SETUP) FORCE | $(BUILD)/logs
	$(call openroad_stage,flow/scan_stitch.tcl,$(BUILD)/3_place.odb,$(BUILD)/4_scan.odb,4_scan)

$(STAMPS)/scan-groups: $(STAMPS)/stitch scripts/scan_groups.tcl FORCE | $(BUILD)/logs
	$(call openroad_stage,scripts/scan_groups.tcl,$(BUILD)/4_scan.odb,$(REPORTS)/scan_groups.txt,4_scan_groups)

# CLOCK TREE
# The tree, then its balance in func, then the func repair. Shift and capture repair their own hold in sessions
# of their own, and a last func pass mends whatever those moved. The tree stage writes the chain description again,
# with each chain ordered by clock leaf.
$(STAMPS)/tree: $(STAMPS)/stitch flow/cts.tcl flow/scan_description.tcl $(BACKEND_SETUP) $(MODE_SDC) FORCE | $(BUILD)/logs
	$(call openroad_stage,flow/cts.tcl,$(BUILD)/4_scan.odb,$(BUILD)/4_1_tree.odb,4_1_tree)

$(STAMPS)/balance: $(STAMPS)/tree flow/balance.tcl $(BACKEND_SETUP) $(MODE_SDC) FORCE | $(BUILD)/logs
	$(call openroad_stage,flow/balance.tcl,$(BUILD)/4_1_tree.odb,$(BUILD)/4_2_balance.odb,4_2_balance)

$(STAMPS)/repair-func: $(STAMPS)/balance flow/repair_modes.tcl flow/load_split.tcl $(BACKEND_SETUP) $(MODE_SDC) FORCE | $(BUILD)/logs
	$(call openroad_stage,flow/repair_modes.tcl,$(BUILD)/4_2_balance.odb,$(BUILD)/4_3_func.odb,4_3_func,MODE=func)

$(STAMPS)/hold-shift: $(STAMPS)/repair-func flow/repair_modes.tcl flow/load_split.tcl $(BACKEND_SETUP) $(MODE_SDC) FORCE | $(BUILD)/logs
	$(call openroad_stage,flow/repair_modes.tcl,$(BUILD)/4_3_func.odb,$(BUILD)/4_4_shift.odb,4_4_shift,MODE=shift)

$(STAMPS)/hold-capture: $(STAMPS)/hold-shift flow/repair_modes.tcl flow/load_split.tcl $(BACKEND_SETUP) $(MODE_SDC) FORCE | $(BUILD)/logs
	$(call openroad_stage,flow/repair_modes.tcl,$(BUILD)/4_4_shift.odb,$(BUILD)/4_5_capture.odb,4_5_capture,MODE=capture)

$(STAMPS)/cts: $(STAMPS)/hold-capture flow/repair_modes.tcl flow/load_split.tcl $(BACKEND_SETUP) $(MODE_SDC) FORCE | $(BUILD)/logs
	$(call openroad_stage,flow/repair_modes.tcl,$(BUILD)/4_5_capture.odb,$(BUILD)/4_cts.odb,4_6_func,MODE=func)

$(STAMPS)/clock-balance: $(STAMPS)/balance scripts/clock_report.tcl scripts/clock_sinks.tcl $(BACKEND_SETUP) $(MODE_SDC) FORCE | $(BUILD)/logs
	$(call openroad_stage,scripts/clock_report.tcl,$(BUILD)/4_2_balance.odb,$(REPORTS)/clock_balance.txt,4_clock_balance,GLOBAL_ROUTE=1)

$(STAMPS)/clock-cts: $(STAMPS)/cts scripts/clock_report.tcl scripts/clock_sinks.tcl $(BACKEND_SETUP) $(MODE_SDC) FORCE | $(BUILD)/logs
	$(call openroad_stage,scripts/clock_report.tcl,$(BUILD)/4_cts.odb,$(REPORTS)/clock_cts.txt,4_clock_report,GLOBAL_ROUTE=1)

$(STAMPS)/timing-cts-%: $(STAMPS)/cts scripts/timing_report.tcl $(BACKEND_SETUP) $(MODE_SDC) FORCE | $(BUILD)/logs
	$(call openroad_stage,scripts/timing_report.tcl,$(BUILD)/4_cts.odb,$(REPORTS)/cts_$*.rpt,4_timing_$*,MODE=$*)

# ROUTING
$(STAMPS)/grt: $(STAMPS)/cts flow/grt.tcl $(BACKEND_SETUP) $(MODE_SDC) FORCE | $(BUILD)/logs
	$(call openroad_stage,flow/grt.tcl,$(BUILD)/4_cts.odb,$(BUILD)/5_grt.odb,5_grt)

$(STAMPS)/route: $(STAMPS)/grt flow/route.tcl $(BACKEND_SETUP) FORCE | $(BUILD)/logs
	$(call openroad_stage,flow/route.tcl,$(BUILD)/5_grt.odb,$(BUILD)/5_route.odb,5_route)

$(STAMPS)/route-clean: $(STAMPS)/route flow/route_clean.tcl flow/eco_attempt.tcl flow/eco_guides.tcl $(BACKEND_SETUP) FORCE | $(BUILD)/logs
	$(call openroad_stage,flow/route_clean.tcl,$(BUILD)/5_route.odb,$(BUILD)/5_route_clean.odb,5_route_clean)

include flow/eco.mk

# FILL, NETLIST, PARASITICS, LEF
$(STAMPS)/final: $(STAMPS)/eco flow/finish.tcl $(BACKEND_SETUP) FORCE | $(BUILD)/logs
	$(call openroad_stage,flow/finish.tcl,$(BUILD)/5_eco.odb,$(BUILD)/6_final.odb,6_final)

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.lef: $(STAMPS)/final ;

$(STAMPS)/timing-final-%: $(STAMPS)/final scripts/timing_report.tcl $(BACKEND_SETUP) $(MODE_SDC) FORCE | $(BUILD)/logs
	$(call openroad_stage,scripts/timing_report.tcl,$(BUILD)/6_final.odb,$(REPORTS)/final_$*.rpt,6_timing_$*,MODE=$* SPEF=$(BUILD)/6_final_CORNER.spef)

$(STAMPS)/clock-final: $(STAMPS)/final scripts/clock_report.tcl scripts/clock_sinks.tcl $(BACKEND_SETUP) $(MODE_SDC) FORCE | $(BUILD)/logs
	$(call openroad_stage,scripts/clock_report.tcl,$(BUILD)/6_final.odb,$(REPORTS)/clock_final.txt,6_clock_report,SPEF=$(BUILD)/6_final_CORNER.spef)

backend-reports: $(foreach mode,$(MODES),$(STAMPS)/timing-cts-$(mode) $(STAMPS)/timing-final-$(mode)) \
                 $(STAMPS)/clock-cts $(STAMPS)/clock-final $(STAMPS)/scan-groups

# GDS
# The technology file names its LEFs relative to the DEF's folder, or the stream loses its vias. The fakeram macros
# ship no layout, so their cells stay empty in the stream.
$(STAMPS)/gds: $(STAMPS)/final $(PLATFORM_DIR)/KLayout/asap7.lyt FORCE | $(BUILD)/logs
	@$(call fresh,$(BUILD)/6_final.gds) && echo "6_final.gds: inputs unchanged" || { \
	  rm -f $@ && \
	  $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(BUILD)/klayout.lyt --reference-dir $(BUILD) \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	      $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef && \
	  GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=rsb -rd in_def=$(BUILD)/6_final.def \
	    -rd in_files="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)" -rd seal_file= \
	    -rd out_file=$(BUILD)/6_final.gds -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/6_gds.log && \
	  $(call seal); }

$(BUILD)/6_final.gds: $(STAMPS)/gds ;

include flow/views.mk

# OWN CHECKS ON THE FINAL DATABASE
# SLVT and hold-buffer shares with utilization, and the staggered shift simulation through every chain of the final
# netlist. Each one's failing input is shown in the runs that introduced it.
.PHONY: shares-final shift-sim own-checks signoff signoff-run
shares-final: $(STAMPS)/final | $(REPORTS)
	IN=$(BUILD)/6_final.odb $(STAGE) scripts/cell_shares.tcl 2>&1 | tee $(REPORTS)/cell_shares_final.txt

shift-sim: $(STAMPS)/final | $(REPORTS)
	tests/scan/run.sh $(BUILD)/6_final.v $(REPORTS)/scan_chains.json $(BUILD)/scan-sim

# Shift IR: the power of one load of random chain data from the shift simulation, its static drop with the bump
# feeds of the sign-off configuration, at most 3% at 1.25 times that power. The maps bin each rail's node voltages.
.PHONY: ir-shift ir-maps-shift ir-maps-workload
ir-shift: shift-sim | $(REPORTS)
	IN=$(BUILD)/6_final.odb SPEF=$(BUILD)/6_final_CORNER.spef VCD=$(BUILD)/scan-sim/shift_random.vcd \
	  OUT=$(REPORTS)/ir_shift $(STAGE) scripts/ir_shift.tcl 2>&1 | tee $(REPORTS)/ir_shift.txt

ir-maps-shift: ir-shift
	for rail in VDD VSS; do \
	  $(PYTHON) scripts/ir_map.py $(REPORTS)/ir_shift/$$rail.voltage.csv --def $(BUILD)/6_final.def --case shift \
	    --out $(REPORTS)/ir_maps/shift_$$rail || exit 1; \
	done

# The workload drop is the sign-off command's own, so its map is drawn from that run's node voltages.
ir-maps-workload:
	for rail in VDD VSS; do \
	  $(PYTHON) scripts/ir_map.py $(BUILD)/signoff_full/ir/$$rail.voltage.csv --def $(BUILD)/6_final.def \
	    --case workload --out $(REPORTS)/ir_maps/workload_$$rail || exit 1; \
	done

# PICTURES
# The layout by unit and the clock tree by arrival at SS, drawn from the final database for the run record.
.PHONY: pictures
pictures: $(STAMPS)/final scripts/layout_picture.tcl scripts/layout_picture_view.tcl scripts/clock_picture.tcl scripts/clock_sinks.tcl | $(REPORTS) $(BUILD)/logs
	IN=$(BUILD)/6_final.odb OUT=$(REPORTS)/layout.png $(STAGE) scripts/layout_picture.tcl 2>&1 | tee $(BUILD)/logs/6_layout_picture.log
	IN=$(BUILD)/6_final.odb OUT=$(REPORTS)/clock.png SPEF=$(BUILD)/6_final_CORNER.spef $(STAGE) scripts/clock_picture.tcl 2>&1 | tee $(REPORTS)/clock_picture.txt

# SHIFT LINKS
# Every chain link with its launch and capture group and its hold slack in shift, one corner a session.
SHIFT_LINK_CORNERS = slow fast
.PHONY: shift-links test-shift-links
shift-links: $(foreach corner,$(SHIFT_LINK_CORNERS),$(STAMPS)/shift-links-$(corner))

$(STAMPS)/shift-links-%: $(STAMPS)/final scripts/shift_links.tcl $(BACKEND_SETUP) $(MODE_SDC) FORCE | $(BUILD)/logs
	$(call openroad_stage,scripts/shift_links.tcl,$(BUILD)/6_final.odb,$(REPORTS)/shift_links_$*.txt,6_shift_links_$*,CORNERS=$* CHAINS=$(REPORTS)/scan_chains.json SPEF=$(BUILD)/6_final_CORNER.spef)

# The link record shown failing on a copy of the description with one flop moved into another group's chain
test-shift-links: $(STAMPS)/final
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); a, b = d["chains"][0], d["chains"][8]; a["flops"].append(b["flops"].pop()); a["length"] += 1; b["length"] -= 1; json.dump(d, open(sys.argv[2], "w"))' $(REPORTS)/scan_chains.json $(BUILD)/bad_chains.json
	! IN=$(BUILD)/6_final.odb CORNERS=slow CHAINS=$(BUILD)/bad_chains.json SPEF=$(BUILD)/6_final_CORNER.spef OUT=$(BUILD)/bad_links.txt $(STAGE) scripts/shift_links.tcl
	grep -q "^FAIL chain 0: .*(group 0) -> .*(group 1)" $(BUILD)/bad_links.txt

own-checks: shares-final shift-sim ir-maps-shift $(STAMPS)/clock-final $(STAMPS)/scan-groups fourstate shift-links pictures

# SIGN-OFF
# Everything from a clean checkout to GDS and the views, the own checks, and the whole sign-off run. Run it with
# make -k: the sign-off run depends on the GDS and the views only, so an own check that misses its limit still lets
# it run, and make still fails. SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, which later runs
# are held to.
signoff: signoff-run own-checks

signoff-run: $(STAMPS)/gds views
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --out $(BUILD)/signoff_full -j $(NUM_CORES) $(SIGNOFF_FLAGS); status=$$?; \
	  $(MAKE) --no-print-directory ir-maps-workload BUILD=$(BUILD) && exit $$status
