# DESIGN
export DESIGN_NAME = bac_slice
export DESIGN_NICKNAME = bac_slice
export PLATFORM = asap7
export VERILOG_FILES = $(SLICE_RTL)
export SDC_FILE = $(PROJECT_DIR)/flow/bac_slice/constraints.sdc
export SYNTH_HDL_FRONTEND = slang

# RECORD BANKS AS BLACK BOXES
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# Mapped at the slow corner with LVT first, so flops and clock buffers are LVT.
# The stock adder map (FAx1, HAxp5) is slow here, and ABC's own pass inside
# synth is skipped because the flow runs ABC once after it.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 889
export SYNTH_REPEATABLE_BUILD = 1
