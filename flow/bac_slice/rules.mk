# SLICE BUILD
BAC_SLICE_BUILD := build/bac_slice
BAC_SLICE_SYNTH_V := $(BAC_SLICE_BUILD)/synth/1_2_yosys.v
BAC_SLICE_FLOORPLAN_ODB := $(BAC_SLICE_BUILD)/2_1_floorplan.odb
BAC_SLICE_MACRO_ODB := $(BAC_SLICE_BUILD)/2_2_macro_place.odb
BAC_SLICE_PIN_ODB := $(BAC_SLICE_BUILD)/2_3_pin_place.odb
BAC_SLICE_PDN_ODB := $(BAC_SLICE_BUILD)/2_4_pdn.odb
BAC_SLICE_TAP_ODB := $(BAC_SLICE_BUILD)/2_5_tap.odb
BAC_SLICE_SCAN_ODB := $(BAC_SLICE_BUILD)/3_1_scan.odb
BAC_SLICE_GLOBAL_ODB := $(BAC_SLICE_BUILD)/3_2_global_place.odb
BAC_SLICE_PLACED_ODB := $(BAC_SLICE_BUILD)/3_3_place_repair.odb
BAC_SLICE_PLACED_REPORT := $(BAC_SLICE_BUILD)/reports/3_3_placed.txt
BAC_SLICE_MACRO_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
BAC_SLICE_MACRO_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# RTL
# The slice's sources are the design file's list, or the slice's own files
# while there is no design file. SLICE_RTL on the command line overrides both.
SLICE_RTL ?= $(or $(shell $(PYTHON) scripts/design_files designs/bac_slice.json),\
  rtl/bac_pkg.sv $(wildcard rtl/bac_slice*_pkg.sv) \
  $(filter-out %_pkg.sv,$(wildcard rtl/bac_slice*.sv)) rtl/bac_sram_1r1w.sv)

# SYNTHESIS
# DFFHQx4 has no scan twin, and the platform's DONT_USE_CELLS is replaced
# whole, so the list is repeated here with it. SLVT cells are kept out of
# mapping, where ABC took them for a third of the cells, and are left to
# timing repair to stay under the specification's 32%.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL
SLICE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/bac_slice/config.mk PROJECT_DIR=$(CURDIR) \
  SLICE_RTL="$(addprefix $(CURDIR)/,$(SLICE_RTL))" \
  WORK_HOME=$(CURDIR)/$(BAC_SLICE_BUILD)/orfs \
  RESULTS_DIR=$(CURDIR)/$(BAC_SLICE_BUILD)/synth \
  LOG_DIR=$(CURDIR)/$(BAC_SLICE_BUILD)/logs/synth \
  REPORTS_DIR=$(CURDIR)/$(BAC_SLICE_BUILD)/reports/synth \
  OBJECTS_DIR=$(CURDIR)/$(BAC_SLICE_BUILD)/orfs/objects \
  NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(OPENROAD) YOSYS_EXE=$(YOSYS) \
  DONT_USE_CELLS="$(SLICE_DONT_USE)"
SLICE_SETUP := flow/bac_slice/open.tcl flow/bac_slice/settings.tcl \
  flow/bac_slice/constraints.sdc constraints/bac_slice_ports.sdc
SLICE_OPENROAD = env STAGE_INPUT=$(1) STAGE_OUTPUT=$(2) \
  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/bac_slice/$(3).tcl

.PHONY: slice-synth slice-floorplan slice-macros slice-pins slice-pdn slice-taps \
  slice-scan slice-global-place slice-place-repair slice-report slice-clean

slice-synth:
	@if [ -z "$(strip $(SLICE_RTL))" ]; then echo "slice-synth: no RTL sources for bac_slice"; exit 1; fi
	@scripts/run_stage $(BAC_SLICE_SYNTH_V) $(BAC_SLICE_BUILD)/logs/1_synth.log \
	  $(SLICE_RTL) flow/bac_slice/config.mk flow/bac_slice/constraints.sdc constraints/bac_slice_ports.sdc -- \
	  sh -c '$(SLICE_ORFS) clean_synth && $(SLICE_ORFS) $(CURDIR)/$(BAC_SLICE_SYNTH_V)'

# FLOORPLAN STAGES
slice-floorplan: slice-synth
	@scripts/run_stage $(BAC_SLICE_FLOORPLAN_ODB) $(BAC_SLICE_BUILD)/logs/2_1_floorplan.log \
	  $(BAC_SLICE_SYNTH_V) $(SLICE_SETUP) flow/bac_slice/floorplan.tcl -- \
	  $(call SLICE_OPENROAD,$(BAC_SLICE_SYNTH_V),$(BAC_SLICE_FLOORPLAN_ODB),floorplan)

slice-macros: slice-floorplan
	@scripts/run_stage $(BAC_SLICE_MACRO_ODB) $(BAC_SLICE_BUILD)/logs/2_2_macro_place.log \
	  $(BAC_SLICE_FLOORPLAN_ODB) $(SLICE_SETUP) flow/bac_slice/macro_place.tcl -- \
	  $(call SLICE_OPENROAD,$(BAC_SLICE_FLOORPLAN_ODB),$(BAC_SLICE_MACRO_ODB),macro_place)

slice-pins: slice-macros
	@scripts/run_stage $(BAC_SLICE_PIN_ODB) $(BAC_SLICE_BUILD)/logs/2_3_pin_place.log \
	  $(BAC_SLICE_MACRO_ODB) $(SLICE_SETUP) flow/bac_slice/pin_place.tcl -- \
	  $(call SLICE_OPENROAD,$(BAC_SLICE_MACRO_ODB),$(BAC_SLICE_PIN_ODB),pin_place)

slice-pdn: slice-pins
	@scripts/run_stage $(BAC_SLICE_PDN_ODB) $(BAC_SLICE_BUILD)/logs/2_4_pdn.log \
	  $(BAC_SLICE_PIN_ODB) $(SLICE_SETUP) flow/bac_slice/pdn.tcl -- \
	  $(call SLICE_OPENROAD,$(BAC_SLICE_PIN_ODB),$(BAC_SLICE_PDN_ODB),pdn)

slice-taps: slice-pdn
	@scripts/run_stage $(BAC_SLICE_TAP_ODB) $(BAC_SLICE_BUILD)/logs/2_5_tap.log \
	  $(BAC_SLICE_PDN_ODB) $(SLICE_SETUP) flow/bac_slice/tap.tcl -- \
	  $(call SLICE_OPENROAD,$(BAC_SLICE_PDN_ODB),$(BAC_SLICE_TAP_ODB),tap)

# PLACEMENT STAGES
slice-scan: slice-taps
	@scripts/run_stage $(BAC_SLICE_SCAN_ODB) $(BAC_SLICE_BUILD)/logs/3_1_scan.log \
	  $(BAC_SLICE_TAP_ODB) $(SLICE_SETUP) flow/bac_slice/scan.tcl -- \
	  $(call SLICE_OPENROAD,$(BAC_SLICE_TAP_ODB),$(BAC_SLICE_SCAN_ODB),scan)

slice-global-place: slice-scan
	@scripts/run_stage $(BAC_SLICE_GLOBAL_ODB) $(BAC_SLICE_BUILD)/logs/3_2_global_place.log \
	  $(BAC_SLICE_SCAN_ODB) $(SLICE_SETUP) flow/bac_slice/stitch.tcl flow/bac_slice/checks.tcl \
	  flow/bac_slice/global_place.tcl -- \
	  $(call SLICE_OPENROAD,$(BAC_SLICE_SCAN_ODB),$(BAC_SLICE_GLOBAL_ODB),global_place)

slice-place-repair: slice-global-place
	@scripts/run_stage $(BAC_SLICE_PLACED_ODB) $(BAC_SLICE_BUILD)/logs/3_3_place_repair.log \
	  $(BAC_SLICE_GLOBAL_ODB) $(SLICE_SETUP) flow/bac_slice/stitch.tcl flow/bac_slice/checks.tcl \
	  flow/bac_slice/place_repair.tcl -- \
	  $(call SLICE_OPENROAD,$(BAC_SLICE_GLOBAL_ODB),$(BAC_SLICE_PLACED_ODB),place_repair)

slice-report: slice-place-repair
	@scripts/run_stage $(BAC_SLICE_PLACED_REPORT) $(BAC_SLICE_BUILD)/logs/3_3_report.log \
	  $(BAC_SLICE_PLACED_ODB) flow/bac_slice/open.tcl flow/bac_slice/settings.tcl \
	  constraints/bac_slice_func.sdc constraints/bac_slice_ports.sdc flow/bac_slice/report.tcl -- \
	  $(call SLICE_OPENROAD,$(BAC_SLICE_PLACED_ODB),$(BAC_SLICE_PLACED_REPORT),report)
	@cat $(BAC_SLICE_PLACED_REPORT)

slice-clean:
	rm -rf $(BAC_SLICE_BUILD)
