# DESIGN
export DESIGN_NAME = bac_top
export DESIGN_NICKNAME = bac_top
export PLATFORM = asap7
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(PROJECT_DIR)/constraints/bac_top_func.sdc
export SYNTH_HDL_FRONTEND = slang

# SLICES AND CONFIGURATION BANKS AS BLACK BOXES
# The slices are hardened apart, so their RTL is read for the ports alone. The
# record bank's Liberty is read only so that its wrapper, which the slice RTL
# brings along, elaborates.
export SYNTH_BLACKBOXES = bac_slice
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/bac_top/synth_canonicalize.tcl
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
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
