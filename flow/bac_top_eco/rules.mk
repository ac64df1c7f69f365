# ECO BUILD
# The ECO starts from the frozen top's final database, which the bac_top
# rules build from the frozen RTL and scripts. Its RTL and bench are the
# frozen ones with the patches in eco/ applied to a copy.
BAC_ECO_BUILD := build/bac_top_eco
BAC_ECO_SRC := $(BAC_ECO_BUILD)/src
BAC_ECO_PATCHES := $(sort $(wildcard eco/*.patch))
BAC_ECO_SOURCES := $(BAC_ECO_SRC)/files.sha256
BAC_ECO_SYNTH_V := $(BAC_ECO_BUILD)/synth/1_2_yosys.v
ECO_FROZEN_INPUTS := $(sort $(wildcard rtl/*.sv tb/*))

.PHONY: eco-sources eco-synth

eco-sources:
	@scripts/run_stage $(BAC_ECO_SOURCES) $(BAC_ECO_BUILD)/logs/0_sources.log \
	  $(ECO_FROZEN_INPUTS) $(BAC_ECO_PATCHES) scripts/apply_eco -- \
	  scripts/apply_eco $(BAC_ECO_SRC) $(BAC_ECO_PATCHES)

# SYNTHESIS
# The patched RTL is synthesized as the frozen top was, for the equivalence
# check of the final netlist. The layout is not built from it.
ECO_RTL = $(shell $(PYTHON) scripts/design_files designs/bac_top_eco.json)
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/bac_top/config.mk PROJECT_DIR=$(CURDIR) \
  TOP_RTL="$(addprefix $(CURDIR)/,$(ECO_RTL))" \
  WORK_HOME=$(CURDIR)/$(BAC_ECO_BUILD)/orfs \
  RESULTS_DIR=$(CURDIR)/$(BAC_ECO_BUILD)/synth \
  LOG_DIR=$(CURDIR)/$(BAC_ECO_BUILD)/logs/synth \
  REPORTS_DIR=$(CURDIR)/$(BAC_ECO_BUILD)/reports/synth \
  OBJECTS_DIR=$(CURDIR)/$(BAC_ECO_BUILD)/orfs/objects \
  NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(OPENROAD) YOSYS_EXE=$(YOSYS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"
eco-synth: eco-sources
	@scripts/run_stage $(BAC_ECO_SYNTH_V) $(BAC_ECO_BUILD)/logs/1_synth.log \
	  $(BAC_ECO_SOURCES) flow/bac_top/config.mk flow/bac_top/synth_canonicalize.tcl constraints/bac_top_func.sdc -- \
	  sh -c '$(ECO_ORFS) clean_synth && $(ECO_ORFS) $(CURDIR)/$(BAC_ECO_SYNTH_V)'
	@grep -E "Number of cells|Chip area" $(BAC_ECO_BUILD)/reports/synth/synth_stat.txt | tail -n 2

# TIMING VIEWS
# Written as the frozen top's are, one corner a session with the slices'
# view of the same corner, by the ECO's own view script, which sets the clock
# tree path arcs of clk from the session's clock latency after
# write_timing_model. ECO_VIEW_DB and ECO_VIEW_SPEF can name another routed
# top, for example a release's.
BAC_ECO_FINAL_ODB := $(BAC_ECO_BUILD)/6_final.odb
BAC_ECO_SPEF := $(BAC_ECO_BUILD)/6_final.spef
BAC_ECO_VIEWS := $(BAC_ECO_BUILD)/views
ECO_VIEW_DB ?= $(BAC_ECO_FINAL_ODB)
ECO_VIEW_SPEF ?= $(BAC_ECO_SPEF)
ECO_VIEW_INPUTS = $(ECO_VIEW_DB) $(ECO_VIEW_SPEF) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SS) $(TOP_SLICE_LIB_TT) \
  $(TOP_SLICE_LIB_FF) flow/bac_top/open.tcl flow/bac_top/settings.tcl flow/bac_top_eco/views.tcl \
  scripts/clock_tree_paths.tcl
ECO_TIMING_VIEW = scripts/run_stage $(BAC_ECO_VIEWS)/bac_top_$(2).lib $(BAC_ECO_BUILD)/logs/7_view_$(2).log \
  $(ECO_VIEW_INPUTS) -- \
  env STAGE_INPUT=$(ECO_VIEW_DB) STAGE_OUTPUT=$(BAC_ECO_VIEWS)/bac_top_$(2).lib VIEW_SPEF=$(ECO_VIEW_SPEF) \
    SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB_SS=$(TOP_SLICE_LIB_SS) SLICE_LIB_TT=$(TOP_SLICE_LIB_TT) \
    SLICE_LIB_FF=$(TOP_SLICE_LIB_FF) VIEW_CORNER=$(1) $(3) \
    $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/bac_top_eco/views.tcl
.PHONY: eco-views eco-view-case
eco-views:
	@$(call ECO_TIMING_VIEW,SS,ss,VIEW_LEF=$(BAC_ECO_VIEWS)/bac_top.lef)
	@$(call ECO_TIMING_VIEW,TT,tt)
	@$(call ECO_TIMING_VIEW,FF,ff)
	@grep -h "^clock_tree_paths:" $(BAC_ECO_BUILD)/logs/7_view_ss.log $(BAC_ECO_BUILD)/logs/7_view_tt.log \
	  $(BAC_ECO_BUILD)/logs/7_view_ff.log

# CLOCK TREE PATH CASE
# A small block with a buffered clock, and a top with a flop and two
# instances of the block, written at TT by write_timing_model and corrected.
# The case fails if the corrected top view does not give the earliest and
# latest sink with the block's own tree added.
ECO_VIEW_CASE := $(BAC_ECO_BUILD)/view_case
ECO_VIEW_CASE_STEP = env CASE_LEVEL=$(1) CASE_BUILD=$(ECO_VIEW_CASE) \
  sta -no_init -exit -threads 1 tests/cases/view_clock_tree_path/views.tcl > $(ECO_VIEW_CASE)/$(1).log 2>&1 \
  || { tail -n 20 $(ECO_VIEW_CASE)/$(1).log; echo "eco-view-case: $(1) failed"; exit 1; }
eco-view-case:
	@rm -rf $(ECO_VIEW_CASE); mkdir -p $(ECO_VIEW_CASE)
	@$(call ECO_VIEW_CASE_STEP,clock_block)
	@$(call ECO_VIEW_CASE_STEP,clock_top)
	@$(call ECO_VIEW_CASE_STEP,read_back)
	@grep -h -E "^(clock_tree_paths|case):" $(ECO_VIEW_CASE)/clock_top.log $(ECO_VIEW_CASE)/read_back.log
