ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/detector

SOURCES := \
	$(ROOT)/rtl/rsb_slot_manager.sv \
	$(ROOT)/rtl/rsb_detector_port.sv \
	rsb_clock_gate.sv \
	detector_tb.sv

.PHONY: test icarus lint yosys clean

test: $(BUILD)/obj/Vdetector_tb
	cd $(BUILD) && ./obj/Vdetector_tb

$(BUILD)/obj/Vdetector_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-DECLFILENAME --top-module detector_tb -Mdir $(BUILD)/obj $(SOURCES)

# Four-state run of the same bench
icarus: $(SOURCES)
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/detector_tb.vvp $(SOURCES)
	cd $(BUILD) && vvp -n detector_tb.vvp

lint:
	verilator --lint-only -Wall $(ROOT)/rtl/rsb_slot_manager.sv
	verilator --lint-only -Wall $(ROOT)/rtl/rsb_detector_port.sv rsb_clock_gate.sv

# The ICG cell has no model outside the flow, so the behavioral gate stands in for it here.
yosys:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/yosys_slot_manager.log -p "read_slang $(ROOT)/rtl/rsb_slot_manager.sv; hierarchy -top rsb_slot_manager; proc; check -assert"
	yosys -q -l $(BUILD)/yosys_detector_port.log -p "read_slang $(ROOT)/rtl/rsb_detector_port.sv rsb_clock_gate.sv; hierarchy -top rsb_detector_port; proc; check -assert"

clean:
	rm -rf $(BUILD)/obj
