# Realign unit test: make -C tests/unit/realign [TAPS=6]
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/realign
TAPS ?= 6
SCENARIOS := offsets dr1 zone gaps
RTL := $(ROOT)/rtl/rsb_realign.sv $(ROOT)/rtl/rsb_realign_filter.sv $(ROOT)/rtl/rsb_coeff_bank.sv
SOURCES := $(RTL) rsb_clock_gate.sv realign_unit_top.sv
PYTHON ?= python3

.PHONY: test lint synth
test: $(BUILD)/taps$(TAPS)/Vrealign_unit_top $(foreach s,$(SCENARIOS),$(BUILD)/cases/$(s)_$(TAPS).txt)
	@set -e; for s in $(SCENARIOS); do \
	  echo "== $$s, TAPS $(TAPS)"; \
	  $(BUILD)/taps$(TAPS)/Vrealign_unit_top $(BUILD)/cases/$${s}_$(TAPS).txt | tee $(BUILD)/taps$(TAPS)/$$s.log | tail -n 12; \
	done

$(BUILD)/taps$(TAPS)/Vrealign_unit_top: $(SOURCES) realign_unit_tb.cpp
	verilator --cc --exe --build -j 2 -O2 -Wno-fatal -Wno-SYMRSVDWORD -GTAPS=$(TAPS) --top-module realign_unit_top \
	  -Mdir $(BUILD)/taps$(TAPS) $(SOURCES) realign_unit_tb.cpp

$(BUILD)/cases/%_$(TAPS).txt: gen_vectors.py
	mkdir -p $(BUILD)/cases
	$(PYTHON) gen_vectors.py --taps $(TAPS) --scenario $* --out $@

lint:
	verilator --lint-only -Wall -Wno-SYMRSVDWORD --top-module rsb_realign $(RTL) rsb_clock_gate.sv
	verilator --lint-only -Wall --top-module rsb_coeff_bank $(ROOT)/rtl/rsb_coeff_bank.sv rsb_clock_gate.sv

synth:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth_taps$(TAPS).log -p "read_slang $(RTL) rsb_clock_gate.sv --top rsb_realign -G TAPS=$(TAPS); \
	  hierarchy -top rsb_realign; proc; flatten; synth -top rsb_realign; stat"
