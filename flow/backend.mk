# BACKEND STAGES
# Each stage reads the database of the one before and writes its own, and runs when its stamp is stale, as the
# stages through placement do, so a change runs on down from the stage that changed.
BACKEND_SETUP = flow/backend_setup.tcl
MODE_SDC = constraints/rsb_common.tcl $(foreach mode,$(MODES),constraints/rsb_$(mode).sdc)
KLAYOUT ?= klayout
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

.PHONY: scan-chains cts grt route final views backend-reports
scan-chains: $(STAMPS)/stitch $(STAMPS)/scan-groups
cts: $(STAMPS)/cts $(STAMPS)/clock-cts
grt: $(STAMPS)/grt
route: $(STAMPS)/route
final: $(STAMPS)/final $(STAMPS)/gds

# SCAN
$(STAMPS)/stitch: $(STAMPS)/place flow/scan_stitch.tcl flow/scan_description.tcl $(SETUP) FORCE | $(BUILD)/logs
	$(call openroad_stage,flow/scan_stitch.tcl,$(BUILD)/3_place.odb,$(BUILD)/4_scan.odb,4_scan)

$(STAMPS)/scan-groups: $(STAMPS)/stitch scripts/scan_groups.tcl FORCE | $(BUILD)/logs
	$(call openroad_stage,scripts/scan_groups.tcl,$(BUILD)/4_scan.odb,$(REPORTS)/scan_groups.txt,4_scan_groups)

# CLOCK TREE
# The tree and the func repair come first. Shift and capture then repair their own hold in sessions of their own,
# and a last func pass mends whatever those moved. The tree stage writes the chain description again, with each
# chain ordered by clock leaf.
$(STAMPS)/tree: $(STAMPS)/stitch flow/cts.tcl flow/scan_description.tcl $(BACKEND_SETUP) $(MODE_SDC) FORCE | $(BUILD)/logs
	$(call openroad_stage,flow/cts.tcl,$(BUILD)/4_scan.odb,$(BUILD)/4_1_tree.odb,4_1_tree)

$(STAMPS)/hold-shift: $(STAMPS)/tree flow/repair_modes.tcl $(BACKEND_SETUP) $(MODE_SDC) FORCE | $(BUILD)/logs
	$(call openroad_stage,flow/repair_modes.tcl,$(BUILD)/4_1_tree.odb,$(BUILD)/4_2_shift.odb,4_2_shift,MODE=shift)

$(STAMPS)/hold-capture: $(STAMPS)/hold-shift flow/repair_modes.tcl $(BACKEND_SETUP) $(MODE_SDC) FORCE | $(BUILD)/logs
	$(call openroad_stage,flow/repair_modes.tcl,$(BUILD)/4_2_shift.odb,$(BUILD)/4_3_capture.odb,4_3_capture,MODE=capture)

$(STAMPS)/cts: $(STAMPS)/hold-capture flow/repair_modes.tcl $(BACKEND_SETUP) $(MODE_SDC) FORCE | $(BUILD)/logs
	$(call openroad_stage,flow/repair_modes.tcl,$(BUILD)/4_3_capture.odb,$(BUILD)/4_cts.odb,4_4_func,MODE=func)

$(STAMPS)/clock-cts: $(STAMPS)/cts scripts/clock_report.tcl $(BACKEND_SETUP) $(MODE_SDC) FORCE | $(BUILD)/logs
	$(call openroad_stage,scripts/clock_report.tcl,$(BUILD)/4_cts.odb,$(REPORTS)/clock_cts.txt,4_clock_report)

$(STAMPS)/timing-cts-%: $(STAMPS)/cts scripts/timing_report.tcl $(BACKEND_SETUP) $(MODE_SDC) FORCE | $(BUILD)/logs
	$(call openroad_stage,scripts/timing_report.tcl,$(BUILD)/4_cts.odb,$(REPORTS)/cts_$*.rpt,4_timing_$*,MODE=$*)

# ROUTING
$(STAMPS)/grt: $(STAMPS)/cts flow/grt.tcl $(BACKEND_SETUP) $(MODE_SDC) FORCE | $(BUILD)/logs
	$(call openroad_stage,flow/grt.tcl,$(BUILD)/4_cts.odb,$(BUILD)/5_grt.odb,5_grt)

$(STAMPS)/route: $(STAMPS)/grt flow/route.tcl $(BACKEND_SETUP) FORCE | $(BUILD)/logs
	$(call openroad_stage,flow/route.tcl,$(BUILD)/5_grt.odb,$(BUILD)/5_route.odb,5_route)

# FILL, NETLIST, PARASITICS, LEF
$(STAMPS)/final: $(STAMPS)/route flow/finish.tcl $(BACKEND_SETUP) FORCE | $(BUILD)/logs
	$(call openroad_stage,flow/finish.tcl,$(BUILD)/5_route.odb,$(BUILD)/6_final.odb,6_final)

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.lef: $(STAMPS)/final ;

$(STAMPS)/timing-final-%: $(STAMPS)/final scripts/timing_report.tcl $(BACKEND_SETUP) $(MODE_SDC) FORCE | $(BUILD)/logs
	$(call openroad_stage,scripts/timing_report.tcl,$(BUILD)/6_final.odb,$(REPORTS)/final_$*.rpt,6_timing_$*,MODE=$* SPEF=$(BUILD)/6_final_CORNER.spef)

$(STAMPS)/clock-final: $(STAMPS)/final scripts/clock_report.tcl $(BACKEND_SETUP) $(MODE_SDC) FORCE | $(BUILD)/logs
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

# VIEWS
# A Liberty model for each mode and corner, one corner a session, so that the fast view gets the fast clock-to-output.
$(STAMPS)/view-%: $(STAMPS)/final flow/views.tcl $(BACKEND_SETUP) $(MODE_SDC) FORCE | $(BUILD)/logs
	@mkdir -p $(BUILD)/views
	$(call openroad_stage,flow/views.tcl,$(BUILD)/6_final.odb,$(BUILD)/views/rsb_$*.lib,6_view_$*,MODE=$(word 1,$(subst _, ,$*)) CORNERS=$(word 2,$(subst _, ,$*)) SPEF=$(BUILD)/6_final_CORNER.spef)

views: $(foreach mode,$(MODES),$(foreach corner,slow fast,$(STAMPS)/view-$(mode)_$(corner))) $(STAMPS)/gds
