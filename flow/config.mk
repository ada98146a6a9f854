# SYNTHESIS
export DESIGN_NAME     = rsb
export DESIGN_NICKNAME = rsb
export PLATFORM        = asap7

export VERILOG_FILES      ?= $(RTL_FILES)
export SDC_FILE           = constraints/rsb_func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL ?= 0

# Slow corner for mapping, with the three Vt flavours. LVT comes first, so flops and clock buffers are LVT.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) and Yosys's own ABC pass give slow arithmetic at 1.0 GHz. ABC still runs
# once, with the platform's speed script and the core period.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export SKIP_REPORT_METRICS = 1
