# ECO
# The last setup and hold misses are mended on the routed database in up to three rounds. A round first runs the
# sign-off command's routing, lvs, parasitics and slack checks on its input, whose SPEFs (SS and FF for the slow and
# fast corners) and slack items the round works from. The rounds mend setup and hold only, so an item of routing, lvs
# or parasitics that does not pass stops the ECO at that check. A slew session first buffers the pins over the slew or
# capacitance limit on those parasitics; one session a mode then makes threshold swaps for setup and delay cells for
# hold, and the routing step routes again only the nets that those sessions changed. The first round always runs, for
# the slew session on the routed wires; a later round runs only when the check before it found a setup or hold miss.
# The check after the last round is the ECO's own result, and the ECO's database waits for it. Slew is judged by the
# sign-off run that follows, since the command's electrical check added about 25 minutes to each check (12 sessions,
# one after another).
ECO_MODES = slew func bist capture shift
ECO_INPUTS = flow/eco.tcl flow/eco_route.tcl flow/eco_attempt.tcl flow/eco_guides.tcl flow/load_split.tcl $(BACKEND_SETUP) $(MODE_SDC)
ECO_CHECK_INPUTS = $(SIGNOFF_CONFIG) $(MODE_SDC) scripts/eco_check_view.tcl scripts/eco_misses.py $(BACKEND_SETUP) \
                   $(PLATFORM_DIR)/KLayout/asap7.lyt

.PHONY: eco-report
eco: $(STAMPS)/eco $(STAMPS)/eco-check-4
eco-report: $(STAMPS)/eco-check-4

# $(call eco_gds,FOLDER): FOLDER/6_final.def streamed as the gds rule streams the final DEF, with a technology file
# whose LEF paths count from FOLDER
eco_gds = $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --output $(1)/klayout.lyt --reference-dir $(1) \
  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef && \
  GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=rsb -rd in_def=$(1)/6_final.def \
    -rd in_files="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)" -rd seal_file= \
    -rd out_file=$(1)/6_final.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py

# $(call eco_check,ROUND,STAMP BEFORE,DATABASE): sign-off routing, lvs, parasitics and slack on the round's input.
# The command reads a filled copy of the input and its GDS, made as the final stage and the gds rule make theirs.
# scripts/eco_misses.py lists the setup and hold misses, and fails on any routing, lvs or parasitics item that did not
# pass and on a report that it cannot read. After a round that had nothing to fix, the input is unchanged and the
# last check stands.
define eco_check
$(STAMPS)/eco-check-$(1): $(2) $(ECO_CHECK_INPUTS) FORCE | $(BUILD)/logs
	@$$(call fresh,$(BUILD)/eco_$(1)/misses.txt) && echo "eco check $(1): inputs unchanged" || { \
	  rm -f $$@ && rm -rf $(BUILD)/eco_$(1) && mkdir -p $(BUILD)/eco_$(1) && \
	  if test -f $(BUILD)/eco_$(shell expr $(1) - 1)/skipped; then \
	    cp -rl $(BUILD)/eco_$(shell expr $(1) - 1)/{misses.txt,signoff} $(BUILD)/eco_$(1)/ && \
	    echo "eco check $(1): round $(shell expr $(1) - 1) changed nothing"; \
	  else \
	    ln -f $(BUILD)/1_synth.v $(BUILD)/eco_$(1)/1_synth.v && \
	    IN=$(3) OUT=$(BUILD)/eco_$(1)/6_final.odb $$(STAGE) scripts/eco_check_view.tcl 2>&1 | \
	      tee $(BUILD)/logs/5_eco_check_$(1)_view.log && \
	    { $$(call eco_gds,$(BUILD)/eco_$(1)); } 2>&1 | tee $(BUILD)/logs/5_eco_check_$(1)_gds.log && \
	    { { time signoff run $(SIGNOFF_CONFIG) --only routing,lvs,parasitics,slack -D build=$(BUILD)/eco_$(1) \
	          --out $(BUILD)/eco_$(1)/signoff -j $(NUM_CORES); } 2>&1 | tee $(BUILD)/logs/5_eco_check_$(1).log; \
	      $(PYTHON) scripts/eco_misses.py $(BUILD)/eco_$(1)/signoff/report.json > $(BUILD)/eco_$(1)/misses.txt || \
	        { echo "eco check $(1): the ECO stops on $(3) (sign-off report $(BUILD)/eco_$(1)/signoff/report.json)"; \
	          exit 1; }; }; \
	  fi && \
	  test -s $(BUILD)/eco_$(1)/signoff/parasitics/SS.spef && test -s $(BUILD)/eco_$(1)/signoff/parasitics/FF.spef && \
	  ln -sf signoff/parasitics/SS.spef $(BUILD)/eco_$(1)/slow.spef && \
	  ln -sf signoff/parasitics/FF.spef $(BUILD)/eco_$(1)/fast.spef && \
	  echo "eco check $(1): $$$$(grep -c . $(BUILD)/eco_$(1)/misses.txt) items miss" && \
	  cat $(BUILD)/eco_$(1)/misses.txt && \
	  $$(call seal); }
endef

# $(call eco_round,ROUND,DATABASE): the mode sessions and the routing step, or the input passed on unchanged. The
# output is removed first, because a skipped round leaves it as a hard link to the input.
define eco_round
$(STAMPS)/eco-$(1): $(STAMPS)/eco-check-$(1) $(ECO_INPUTS) FORCE | $(BUILD)/logs
	@$$(call fresh,$(BUILD)/5_eco_$(1).odb) && echo "5_eco_$(1).odb: inputs unchanged" || { \
	  rm -f $$@ $(BUILD)/5_eco_$(1).odb $(BUILD)/eco_$(1)/setup_room.txt $(BUILD)/eco_$(1)/skipped $(REPORTS)/eco_$(1)_*.txt && \
	  if test $(1) = 1 || grep -q . $(BUILD)/eco_$(1)/misses.txt; then \
	    ROUND=$(1) MODE=slew SPEF=$(BUILD)/eco_$(1)/CORNER.spef IN=$(2) OUT=$(BUILD)/5_eco_$(1)_slew.odb \
	      $$(STAGE) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/5_eco_$(1)_slew.log && \
	    ROUND=$(1) MODE=func SPEF=$(BUILD)/eco_$(1)/CORNER.spef IN=$(BUILD)/5_eco_$(1)_slew.odb OUT=$(BUILD)/5_eco_$(1)_func.odb \
	      $$(STAGE) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/5_eco_$(1)_func.log && \
	    ROUND=$(1) MODE=bist SPEF=$(BUILD)/eco_$(1)/CORNER.spef IN=$(BUILD)/5_eco_$(1)_func.odb OUT=$(BUILD)/5_eco_$(1)_bist.odb \
	      $$(STAGE) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/5_eco_$(1)_bist.log && \
	    ROUND=$(1) MODE=capture SPEF=$(BUILD)/eco_$(1)/CORNER.spef IN=$(BUILD)/5_eco_$(1)_bist.odb OUT=$(BUILD)/5_eco_$(1)_capture.odb \
	      $$(STAGE) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/5_eco_$(1)_capture.log && \
	    ROUND=$(1) MODE=shift SPEF=$(BUILD)/eco_$(1)/CORNER.spef IN=$(BUILD)/5_eco_$(1)_capture.odb OUT=$(BUILD)/5_eco_$(1)_shift.odb \
	      $$(STAGE) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/5_eco_$(1)_shift.log && \
	    NET_LISTS="$(foreach mode,$(ECO_MODES),$(BUILD)/5_eco_$(1)_$(mode).nets)" IN=$(BUILD)/5_eco_$(1)_shift.odb OUT=$(BUILD)/5_eco_$(1).odb \
	      $$(STAGE) flow/eco_route.tcl 2>&1 | tee $(BUILD)/logs/5_eco_$(1)_route.log; \
	  else \
	    ln -f $(2) $(BUILD)/5_eco_$(1).odb && touch $(BUILD)/eco_$(1)/skipped && echo "eco round $(1): nothing left to fix"; \
	  fi && \
	  $$(call seal); }
endef

$(eval $(call eco_check,1,$(STAMPS)/route-clean,$(BUILD)/5_route_clean.odb))
$(eval $(call eco_round,1,$(BUILD)/5_route_clean.odb))
$(eval $(call eco_check,2,$(STAMPS)/eco-1,$(BUILD)/5_eco_1.odb))
$(eval $(call eco_round,2,$(BUILD)/5_eco_1.odb))
$(eval $(call eco_check,3,$(STAMPS)/eco-2,$(BUILD)/5_eco_2.odb))
$(eval $(call eco_round,3,$(BUILD)/5_eco_2.odb))
$(eval $(call eco_check,4,$(STAMPS)/eco-3,$(BUILD)/5_eco_3.odb))

$(STAMPS)/eco: $(STAMPS)/eco-3 $(STAMPS)/eco-check-4 FORCE
	@$(call fresh,$(BUILD)/5_eco.odb) && echo "5_eco.odb: inputs unchanged" || { \
	  rm -f $@ $(BUILD)/5_eco.odb && ln $(BUILD)/5_eco_3.odb $(BUILD)/5_eco.odb && $(call seal); }

# TESTS
# The check's reading of sign-off reports on small hand-made reports, and the routing step's marker, reroute and
# name checks on a small block routed in the test folder
.PHONY: test-eco
test-eco:
	ECO_TEST_BUILD=$(abspath $(BUILD))/eco-tests FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	  $(PYTHON) -m pytest -q tests/eco
