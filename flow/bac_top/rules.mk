# TOP BUILD
BAC_TOP_BUILD := build/bac_top
BAC_TOP_SYNTH_V := $(BAC_TOP_BUILD)/synth/1_2_yosys.v
BAC_TOP_FLOORPLAN_ODB := $(BAC_TOP_BUILD)/2_1_floorplan.odb
BAC_TOP_MACRO_ODB := $(BAC_TOP_BUILD)/2_2_macro_place.odb
BAC_TOP_PIN_ODB := $(BAC_TOP_BUILD)/2_3_pin_place.odb
BAC_TOP_PDN_ODB := $(BAC_TOP_BUILD)/2_4_pdn.odb
BAC_TOP_TAP_ODB := $(BAC_TOP_BUILD)/2_5_tap.odb
BAC_TOP_SCAN_ODB := $(BAC_TOP_BUILD)/3_1_scan.odb
BAC_TOP_GLOBAL_ODB := $(BAC_TOP_BUILD)/3_2_global_place.odb
BAC_TOP_PLACED_ODB := $(BAC_TOP_BUILD)/3_3_place_repair.odb
BAC_TOP_PLACED_REPORT := $(BAC_TOP_BUILD)/reports/3_3_placed.txt
BAC_TOP_SHIFT_REPORT := $(BAC_TOP_BUILD)/reports/3_3_shift.txt

# RTL
# The top's sources are the design file's list, slice RTL included.
TOP_RTL ?= $(shell $(PYTHON) scripts/design_files designs/bac_top.json)

# SLICE VIEWS
# Until the slice is routed, the top is built on an abstract and timing models
# written here from the slice's placed database, with ideal clocks like the
# top's own placement. The routed slice's views replace them by name.
TOP_SLICE_SOURCE ?= build/bac_slice/3_3_place_repair.odb
TOP_SLICE_VIEWS := $(BAC_TOP_BUILD)/slice_views
TOP_SLICE_LEF ?= $(TOP_SLICE_VIEWS)/bac_slice.lef
TOP_SLICE_LIB_SS ?= $(TOP_SLICE_VIEWS)/bac_slice_ss.lib
TOP_SLICE_LIB_FF ?= $(TOP_SLICE_VIEWS)/bac_slice_ff.lib

# SYNTHESIS
# DFFHQx4 has no scan twin, and the platform's DONT_USE_CELLS is replaced
# whole, so the list is repeated here with it.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/bac_top/config.mk PROJECT_DIR=$(CURDIR) \
  TOP_RTL="$(addprefix $(CURDIR)/,$(TOP_RTL))" \
  WORK_HOME=$(CURDIR)/$(BAC_TOP_BUILD)/orfs \
  RESULTS_DIR=$(CURDIR)/$(BAC_TOP_BUILD)/synth \
  LOG_DIR=$(CURDIR)/$(BAC_TOP_BUILD)/logs/synth \
  REPORTS_DIR=$(CURDIR)/$(BAC_TOP_BUILD)/reports/synth \
  OBJECTS_DIR=$(CURDIR)/$(BAC_TOP_BUILD)/orfs/objects \
  NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(OPENROAD) YOSYS_EXE=$(YOSYS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"
TOP_SETUP := flow/bac_top/open.tcl flow/bac_top/settings.tcl constraints/bac_top_func.sdc \
  $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SS) $(TOP_SLICE_LIB_FF)
TOP_OPENROAD = env STAGE_INPUT=$(1) STAGE_OUTPUT=$(2) SLICE_LEF=$(TOP_SLICE_LEF) \
  SLICE_LIB_SS=$(TOP_SLICE_LIB_SS) SLICE_LIB_FF=$(TOP_SLICE_LIB_FF) \
  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/bac_top/$(3).tcl

TOP_SLICE_DEPS := $(if $(filter $(TOP_SLICE_VIEWS)/%,$(TOP_SLICE_LEF)),top-slice-views)
SLICE_VIEW = env STAGE_INPUT=$(TOP_SLICE_SOURCE) STAGE_OUTPUT=$(1) VIEW_CORNER=$(2) VIEW_LEF=$(3) \
  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/bac_top/slice_views.tcl

.PHONY: top-slice-views top-synth top-floorplan top-macros top-pins top-pdn top-taps \
  top-scan top-global-place top-place-repair top-report top-clean

top-synth:
	@if [ -z "$(strip $(TOP_RTL))" ]; then echo "top-synth: no RTL sources for bac_top"; exit 1; fi
	@scripts/run_stage $(BAC_TOP_SYNTH_V) $(BAC_TOP_BUILD)/logs/1_synth.log \
	  $(TOP_RTL) flow/bac_top/config.mk flow/bac_top/synth_canonicalize.tcl constraints/bac_top_func.sdc -- \
	  sh -c '$(TOP_ORFS) clean_synth && $(TOP_ORFS) $(CURDIR)/$(BAC_TOP_SYNTH_V)'
	@grep -E "Number of cells|Chip area" $(BAC_TOP_BUILD)/reports/synth/synth_stat.txt | tail -n 2

top-slice-views:
	@scripts/run_stage $(TOP_SLICE_VIEWS)/bac_slice_ss.lib $(BAC_TOP_BUILD)/logs/0_slice_views_ss.log \
	  $(TOP_SLICE_SOURCE) flow/bac_top/settings.tcl flow/bac_top/slice_views.tcl -- \
	  $(call SLICE_VIEW,$(TOP_SLICE_VIEWS)/bac_slice_ss.lib,SS,$(TOP_SLICE_VIEWS)/bac_slice.lef)
	@scripts/run_stage $(TOP_SLICE_VIEWS)/bac_slice_ff.lib $(BAC_TOP_BUILD)/logs/0_slice_views_ff.log \
	  $(TOP_SLICE_SOURCE) flow/bac_top/settings.tcl flow/bac_top/slice_views.tcl -- \
	  $(call SLICE_VIEW,$(TOP_SLICE_VIEWS)/bac_slice_ff.lib,FF)
	@scripts/run_stage $(TOP_SLICE_VIEWS)/bac_slice_tt.lib $(BAC_TOP_BUILD)/logs/0_slice_views_tt.log \
	  $(TOP_SLICE_SOURCE) flow/bac_top/settings.tcl flow/bac_top/slice_views.tcl -- \
	  $(call SLICE_VIEW,$(TOP_SLICE_VIEWS)/bac_slice_tt.lib,TT)

# FLOORPLAN STAGES
top-floorplan: top-synth $(TOP_SLICE_DEPS)
	@scripts/run_stage $(BAC_TOP_FLOORPLAN_ODB) $(BAC_TOP_BUILD)/logs/2_1_floorplan.log \
	  $(BAC_TOP_SYNTH_V) $(TOP_SETUP) flow/bac_top/floorplan.tcl -- \
	  $(call TOP_OPENROAD,$(BAC_TOP_SYNTH_V),$(BAC_TOP_FLOORPLAN_ODB),floorplan)

top-macros: top-floorplan
	@scripts/run_stage $(BAC_TOP_MACRO_ODB) $(BAC_TOP_BUILD)/logs/2_2_macro_place.log \
	  $(BAC_TOP_FLOORPLAN_ODB) $(TOP_SETUP) flow/bac_top/checks.tcl flow/bac_top/macro_place.tcl -- \
	  $(call TOP_OPENROAD,$(BAC_TOP_FLOORPLAN_ODB),$(BAC_TOP_MACRO_ODB),macro_place)

top-pins: top-macros
	@scripts/run_stage $(BAC_TOP_PIN_ODB) $(BAC_TOP_BUILD)/logs/2_3_pin_place.log \
	  $(BAC_TOP_MACRO_ODB) $(TOP_SETUP) flow/bac_top/pin_place.tcl -- \
	  $(call TOP_OPENROAD,$(BAC_TOP_MACRO_ODB),$(BAC_TOP_PIN_ODB),pin_place)

top-pdn: top-pins
	@scripts/run_stage $(BAC_TOP_PDN_ODB) $(BAC_TOP_BUILD)/logs/2_4_pdn.log \
	  $(BAC_TOP_PIN_ODB) $(TOP_SETUP) flow/bac_top/pdn.tcl signoff/bac_top.toml -- \
	  $(call TOP_OPENROAD,$(BAC_TOP_PIN_ODB),$(BAC_TOP_PDN_ODB),pdn)

top-taps: top-pdn
	@scripts/run_stage $(BAC_TOP_TAP_ODB) $(BAC_TOP_BUILD)/logs/2_5_tap.log \
	  $(BAC_TOP_PDN_ODB) $(TOP_SETUP) flow/bac_top/tap.tcl -- \
	  $(call TOP_OPENROAD,$(BAC_TOP_PDN_ODB),$(BAC_TOP_TAP_ODB),tap)

# PLACEMENT STAGES
top-scan: top-taps
	@scripts/run_stage $(BAC_TOP_SCAN_ODB) $(BAC_TOP_BUILD)/logs/3_1_scan.log \
	  $(BAC_TOP_TAP_ODB) $(TOP_SETUP) flow/bac_top/scan.tcl -- \
	  $(call TOP_OPENROAD,$(BAC_TOP_TAP_ODB),$(BAC_TOP_SCAN_ODB),scan)

top-global-place: top-scan
	@scripts/run_stage $(BAC_TOP_GLOBAL_ODB) $(BAC_TOP_BUILD)/logs/3_2_global_place.log \
	  $(BAC_TOP_SCAN_ODB) $(TOP_SETUP) flow/bac_top/stitch.tcl flow/bac_top/checks.tcl \
	  flow/bac_top/global_place.tcl -- \
	  $(call TOP_OPENROAD,$(BAC_TOP_SCAN_ODB),$(BAC_TOP_GLOBAL_ODB),global_place)

top-place-repair: top-global-place
	@scripts/run_stage $(BAC_TOP_PLACED_ODB) $(BAC_TOP_BUILD)/logs/3_3_place_repair.log \
	  $(BAC_TOP_GLOBAL_ODB) $(TOP_SETUP) flow/bac_top/stitch.tcl flow/bac_top/checks.tcl \
	  flow/bac_top/place_repair.tcl -- \
	  $(call TOP_OPENROAD,$(BAC_TOP_GLOBAL_ODB),$(BAC_TOP_PLACED_ODB),place_repair)

top-report: top-place-repair
	@scripts/run_stage $(BAC_TOP_PLACED_REPORT) $(BAC_TOP_BUILD)/logs/3_3_report.log \
	  $(BAC_TOP_PLACED_ODB) $(TOP_SETUP) flow/bac_top/report.tcl -- \
	  $(call TOP_OPENROAD,$(BAC_TOP_PLACED_ODB),$(BAC_TOP_PLACED_REPORT),report)
	@scripts/run_stage $(BAC_TOP_SHIFT_REPORT) $(BAC_TOP_BUILD)/logs/3_3_report_shift.log \
	  $(BAC_TOP_PLACED_ODB) $(TOP_SETUP) constraints/bac_top_shift.sdc flow/bac_top/report_shift.tcl -- \
	  $(call TOP_OPENROAD,$(BAC_TOP_PLACED_ODB),$(BAC_TOP_SHIFT_REPORT),report_shift)
	@cat $(BAC_TOP_PLACED_REPORT) $(BAC_TOP_SHIFT_REPORT)

top-clean:
	rm -rf $(BAC_TOP_BUILD)
