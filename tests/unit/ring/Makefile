ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/ring
RTL := $(ROOT)/rtl/rsb_sync.sv $(ROOT)/rtl/rsb_reset_sync.sv $(ROOT)/rtl/rsb_ring_node.sv $(ROOT)/rtl/rsb_regs.sv

.PHONY: test lint

test: $(BUILD)/taps8/Vring_tb $(BUILD)/taps6/Vring_tb $(BUILD)/taps10/Vring_tb
	$(BUILD)/taps8/Vring_tb +phase=370
	$(BUILD)/taps8/Vring_tb +phase=813
	$(BUILD)/taps8/Vring_tb +phase=5
	$(BUILD)/taps6/Vring_tb +phase=620
	$(BUILD)/taps10/Vring_tb +phase=150

$(BUILD)/taps%/Vring_tb: ring_tb.sv $(RTL)
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-INITIALDLY -GTAPS=$* --top-module ring_tb -Mdir $(BUILD)/taps$* $(RTL) ring_tb.sv

lint:
	verilator --lint-only -Wall --top-module rsb_ring_node $(ROOT)/rtl/rsb_sync.sv $(ROOT)/rtl/rsb_ring_node.sv
	verilator --lint-only -Wall --top-module rsb_regs $(ROOT)/rtl/rsb_sync.sv $(ROOT)/rtl/rsb_regs.sv
	verilator --lint-only -Wall --top-module rsb_reset_sync $(ROOT)/rtl/rsb_reset_sync.sv
	yosys -q -p "read_slang $(RTL); hierarchy -top rsb_regs; proc; check -assert"
	yosys -q -p "read_slang $(RTL); hierarchy -top rsb_ring_node; proc; check -assert"
