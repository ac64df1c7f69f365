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
	  $(BAC_ECO_SRC)/rtl.sha256 flow/bac_top/config.mk flow/bac_top/synth_canonicalize.tcl constraints/bac_top_func.sdc -- \
	  sh -c '$(ECO_ORFS) clean_synth && $(ECO_ORFS) $(CURDIR)/$(BAC_ECO_SYNTH_V)'
	@grep -E "Number of cells|Chip area" $(BAC_ECO_BUILD)/reports/synth/synth_stat.txt | tail -n 2

# STAGES
# Every stage reads the frozen top's set-up: its slice views, budget views
# and flow SDC. The extraction and final scripts are the frozen top's own.
BAC_ECO_EDIT_ODB := $(BAC_ECO_BUILD)/7_1_edit.odb
BAC_ECO_REPAIR_ODB := $(BAC_ECO_BUILD)/7_2_repair.odb
BAC_ECO_VT_ODB := $(BAC_ECO_BUILD)/7_3_vt.odb
BAC_ECO_FINAL_ODB := $(BAC_ECO_BUILD)/6_final.odb
BAC_ECO_GDS := $(BAC_ECO_BUILD)/6_final.gds
BAC_ECO_NETLIST := $(BAC_ECO_BUILD)/6_final.v
BAC_ECO_DEF := $(BAC_ECO_BUILD)/6_final.def
BAC_ECO_SPEF := $(BAC_ECO_BUILD)/6_final.spef
BAC_ECO_FINAL_REPORT := $(BAC_ECO_BUILD)/reports/6_final.txt
BAC_ECO_FLAT_REPORT := $(BAC_ECO_BUILD)/reports/flat_timing
BAC_ECO_SIGNOFF := $(BAC_ECO_BUILD)/signoff_full
ECO_SCRIPTS := flow/bac_top_eco/common.tcl $(TOP_ROUTED_SETUP)
ECO_OPENROAD = env STAGE_INPUT=$(1) STAGE_OUTPUT=$(2) STAGE_REPORTS=$(BAC_ECO_BUILD)/reports \
  SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB_SS=$(TOP_IMPL_LIB_SS) SLICE_LIB_FF=$(TOP_IMPL_LIB_FF) $(4) \
  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/bac_top_eco/$(3).tcl

.PHONY: eco-edit eco-repair eco-vt eco-final eco-gds eco-final-report eco-image eco-flat-timing \
  eco-views eco-view-case eco-spef eco-handoff eco-frozen eco-signoff eco-clean

# The change's cells are added to the frozen final database, placed in free
# sites with every start cell locked, and their nets routed.
eco-edit: top-final
	@mkdir -p $(BAC_ECO_BUILD)/reports
	@scripts/run_stage $(BAC_ECO_EDIT_ODB) $(BAC_ECO_BUILD)/logs/7_1_edit.log \
	  $(BAC_TOP_FINAL_ODB) $(ECO_SCRIPTS) flow/bac_top_eco/edit.tcl -- \
	  $(call ECO_OPENROAD,$(BAC_TOP_FINAL_ODB),$(BAC_ECO_EDIT_ODB),edit)
	@grep -E "^(edit|eco):|^detailed route:" $(BAC_ECO_BUILD)/logs/7_1_edit.log

# Repair on the edit's own extraction, with new buffers and the change's own
# cells only.
eco-repair: eco-edit
	@scripts/run_stage $(BAC_ECO_REPAIR_ODB) $(BAC_ECO_BUILD)/logs/7_2_repair.log \
	  $(BAC_ECO_EDIT_ODB) $(ECO_SCRIPTS) flow/bac_top/extract.tcl flow/bac_top_eco/repair.tcl -- \
	  sh -c '$(call TOP_OPENROAD,$(BAC_ECO_EDIT_ODB),$(BAC_ECO_EDIT_ODB:.odb=.spef),extract) && \
	    $(call ECO_OPENROAD,$(BAC_ECO_EDIT_ODB),$(BAC_ECO_REPAIR_ODB),repair,STAGE_SPEF=$(BAC_ECO_EDIT_ODB:.odb=.spef))'
	@grep -E "^eco( repair)?:|^detailed route:" $(BAC_ECO_BUILD)/logs/7_2_repair.log

# The last round swaps cells to their SLVT twins only, which keeps every wire
# and so the parasitics that it reads.
eco-vt: eco-repair
	@scripts/run_stage $(BAC_ECO_VT_ODB) $(BAC_ECO_BUILD)/logs/7_3_vt.log \
	  $(BAC_ECO_REPAIR_ODB) $(ECO_SCRIPTS) flow/bac_top/extract.tcl flow/bac_top_eco/vt.tcl -- \
	  sh -c '$(call TOP_OPENROAD,$(BAC_ECO_REPAIR_ODB),$(BAC_ECO_REPAIR_ODB:.odb=.spef),extract) && \
	    $(call ECO_OPENROAD,$(BAC_ECO_REPAIR_ODB),$(BAC_ECO_VT_ODB),vt,STAGE_SPEF=$(BAC_ECO_REPAIR_ODB:.odb=.spef))'
	@grep -E "^eco vt:" $(BAC_ECO_BUILD)/logs/7_3_vt.log

eco-final: eco-vt
	@scripts/run_stage $(BAC_ECO_FINAL_ODB) $(BAC_ECO_BUILD)/logs/6_final.log \
	  $(BAC_ECO_VT_ODB) $(TOP_ROUTED_SETUP) flow/bac_top/final.tcl -- \
	  $(call TOP_OPENROAD,$(BAC_ECO_VT_ODB),$(BAC_ECO_FINAL_ODB),final)

ECO_KLAYOUT_TECH := $(BAC_ECO_BUILD)/klayout/bac_top.lyt
eco-gds: eco-final slice-gds
	@scripts/run_stage $(BAC_ECO_GDS) $(BAC_ECO_BUILD)/logs/6_gds.log \
	  $(BAC_ECO_FINAL_ODB) $(BAC_ECO_DEF) $(TOP_LEFS) $(TOP_CELL_GDS) $(BAC_SLICE_GDS) -- \
	  sh -c 'mkdir -p $(dir $(ECO_KLAYOUT_TECH)) && \
	    $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	      --output $(ECO_KLAYOUT_TECH) --lef-files $(TOP_LEFS) --reference-dir $(BAC_ECO_BUILD) && \
	    GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=bac_top -rd in_def=$(BAC_ECO_DEF) \
	      -rd in_files="$(TOP_CELL_GDS) $(BAC_SLICE_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(BAC_ECO_GDS) \
	      -rd tech_file=$(ECO_KLAYOUT_TECH) -r $(FLOW_HOME)/util/def2stream.py'

# The overflow figure is the edit's global route, and the violation count
# the repair's route, the last one.
eco-final-report: eco-gds
	@scripts/run_stage $(BAC_ECO_FINAL_REPORT) $(BAC_ECO_BUILD)/logs/6_report.log \
	  $(BAC_ECO_FINAL_ODB) $(BAC_ECO_SPEF) $(TOP_SETUP) $(TOP_SLICE_LIB_SS) $(TOP_SLICE_LIB_FF) flow/bac_top/report_final.tcl \
	  $(BAC_ECO_BUILD)/logs/7_1_edit.log $(BAC_ECO_BUILD)/logs/7_2_repair.log -- \
	  env REPORT_SPEF=$(BAC_ECO_SPEF) REPORT_GRT_LOG=$(BAC_ECO_BUILD)/logs/7_1_edit.log \
	    REPORT_ROUTE_LOG=$(BAC_ECO_BUILD)/logs/7_2_repair.log \
	    $(call TOP_REAL_OPENROAD,$(BAC_ECO_FINAL_ODB),$(BAC_ECO_FINAL_REPORT),report_final)
	@cat $(BAC_ECO_FINAL_REPORT)

eco-image: eco-gds
	klayout -zz -rd gds=$(BAC_ECO_GDS) -rd layers=$(TOP_PLATFORM)/KLayout/asap7.lyp \
	  -rd png=$(BAC_TOP_IMAGE) -rd width=800 -r flow/bac_top/layout_image.py

# FLAT TIMING
ECO_FLAT = env FLAT_MODE=$(1) FLAT_SDC=constraints/bac_top_$(1).sdc FLAT_OUTPUT=$(BAC_ECO_FLAT_REPORT)_$(1).txt \
  FLAT_TOP_NETLIST=$(BAC_ECO_NETLIST) FLAT_TOP_SPEF=$(BAC_ECO_SPEF) \
  FLAT_SLICE_NETLIST=$(BAC_SLICE_NETLIST) FLAT_SLICE_SPEF=$(BAC_SLICE_SPEF) \
  sta -exit -no_init -threads $(FLOW_THREADS) scripts/flat_timing.tcl
eco-flat-timing: eco-final $(TOP_SLICE_DEPS)
	@failed=0; \
	for mode in func shift; do \
	  scripts/run_stage $(BAC_ECO_FLAT_REPORT)_$$mode.txt $(BAC_ECO_BUILD)/logs/8_flat_$$mode.log \
	    $(BAC_ECO_NETLIST) $(BAC_ECO_SPEF) $(BAC_SLICE_NETLIST) $(BAC_SLICE_SPEF) scripts/flat_timing.tcl \
	    flow/bac_top/settings.tcl constraints/bac_top_$$mode.sdc -- $(call ECO_FLAT,$$mode) || failed=1; \
	  if [ -f $(BAC_ECO_FLAT_REPORT)_$$mode.txt ]; then cat $(BAC_ECO_FLAT_REPORT)_$$mode.txt; fi; \
	done; \
	exit $$failed

# FROZEN DESIGN
# The rebuilt frozen top and slice against release 1.1's manifest: SHA-256
# of every netlist, LEF, Liberty view and SDC, and the GDS record by record
# without the dates. The check first runs on a netlist put in the place of the
# LEF, and must fail there.
ECO_RELEASE_MANIFEST := runs/release_1_1_manifest.tsv
ECO_RELEASE_GDS := runs/release_1_1_gds.tsv
ECO_FROZEN_VIEWS = bac_top.v=$(BAC_TOP_NETLIST) bac_top.lef=$(BAC_TOP_LEF) bac_top_ss.lib=$(BAC_TOP_LIB_SS) \
  bac_top_tt.lib=$(BAC_TOP_LIB_TT) bac_top_ff.lib=$(BAC_TOP_LIB_FF) \
  $(foreach mode,$(BAC_TOP_MODES),bac_top_$(mode).sdc=$(BAC_TOP_VIEWS)/bac_top_$(mode).sdc) \
  bac_top.gds=$(BAC_TOP_GDS) bac_slice.v=$(BAC_SLICE_NETLIST) bac_slice.gds=$(BAC_SLICE_GDS)
eco-frozen: top-handoff
	@mkdir -p $(BAC_ECO_BUILD)/reports
	@if scripts/check_frozen --manifest $(ECO_RELEASE_MANIFEST) --gds $(ECO_RELEASE_GDS) \
	    bac_top.lef=$(BAC_TOP_NETLIST) > $(BAC_ECO_BUILD)/reports/frozen_fault.txt; then \
	  echo "eco-frozen: the check passed a netlist as the LEF"; exit 1; fi
	@grep -q "^FAIL bac_top.lef: SHA-256" $(BAC_ECO_BUILD)/reports/frozen_fault.txt || \
	  { echo "eco-frozen: the fault case did not fail on the LEF's hash"; cat $(BAC_ECO_BUILD)/reports/frozen_fault.txt; exit 1; }
	@status=0; scripts/check_frozen --manifest $(ECO_RELEASE_MANIFEST) --gds $(ECO_RELEASE_GDS) $(ECO_FROZEN_VIEWS) \
	  > $(BAC_ECO_BUILD)/reports/frozen.txt || status=$$?; cat $(BAC_ECO_BUILD)/reports/frozen.txt; exit $$status

# TIMING VIEWS AND HAND-OFF
# Written as the frozen top's are, one corner a session with the slices'
# view of the same corner, by the ECO's own view script, which sets the clock
# tree path arcs of clk from the session's clock latency after
# write_timing_model. ECO_VIEW_DB and ECO_VIEW_SPEF can name another routed
# top, for example a release's.
BAC_ECO_VIEWS := $(BAC_ECO_BUILD)/views
BAC_ECO_LEF := $(BAC_ECO_VIEWS)/bac_top.lef
BAC_ECO_LIB_SS := $(BAC_ECO_VIEWS)/bac_top_ss.lib
BAC_ECO_LIB_TT := $(BAC_ECO_VIEWS)/bac_top_tt.lib
BAC_ECO_LIB_FF := $(BAC_ECO_VIEWS)/bac_top_ff.lib
BAC_ECO_SPEF_SS := $(BAC_ECO_VIEWS)/bac_top_ss.spef
BAC_ECO_SPEF_TT := $(BAC_ECO_VIEWS)/bac_top_tt.spef
BAC_ECO_SPEF_FF := $(BAC_ECO_VIEWS)/bac_top_ff.spef
BAC_ECO_SDCS := $(foreach mode,$(BAC_TOP_MODES),$(BAC_ECO_VIEWS)/bac_top_$(mode).sdc)
ECO_VIEW_DB ?= $(BAC_ECO_FINAL_ODB)
ECO_VIEW_SPEF ?= $(BAC_ECO_SPEF)
ECO_VIEW_INPUTS = $(ECO_VIEW_DB) $(ECO_VIEW_SPEF) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SS) $(TOP_SLICE_LIB_TT) \
  $(TOP_SLICE_LIB_FF) flow/bac_top/open.tcl flow/bac_top/settings.tcl flow/bac_top_eco/views.tcl \
  scripts/clock_tree_paths.tcl
ECO_TIMING_VIEW = scripts/run_stage $(BAC_ECO_VIEWS)/bac_top_$(2).lib $(BAC_ECO_BUILD)/logs/8_view_$(2).log \
  $(ECO_VIEW_INPUTS) -- \
  env STAGE_INPUT=$(ECO_VIEW_DB) STAGE_OUTPUT=$(BAC_ECO_VIEWS)/bac_top_$(2).lib VIEW_SPEF=$(ECO_VIEW_SPEF) \
    SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB_SS=$(TOP_SLICE_LIB_SS) SLICE_LIB_TT=$(TOP_SLICE_LIB_TT) \
    SLICE_LIB_FF=$(TOP_SLICE_LIB_FF) VIEW_CORNER=$(1) $(3) \
    $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/bac_top_eco/views.tcl
eco-views: $(if $(filter $(BAC_ECO_FINAL_ODB),$(ECO_VIEW_DB)),eco-final) $(TOP_SLICE_DEPS)
	@$(call ECO_TIMING_VIEW,SS,ss,VIEW_LEF=$(BAC_ECO_LEF))
	@$(call ECO_TIMING_VIEW,TT,tt)
	@$(call ECO_TIMING_VIEW,FF,ff)
	@grep -h "^clock_tree_paths:" $(BAC_ECO_BUILD)/logs/8_view_ss.log $(BAC_ECO_BUILD)/logs/8_view_tt.log \
	  $(BAC_ECO_BUILD)/logs/8_view_ff.log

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

ECO_CORNER_SPEF = scripts/run_stage $(BAC_ECO_SPEF_$(1)) $(BAC_ECO_BUILD)/logs/8_spef_$(2).log \
  $(BAC_ECO_FINAL_ODB) $(TOP_RCX_RULES_$(1)) scripts/extract_corner.tcl -- \
  env STAGE_INPUT=$(BAC_ECO_FINAL_ODB) STAGE_OUTPUT=$(BAC_ECO_SPEF_$(1)) EXTRACT_CORNER=$(1) \
    EXTRACT_RULES=$(TOP_RCX_RULES_$(1)) $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) scripts/extract_corner.tcl
eco-spef: eco-final
	@$(call ECO_CORNER_SPEF,SS,ss)
	@$(call ECO_CORNER_SPEF,TT,tt)
	@$(call ECO_CORNER_SPEF,FF,ff)

ECO_VIEW_ENV = STAGE_INPUT=$(BAC_ECO_FINAL_ODB) STAGE_OUTPUT=$(1) VIEW_SPEF=$(BAC_ECO_SPEF) \
  SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB_SS=$(TOP_SLICE_LIB_SS) SLICE_LIB_TT=$(TOP_SLICE_LIB_TT) \
  SLICE_LIB_FF=$(TOP_SLICE_LIB_FF)
ECO_HANDOFF_SDC = env $(call ECO_VIEW_ENV,$(1)) VIEW_SDC=constraints/bac_top_$(2).sdc \
  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/bac_top/handoff_sdc.tcl
eco-handoff: eco-views eco-spef eco-gds
	@if [ -z "$(BAC_TOP_MODES)" ]; then echo "eco-handoff: no modes for bac_top"; exit 1; fi
	@$(foreach mode,$(BAC_TOP_MODES),scripts/run_stage $(BAC_ECO_VIEWS)/bac_top_$(mode).sdc $(BAC_ECO_BUILD)/logs/8_sdc_$(mode).log \
	  $(BAC_ECO_FINAL_ODB) $(BAC_ECO_SPEF) $(TOP_SETUP) $(filter-out $(TOP_SETUP),constraints/bac_top_$(mode).sdc) \
	  flow/bac_top/handoff_sdc.tcl -- $(call ECO_HANDOFF_SDC,$(BAC_ECO_VIEWS)/bac_top_$(mode).sdc,$(mode)) && ) true
	@ls -l $(BAC_ECO_GDS) $(BAC_ECO_LEF) $(BAC_ECO_LIB_SS) $(BAC_ECO_LIB_TT) $(BAC_ECO_LIB_FF) \
	  $(BAC_ECO_NETLIST) $(BAC_ECO_SPEF_SS) $(BAC_ECO_SPEF_TT) $(BAC_ECO_SPEF_FF) $(BAC_ECO_SDCS)

# The hand-off takes the ECO'd top in place of the frozen one, under the same
# names. The frozen top's views are still built, for the check against its
# release.
HANDOFF_TARGETS := $(filter-out top-handoff,$(HANDOFF_TARGETS)) eco-handoff
HANDOFF_VIEWS := $(filter-out bac_top%,$(HANDOFF_VIEWS)) bac_top.gds=$(BAC_ECO_GDS) bac_top.v=$(BAC_ECO_NETLIST) \
  $(foreach view,$(BAC_ECO_LEF) $(BAC_ECO_LIB_SS) $(BAC_ECO_LIB_TT) $(BAC_ECO_LIB_FF) \
    $(BAC_ECO_SPEF_SS) $(BAC_ECO_SPEF_TT) $(BAC_ECO_SPEF_FF) $(BAC_ECO_SDCS),$(notdir $(view))=$(view))

# SIGN-OFF
# Sign-off reads the patched copy's RTL and bench and its synthesized netlist,
# besides the ECO'd database. scripts/check_signoff_prereqs holds this list to
# the files that signoff/bac_top_eco.toml names.
BAC_ECO_SIGNOFF_DEPS := eco-synth eco-final-report eco-frozen
eco-signoff: $(BAC_ECO_SIGNOFF_DEPS) $(TOP_SIGNOFF_DEPS)
	$(SIGNOFF) run -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) signoff/bac_top_eco.toml --out $(BAC_ECO_SIGNOFF)
SIGNOFF_TARGETS += eco-signoff eco-flat-timing eco-handoff

eco-clean:
	rm -rf $(BAC_ECO_BUILD)
