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
BAC_TOP_CTS_ODB := $(BAC_TOP_BUILD)/4_1_cts.odb
BAC_TOP_GRT_ODB := $(BAC_TOP_BUILD)/5_1_grt.odb
BAC_TOP_ROUTE_ODB := $(BAC_TOP_BUILD)/5_2_route.odb
BAC_TOP_FILL_ODB := $(BAC_TOP_BUILD)/5_3_fill.odb
BAC_TOP_ECO_ODB := $(BAC_TOP_BUILD)/5_4_eco.odb
BAC_TOP_FINAL_ODB := $(BAC_TOP_BUILD)/6_final.odb
BAC_TOP_GDS := $(BAC_TOP_BUILD)/6_final.gds
BAC_TOP_NETLIST := $(BAC_TOP_BUILD)/6_final.v
BAC_TOP_DEF := $(BAC_TOP_BUILD)/6_final.def
BAC_TOP_SPEF := $(BAC_TOP_BUILD)/6_final.spef
BAC_TOP_CONGESTION_REPORT := $(BAC_TOP_BUILD)/reports/5_1_congestion.txt
BAC_TOP_FINAL_REPORT := $(BAC_TOP_BUILD)/reports/6_final.txt
BAC_TOP_FLAT_REPORT := $(BAC_TOP_BUILD)/reports/flat_timing
BAC_TOP_SIGNOFF := $(BAC_TOP_BUILD)/signoff_full

# RTL
# The top's sources are the design file's list, slice RTL included.
TOP_RTL ?= $(shell $(PYTHON) scripts/design_files designs/bac_top.json)

# SLICE VIEWS
# The top is built on the routed slice's hand-off views. With
# TOP_SLICE_VIEWS_FROM=cts it is built instead on an abstract and timing
# models written here from the slice's clock-tree database, with its tree
# propagated, so that the top can go ahead while the slice is being routed.
TOP_SLICE_VIEWS_FROM ?= routed
TOP_SLICE_VIEWS := $(BAC_TOP_BUILD)/slice_views
ifeq ($(TOP_SLICE_VIEWS_FROM),routed)
TOP_SLICE_LEF := $(BAC_SLICE_LEF)
TOP_SLICE_LIB_SS := $(BAC_SLICE_LIB_SS)
TOP_SLICE_LIB_TT := $(BAC_SLICE_LIB_TT)
TOP_SLICE_LIB_FF := $(BAC_SLICE_LIB_FF)
TOP_SLICE_DEPS := slice-views
else
TOP_SLICE_SOURCE ?= $(BAC_SLICE_CTS_ODB)
TOP_SLICE_LEF := $(TOP_SLICE_VIEWS)/bac_slice.lef
TOP_SLICE_LIB_SS := $(TOP_SLICE_VIEWS)/bac_slice_ss.lib
TOP_SLICE_LIB_TT := $(TOP_SLICE_VIEWS)/bac_slice_tt.lib
TOP_SLICE_LIB_FF := $(TOP_SLICE_VIEWS)/bac_slice_ff.lib
TOP_SLICE_DEPS := top-slice-views
endif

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

# SLICE BUDGET VIEWS
# The top is laid out against the slice's port budgets, not against the
# slice's own paths behind its pins, so that the slice can be hardened again
# within its budgets and the top still holds. Each view is the slice's timing
# model with the request, control and return arcs set from the budgets,
# counted from the mean clock arrival at the slice's flops at that corner.
# Sign-off, flat timing, the final report and the top's own views use the
# real models.
TOP_BUDGET_VIEWS := $(BAC_TOP_BUILD)/slice_budget
ifeq ($(TOP_SLICE_VIEWS_FROM),routed)
TOP_IMPL_LIB_SS := $(TOP_BUDGET_VIEWS)/bac_slice_budget_ss.lib
TOP_IMPL_LIB_FF := $(TOP_BUDGET_VIEWS)/bac_slice_budget_ff.lib
TOP_IMPL_DEPS := top-budget-views
else
TOP_IMPL_LIB_SS := $(TOP_SLICE_LIB_SS)
TOP_IMPL_LIB_FF := $(TOP_SLICE_LIB_FF)
TOP_IMPL_DEPS :=
endif
TOP_EDGE = scripts/run_stage $(TOP_BUDGET_VIEWS)/edge_$(1).txt $(BAC_TOP_BUILD)/logs/0_slice_edge_$(1).log \
  $(BAC_SLICE_NETLIST) $(BAC_SLICE_SPEF) constraints/bac_slice_func.sdc constraints/bac_slice_ports.sdc \
  flow/bac_top/slice_edge.tcl scripts/checks/common.tcl -- \
  env EDGE_CORNER=$(1) EDGE_OUTPUT=$(TOP_BUDGET_VIEWS)/edge_$(1).txt EDGE_NETLIST=$(BAC_SLICE_NETLIST) \
    EDGE_SPEF=$(BAC_SLICE_SPEF) EDGE_SDC=constraints/bac_slice_func.sdc \
    sta -no_init -exit -threads $(FLOW_THREADS) flow/bac_top/slice_edge.tcl
TOP_BUDGET_VIEW = scripts/run_stage $(TOP_IMPL_LIB_$(1)) $(BAC_TOP_BUILD)/logs/0_slice_budget_$(1).log \
  $(TOP_SLICE_LIB_$(1)) $(TOP_BUDGET_VIEWS)/edge_$(1).txt constraints/bac_slice_func.sdc scripts/slice_budget_view -- \
  $(PYTHON) scripts/slice_budget_view --liberty $(TOP_SLICE_LIB_$(1)) --corner $(1) \
    --edge $(TOP_BUDGET_VIEWS)/edge_$(1).txt --constraints constraints/bac_slice_func.sdc --load 12 \
    --output $(TOP_IMPL_LIB_$(1))
.PHONY: top-budget-views
top-budget-views: slice-final slice-views
	@$(call TOP_EDGE,SS)
	@$(call TOP_EDGE,FF)
	@$(call TOP_BUDGET_VIEW,SS)
	@$(call TOP_BUDGET_VIEW,FF)
	@cat $(BAC_TOP_BUILD)/logs/0_slice_budget_SS.log $(BAC_TOP_BUILD)/logs/0_slice_budget_FF.log

TOP_SETUP := flow/bac_top/open.tcl flow/bac_top/settings.tcl constraints/bac_top_func.sdc \
  $(TOP_SLICE_LEF) $(TOP_IMPL_LIB_SS) $(TOP_IMPL_LIB_FF)
TOP_OPENROAD = env STAGE_INPUT=$(1) STAGE_OUTPUT=$(2) SLICE_LEF=$(TOP_SLICE_LEF) \
  SLICE_LIB_SS=$(TOP_IMPL_LIB_SS) SLICE_LIB_FF=$(TOP_IMPL_LIB_FF) \
  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/bac_top/$(3).tcl
TOP_REAL_OPENROAD = env STAGE_INPUT=$(1) STAGE_OUTPUT=$(2) SLICE_LEF=$(TOP_SLICE_LEF) \
  SLICE_LIB_SS=$(TOP_SLICE_LIB_SS) SLICE_LIB_FF=$(TOP_SLICE_LIB_FF) \
  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/bac_top/$(3).tcl

SLICE_VIEW = env STAGE_INPUT=$(TOP_SLICE_SOURCE) STAGE_OUTPUT=$(1) VIEW_CORNER=$(2) VIEW_LEF=$(3) \
  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/bac_top/slice_views.tcl

.PHONY: top-slice-views top-synth top-floorplan top-macros top-pins top-pdn top-taps \
  top-bumps top-scan top-global-place top-place-repair top-report top-cts top-grt top-congestion top-route \
  top-fill top-eco top-eco-vt top-final top-gds top-image top-final-report top-flat-timing top-views top-spef top-handoff top-signoff top-clean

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
top-floorplan: top-synth $(TOP_SLICE_DEPS) $(TOP_IMPL_DEPS)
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

# Rewrites the bump map in the sign-off configuration after the die has moved.
top-bumps: top-pins
	@env BUMP_UPDATE=1 $(call TOP_OPENROAD,$(BAC_TOP_PIN_ODB),$(BAC_TOP_BUILD)/bumps.odb,pdn) > $(BAC_TOP_BUILD)/logs/2_4_bumps.log 2>&1 \
	  || { tail -n 20 $(BAC_TOP_BUILD)/logs/2_4_bumps.log; exit 1; }
	@grep "power grid:" $(BAC_TOP_BUILD)/logs/2_4_bumps.log
	@rm -f $(BAC_TOP_BUILD)/bumps.odb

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
	  $(BAC_TOP_SCAN_ODB) $(TOP_SETUP) flow/bac_top/budget.sdc flow/bac_top/stitch.tcl flow/bac_top/checks.tcl \
	  flow/bac_top/global_place.tcl -- \
	  $(call TOP_OPENROAD,$(BAC_TOP_SCAN_ODB),$(BAC_TOP_GLOBAL_ODB),global_place)

top-place-repair: top-global-place
	@scripts/run_stage $(BAC_TOP_PLACED_ODB) $(BAC_TOP_BUILD)/logs/3_3_place_repair.log \
	  $(BAC_TOP_GLOBAL_ODB) $(TOP_SETUP) flow/bac_top/budget.sdc flow/bac_top/stitch.tcl flow/bac_top/checks.tcl \
	  flow/bac_top/place_repair.tcl -- \
	  $(call TOP_OPENROAD,$(BAC_TOP_GLOBAL_ODB),$(BAC_TOP_PLACED_ODB),place_repair)

top-report: top-place-repair
	@scripts/run_stage $(BAC_TOP_PLACED_REPORT) $(BAC_TOP_BUILD)/logs/3_3_report.log \
	  $(BAC_TOP_PLACED_ODB) $(TOP_SETUP) flow/bac_top/budget.sdc flow/bac_top/report.tcl -- \
	  $(call TOP_OPENROAD,$(BAC_TOP_PLACED_ODB),$(BAC_TOP_PLACED_REPORT),report)
	@scripts/run_stage $(BAC_TOP_SHIFT_REPORT) $(BAC_TOP_BUILD)/logs/3_3_report_shift.log \
	  $(BAC_TOP_PLACED_ODB) $(TOP_SETUP) constraints/bac_top_shift.sdc scripts/checks/common.tcl \
	  flow/bac_top/report_shift.tcl -- \
	  $(call TOP_OPENROAD,$(BAC_TOP_PLACED_ODB),$(BAC_TOP_SHIFT_REPORT),report_shift)
	@cat $(BAC_TOP_PLACED_REPORT) $(BAC_TOP_SHIFT_REPORT)

# CLOCK TREE AND ROUTING STAGES
# From the tree on, the stages read the flow's SDC, which leaves scan enable
# free so that shift paths get hold repair with the rest.
TOP_ROUTED_SETUP := $(TOP_SETUP) flow/bac_top/constraints.sdc flow/bac_top/budget.sdc flow/bac_top/checks.tcl
TOP_REPORTS = STAGE_REPORTS=$(BAC_TOP_BUILD)/reports

top-cts: top-place-repair
	@scripts/run_stage $(BAC_TOP_CTS_ODB) $(BAC_TOP_BUILD)/logs/4_1_cts.log \
	  $(BAC_TOP_PLACED_ODB) $(TOP_ROUTED_SETUP) flow/bac_top/cts.tcl -- \
	  $(call TOP_OPENROAD,$(BAC_TOP_PLACED_ODB),$(BAC_TOP_CTS_ODB),cts)

top-grt: top-cts
	@mkdir -p $(BAC_TOP_BUILD)/reports
	@scripts/run_stage $(BAC_TOP_GRT_ODB) $(BAC_TOP_BUILD)/logs/5_1_grt.log \
	  $(BAC_TOP_CTS_ODB) $(TOP_ROUTED_SETUP) flow/bac_top/global_route.tcl -- \
	  env $(TOP_REPORTS) $(call TOP_OPENROAD,$(BAC_TOP_CTS_ODB),$(BAC_TOP_GRT_ODB),global_route)

# The congestion map of the spine and the vertical channel needs the GUI's
# heat maps, which run offscreen.
top-congestion: top-grt
	@scripts/run_stage $(BAC_TOP_CONGESTION_REPORT) $(BAC_TOP_BUILD)/logs/5_1_congestion.log \
	  $(BAC_TOP_GRT_ODB) $(TOP_SETUP) flow/bac_top/congestion.tcl -- \
	  env QT_QPA_PLATFORM=offscreen STAGE_INPUT=$(BAC_TOP_GRT_ODB) STAGE_OUTPUT=$(BAC_TOP_CONGESTION_REPORT) \
	    SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB_SS=$(TOP_SLICE_LIB_SS) SLICE_LIB_FF=$(TOP_SLICE_LIB_FF) \
	    $(OPENROAD) -gui -no_init -threads $(FLOW_THREADS) flow/bac_top/congestion.tcl
	@cat $(BAC_TOP_CONGESTION_REPORT)

top-route: top-congestion
	@scripts/run_stage $(BAC_TOP_ROUTE_ODB) $(BAC_TOP_BUILD)/logs/5_2_route.log \
	  $(BAC_TOP_GRT_ODB) $(TOP_ROUTED_SETUP) flow/bac_top/detail_route.tcl -- \
	  env $(TOP_REPORTS) $(call TOP_OPENROAD,$(BAC_TOP_GRT_ODB),$(BAC_TOP_ROUTE_ODB),detail_route)

top-fill: top-route
	@scripts/run_stage $(BAC_TOP_FILL_ODB) $(BAC_TOP_BUILD)/logs/5_3_fill.log \
	  $(BAC_TOP_ROUTE_ODB) $(TOP_SETUP) flow/bac_top/fill.tcl -- \
	  $(call TOP_OPENROAD,$(BAC_TOP_ROUTE_ODB),$(BAC_TOP_FILL_ODB),fill)

# ECO
# The last misses are repaired on the routed database with its extracted
# parasitics, and only the changed nets are routed again. Extraction runs in
# a session of its own. A second round repairs on the first round's own
# extraction, because rerouted nets moved hold by up to 30 ps.
BAC_TOP_ECO1_ODB := $(BAC_TOP_BUILD)/5_4_eco_1.odb
top-eco: top-fill
	@scripts/run_stage $(BAC_TOP_ECO_ODB) $(BAC_TOP_BUILD)/logs/5_4_eco.log \
	  $(BAC_TOP_FILL_ODB) $(TOP_ROUTED_SETUP) flow/bac_top/extract.tcl flow/bac_top/eco.tcl -- \
	  sh -c '$(call TOP_OPENROAD,$(BAC_TOP_FILL_ODB),$(BAC_TOP_FILL_ODB:.odb=.spef),extract) && \
	    env $(TOP_REPORTS) STAGE_SPEF=$(BAC_TOP_FILL_ODB:.odb=.spef) \
	    $(call TOP_OPENROAD,$(BAC_TOP_FILL_ODB),$(BAC_TOP_ECO1_ODB),eco) && \
	    $(call TOP_OPENROAD,$(BAC_TOP_ECO1_ODB),$(BAC_TOP_ECO1_ODB:.odb=.spef),extract) && \
	    env $(TOP_REPORTS) STAGE_SPEF=$(BAC_TOP_ECO1_ODB:.odb=.spef) \
	    $(call TOP_OPENROAD,$(BAC_TOP_ECO1_ODB),$(BAC_TOP_ECO_ODB),eco)'

# Setup left after the reroutes is closed by SLVT swaps alone, which keep the
# routing and so the parasitics of the ECO's own extraction.
BAC_TOP_ECO_VT_ODB := $(BAC_TOP_BUILD)/5_5_eco_vt.odb
top-eco-vt: top-eco
	@scripts/run_stage $(BAC_TOP_ECO_VT_ODB) $(BAC_TOP_BUILD)/logs/5_5_eco_vt.log \
	  $(BAC_TOP_ECO_ODB) $(TOP_ROUTED_SETUP) flow/bac_top/extract.tcl flow/bac_top/eco_vt.tcl -- \
	  sh -c '$(call TOP_OPENROAD,$(BAC_TOP_ECO_ODB),$(BAC_TOP_ECO_ODB:.odb=.spef),extract) && \
	    env $(TOP_REPORTS) STAGE_SPEF=$(BAC_TOP_ECO_ODB:.odb=.spef) \
	    $(call TOP_OPENROAD,$(BAC_TOP_ECO_ODB),$(BAC_TOP_ECO_VT_ODB),eco_vt)'

# FINAL DATABASE, NETLIST, DEF, SPEF AND GDS
top-final: top-eco-vt
	@scripts/run_stage $(BAC_TOP_FINAL_ODB) $(BAC_TOP_BUILD)/logs/6_final.log \
	  $(BAC_TOP_ECO_VT_ODB) $(TOP_ROUTED_SETUP) flow/bac_top/final.tcl -- \
	  $(call TOP_OPENROAD,$(BAC_TOP_ECO_VT_ODB),$(BAC_TOP_FINAL_ODB),final)

# The slices' own GDS is merged in by name, and the configuration banks have
# no GDS and stay empty cells.
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_KLAYOUT_TECH := $(BAC_TOP_BUILD)/klayout/bac_top.lyt
TOP_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(TOP_PLATFORM)/lef/fakeram7_128x64.lef $(TOP_SLICE_LEF)
TOP_CELL_GDS := $(foreach flavour,L R SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
top-gds: top-final slice-gds
	@scripts/run_stage $(BAC_TOP_GDS) $(BAC_TOP_BUILD)/logs/6_gds.log \
	  $(BAC_TOP_FINAL_ODB) $(BAC_TOP_DEF) $(TOP_LEFS) $(TOP_CELL_GDS) $(BAC_SLICE_GDS) -- \
	  sh -c 'mkdir -p $(dir $(TOP_KLAYOUT_TECH)) && \
	    $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	      --output $(TOP_KLAYOUT_TECH) --lef-files $(TOP_LEFS) --reference-dir $(BAC_TOP_BUILD) && \
	    GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=bac_top -rd in_def=$(BAC_TOP_DEF) \
	      -rd in_files="$(TOP_CELL_GDS) $(BAC_SLICE_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(BAC_TOP_GDS) \
	      -rd tech_file=$(TOP_KLAYOUT_TECH) -r $(FLOW_HOME)/util/def2stream.py'

top-final-report: top-gds
	@scripts/run_stage $(BAC_TOP_FINAL_REPORT) $(BAC_TOP_BUILD)/logs/6_report.log \
	  $(BAC_TOP_FINAL_ODB) $(BAC_TOP_SPEF) $(TOP_SETUP) $(TOP_SLICE_LIB_SS) $(TOP_SLICE_LIB_FF) flow/bac_top/report_final.tcl \
	  $(BAC_TOP_BUILD)/logs/5_1_grt.log $(BAC_TOP_BUILD)/logs/5_2_route.log -- \
	  env REPORT_SPEF=$(BAC_TOP_SPEF) REPORT_GRT_LOG=$(BAC_TOP_BUILD)/logs/5_1_grt.log \
	    REPORT_ROUTE_LOG=$(BAC_TOP_BUILD)/logs/5_2_route.log \
	    $(call TOP_REAL_OPENROAD,$(BAC_TOP_FINAL_ODB),$(BAC_TOP_FINAL_REPORT),report_final)
	@cat $(BAC_TOP_FINAL_REPORT)

# LAYOUT PICTURE
BAC_TOP_IMAGE := runs/bac_top.png
top-image: top-gds
	klayout -zz -rd gds=$(BAC_TOP_GDS) -rd layers=$(TOP_PLATFORM)/KLayout/asap7.lyp \
	  -rd png=$(BAC_TOP_IMAGE) -rd width=800 -r flow/bac_top/layout_image.py


# FLAT TIMING
# Both levels' final netlists and SPEF in sta, one session a mode, each with
# the slow and the fast corner. Both modes run before the target fails.
TOP_FLAT_INPUTS := $(BAC_TOP_NETLIST) $(BAC_TOP_SPEF) $(BAC_SLICE_NETLIST) $(BAC_SLICE_SPEF) \
  scripts/flat_timing.tcl flow/bac_top/settings.tcl
TOP_FLAT = env FLAT_MODE=$(1) FLAT_SDC=constraints/bac_top_$(1).sdc FLAT_OUTPUT=$(BAC_TOP_FLAT_REPORT)_$(1).txt \
  FLAT_TOP_NETLIST=$(BAC_TOP_NETLIST) FLAT_TOP_SPEF=$(BAC_TOP_SPEF) \
  FLAT_SLICE_NETLIST=$(BAC_SLICE_NETLIST) FLAT_SLICE_SPEF=$(BAC_SLICE_SPEF) \
  sta -exit -no_init -threads $(FLOW_THREADS) scripts/flat_timing.tcl
top-flat-timing: top-final $(TOP_SLICE_DEPS)
	@failed=0; \
	for mode in func shift; do \
	  scripts/run_stage $(BAC_TOP_FLAT_REPORT)_$$mode.txt $(BAC_TOP_BUILD)/logs/7_flat_$$mode.log \
	    $(TOP_FLAT_INPUTS) constraints/bac_top_$$mode.sdc -- $(call TOP_FLAT,$$mode) || failed=1; \
	  if [ -f $(BAC_TOP_FLAT_REPORT)_$$mode.txt ]; then cat $(BAC_TOP_FLAT_REPORT)_$$mode.txt; fi; \
	done; \
	exit $$failed

# TIMING VIEWS AND HAND-OFF
# Each corner is written in a session of its own, with the slices' view of
# the same corner.
BAC_TOP_VIEWS := $(BAC_TOP_BUILD)/views
BAC_TOP_LEF := $(BAC_TOP_VIEWS)/bac_top.lef
BAC_TOP_LIB_SS := $(BAC_TOP_VIEWS)/bac_top_ss.lib
BAC_TOP_LIB_TT := $(BAC_TOP_VIEWS)/bac_top_tt.lib
BAC_TOP_LIB_FF := $(BAC_TOP_VIEWS)/bac_top_ff.lib
BAC_TOP_SPEF_SS := $(BAC_TOP_VIEWS)/bac_top_ss.spef
BAC_TOP_SPEF_TT := $(BAC_TOP_VIEWS)/bac_top_tt.spef
BAC_TOP_SPEF_FF := $(BAC_TOP_VIEWS)/bac_top_ff.spef
# One SDC for every mode that the sign-off configuration names.
BAC_TOP_MODES := $(shell $(PYTHON) scripts/signoff_modes signoff/bac_top.toml)
BAC_TOP_SDCS := $(foreach mode,$(BAC_TOP_MODES),$(BAC_TOP_VIEWS)/bac_top_$(mode).sdc)
TOP_VIEW_ENV = STAGE_INPUT=$(BAC_TOP_FINAL_ODB) STAGE_OUTPUT=$(1) VIEW_SPEF=$(BAC_TOP_SPEF) \
  SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB_SS=$(TOP_SLICE_LIB_SS) SLICE_LIB_TT=$(TOP_SLICE_LIB_TT) \
  SLICE_LIB_FF=$(TOP_SLICE_LIB_FF)
TOP_TIMING_VIEW = env $(call TOP_VIEW_ENV,$(1)) VIEW_CORNER=$(2) $(3) \
  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/bac_top/views.tcl
TOP_VIEW_INPUTS := $(BAC_TOP_FINAL_ODB) $(BAC_TOP_SPEF) $(TOP_SETUP) $(TOP_SLICE_LIB_SS) $(TOP_SLICE_LIB_TT) \
  $(TOP_SLICE_LIB_FF) flow/bac_top/views.tcl
top-views: top-final $(TOP_SLICE_DEPS)
	@scripts/run_stage $(BAC_TOP_LIB_SS) $(BAC_TOP_BUILD)/logs/7_view_ss.log $(TOP_VIEW_INPUTS) -- \
	  $(call TOP_TIMING_VIEW,$(BAC_TOP_LIB_SS),SS,VIEW_LEF=$(BAC_TOP_LEF))
	@scripts/run_stage $(BAC_TOP_LIB_TT) $(BAC_TOP_BUILD)/logs/7_view_tt.log $(TOP_VIEW_INPUTS) -- \
	  $(call TOP_TIMING_VIEW,$(BAC_TOP_LIB_TT),TT)
	@scripts/run_stage $(BAC_TOP_LIB_FF) $(BAC_TOP_BUILD)/logs/7_view_ff.log $(TOP_VIEW_INPUTS) -- \
	  $(call TOP_TIMING_VIEW,$(BAC_TOP_LIB_FF),FF)

# Each corner's SPEF is extracted from the final database with that corner's
# rules. ASAP7 has one set of extraction rules, so the three files are alike
# until a corner is given rules of its own.
TOP_RCX_RULES_SS ?= $(TOP_PLATFORM)/rcx_patterns.rules
TOP_RCX_RULES_TT ?= $(TOP_PLATFORM)/rcx_patterns.rules
TOP_RCX_RULES_FF ?= $(TOP_PLATFORM)/rcx_patterns.rules
TOP_CORNER_SPEF = scripts/run_stage $(BAC_TOP_SPEF_$(1)) $(BAC_TOP_BUILD)/logs/7_spef_$(2).log \
  $(BAC_TOP_FINAL_ODB) $(TOP_RCX_RULES_$(1)) scripts/extract_corner.tcl -- \
  env STAGE_INPUT=$(BAC_TOP_FINAL_ODB) STAGE_OUTPUT=$(BAC_TOP_SPEF_$(1)) EXTRACT_CORNER=$(1) \
    EXTRACT_RULES=$(TOP_RCX_RULES_$(1)) $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) scripts/extract_corner.tcl
top-spef: top-final
	@$(call TOP_CORNER_SPEF,SS,ss)
	@$(call TOP_CORNER_SPEF,TT,tt)
	@$(call TOP_CORNER_SPEF,FF,ff)

# The frozen top hands off release 1.1's SDCs, which make eco-frozen compares
# with the release. Release 1.1's shift SDC holds scan enable at the port and
# so at the clock gates, which leaves every gated register untimed; it is kept
# for this view alone, and the ECO'd top hands off the mended file. The func
# SDC is in TOP_SETUP already, so it is not listed again.
TOP_FROZEN_SDC_shift := constraints/release_1_1/bac_top_shift.sdc
TOP_FROZEN_SDC = $(or $(TOP_FROZEN_SDC_$(1)),constraints/bac_top_$(1).sdc)
TOP_HANDOFF_SDC = env $(call TOP_VIEW_ENV,$(1)) VIEW_SDC=$(call TOP_FROZEN_SDC,$(2)) \
  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/bac_top/handoff_sdc.tcl
top-handoff: top-views top-spef top-gds
	@if [ -z "$(BAC_TOP_MODES)" ]; then echo "top-handoff: no modes for bac_top"; exit 1; fi
	@$(foreach mode,$(BAC_TOP_MODES),scripts/run_stage $(BAC_TOP_VIEWS)/bac_top_$(mode).sdc $(BAC_TOP_BUILD)/logs/7_sdc_$(mode).log \
	  $(BAC_TOP_FINAL_ODB) $(BAC_TOP_SPEF) $(TOP_SETUP) $(filter-out $(TOP_SETUP),$(call TOP_FROZEN_SDC,$(mode))) \
	  flow/bac_top/handoff_sdc.tcl -- $(call TOP_HANDOFF_SDC,$(BAC_TOP_VIEWS)/bac_top_$(mode).sdc,$(mode)) && ) true
	@ls -l $(BAC_TOP_GDS) $(BAC_TOP_LEF) $(BAC_TOP_LIB_SS) $(BAC_TOP_LIB_TT) $(BAC_TOP_LIB_FF) \
	  $(BAC_TOP_NETLIST) $(BAC_TOP_SPEF_SS) $(BAC_TOP_SPEF_TT) $(BAC_TOP_SPEF_FF) $(BAC_TOP_SDCS)

# The hand-off folder takes the GDS and netlist under the level's name.
HANDOFF_TARGETS += top-handoff
HANDOFF_VIEWS += bac_top.gds=$(BAC_TOP_GDS) bac_top.v=$(BAC_TOP_NETLIST) \
  $(foreach view,$(BAC_TOP_LEF) $(BAC_TOP_LIB_SS) $(BAC_TOP_LIB_TT) $(BAC_TOP_LIB_FF) \
    $(BAC_TOP_SPEF_SS) $(BAC_TOP_SPEF_TT) $(BAC_TOP_SPEF_FF) $(BAC_TOP_SDCS),$(notdir $(view))=$(view))

# SIGN-OFF
# The top's levels check needs the slice's own whole run first.
TOP_SIGNOFF_DEPS ?= $(if $(filter routed,$(TOP_SLICE_VIEWS_FROM)),slice-signoff)
top-signoff: top-final-report $(TOP_SIGNOFF_DEPS)
	$(SIGNOFF) run -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) signoff/bac_top.toml --out $(BAC_TOP_SIGNOFF)
SIGNOFF_TARGETS += top-signoff top-flat-timing top-handoff

top-clean:
	rm -rf $(BAC_TOP_BUILD)
