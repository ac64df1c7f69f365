# CHECK TOOLS
CHECKS_BUILD := build/checks
CHECK_THREADS := 2
CHECK_CORNERS := SS FF TT
CHECK_STA := sta -no_init -exit -threads $(CHECK_THREADS)
CHECK_OPENROAD := $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS)
CHECK_MODELS := models/fakeram7_128x64.sv models/fakeregfile_128x64.sv
CHECK_SDC_FUNC := constraints/bac_top_func.sdc

# TARGETS OF THE REQUIREMENTS
CHECK_INSERTION_LIMIT := 595
CHECK_SKEW_LIMIT := 100
CHECK_HOLD_AREA_LIMIT := 10
CHECK_SLVT_LIMIT := 32
CHECK_IDLE_POWER_LIMIT := 15
CHECK_ANNOTATION_LIMIT := 95
CHECK_CHANNEL_LIMIT := 12
CHECK_SLICE_ASPECT := 1.0 1.3
# About 1.5:1 is taken as 1.45:1 to 1.55:1, and the slice's 52% as 50 to 54%.
CHECK_TOP_ASPECT := 1.45 1.55
CHECK_SLICE_UTILIZATION := 52 2

# INPUTS
# The final databases, netlists and parasitics of the slice and of the
# ECO'd top. With CHECK_VIEWS=odb, the top's netlist and parasitics are
# written from CHECK_TOP_DB instead, for example from its database after
# clock tree synthesis, and the parasitics are estimated from the placement.
# The slice keeps its final views unless CHECK_SLICE_VIEWS=odb.
CHECK_SLICE_DB ?= $(BAC_SLICE_FINAL_ODB)
CHECK_TOP_DB ?= $(or $(BAC_ECO_FINAL_ODB),build/bac_top_eco/6_final.odb)
CHECK_WRITE_VIEWS = env CHECK_DB=$< CHECK_NETLIST_OUT=$@ CHECK_SPEF_OUT=$(basename $@).spef \
  $(CHECK_OPENROAD) scripts/checks/write_views.tcl
CHECK_VIEW_FILES :=
ifeq ($(CHECK_VIEWS),odb)
CHECK_TOP_NETLIST := $(CHECKS_BUILD)/views/$(basename $(notdir $(CHECK_TOP_DB)))/bac_top.v
CHECK_TOP_SPEF := $(basename $(CHECK_TOP_NETLIST)).spef
CHECK_VIEW_FILES += $(CHECK_TOP_NETLIST)
$(CHECK_TOP_NETLIST): $(CHECK_TOP_DB) scripts/checks/write_views.tcl
	@rm -f $@; ( $(call run_check,$(basename $@).log,$(CHECK_WRITE_VIEWS)) ) || { rm -f $@; exit 1; }
else
CHECK_TOP_NETLIST ?= $(or $(BAC_ECO_NETLIST),build/bac_top_eco/6_final.v)
CHECK_TOP_SPEF ?= $(or $(BAC_ECO_SPEF),build/bac_top_eco/6_final.spef)
endif
ifeq ($(CHECK_SLICE_VIEWS),odb)
CHECK_SLICE_NETLIST := $(CHECKS_BUILD)/views/$(basename $(notdir $(CHECK_SLICE_DB)))/bac_slice.v
CHECK_SLICE_SPEF := $(basename $(CHECK_SLICE_NETLIST)).spef
CHECK_VIEW_FILES += $(CHECK_SLICE_NETLIST)
$(CHECK_SLICE_NETLIST): $(CHECK_SLICE_DB) scripts/checks/write_views.tcl
	@rm -f $@; ( $(call run_check,$(basename $@).log,$(CHECK_WRITE_VIEWS)) ) || { rm -f $@; exit 1; }
else
CHECK_SLICE_NETLIST ?= $(BAC_SLICE_NETLIST)
CHECK_SLICE_SPEF ?= $(BAC_SLICE_SPEF)
endif
CHECK_VIEW_DEPENDENCY := $(if $(CHECK_VIEW_FILES),check-views)
CHECK_FLAT := CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_TOP_SPEF=$(CHECK_TOP_SPEF) \
  CHECK_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) CHECK_SLICE_SPEF=$(CHECK_SLICE_SPEF)

# Each check runs its bad case first, which must fail and print the line
# that names its fault with a figure, not some other failure. Arguments:
# log, expected line, command.
define expect_failure
mkdir -p $(dir $(1)); \
if $(3) > $(1) 2>&1; then echo "$(1): the bad case passed"; exit 1; fi; \
if ! grep -q "$(2)" $(1); then grep -E "^(PASS|FAIL)" $(1) || tail -n 20 $(1); echo "$(1): the bad case did not report $(2)"; exit 1; fi; \
echo "bad case: $$(grep -m 1 "$(2)" $(1))"
endef

# Runs one check into its log and prints its verdicts. Arguments: log, command.
define run_check
mkdir -p $(dir $(1)); \
status=0; $(2) > $(1) 2>&1 || status=$$?; \
grep -E "^(PASS|FAIL|UNKNOWN|case:|views:|[0-9]+ passed)" $(1) || tail -n 20 $(1); \
[ $$status -eq 0 ] || { echo "$(1): failed with status $$status"; exit 1; }
endef

CHECK_TARGETS := check-insertion check-hold-area check-slvt check-idle-power check-outline \
  check-four-state check-reset-entry check-scan-shift check-clock-slew check-slice-budgets \
  check-shift-clocks

.PHONY: checks check-views $(CHECK_TARGETS) $(CHECK_TARGETS:%=check-run-%)

# Every check runs, and the target fails when any of them failed. make
# signoff runs them after both levels. The checks read the final databases,
# netlists and parasitics, so they wait for the final reports of both levels,
# and under make -j they run side by side with each other and with the whole
# sign-off runs; each check has its own folder. With CHECK_VIEWS=odb they read
# an interim database instead and wait for nothing but its views. The clock
# reach check also reads the ECO'd top's handed-off shift SDC.
CHECK_BUILD_DEPS := $(if $(filter odb,$(CHECK_VIEWS)),check-views,slice-final-report eco-final-report eco-handoff)
SIGNOFF_TARGETS += checks
checks: $(CHECK_BUILD_DEPS)
	@rm -rf $(CHECKS_BUILD)/status; mkdir -p $(CHECKS_BUILD)/status
	@$(MAKE) --no-print-directory -Otarget -k $(CHECK_TARGETS:%=check-run-%) || true
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  [ -f $(CHECKS_BUILD)/status/$$target.passed ] || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed"

# One check, with its verdict left in a file for the summary above. A static
# pattern rule, since make searches no implicit rule for a phony target.
$(CHECK_TARGETS:%=check-run-%): check-run-%:
	@echo "== $*"; \
	if $(MAKE) --no-print-directory $*; then touch $(CHECKS_BUILD)/status/$*.passed; \
	else echo "== $* failed"; exit 1; fi

# NETLISTS AND PARASITICS FROM DATABASES
check-views: $(CHECK_VIEW_FILES)

# INSERTION DELAY AND SKEW
# Flat over both levels, one sta session for each corner.
check-insertion: $(CHECK_VIEW_DEPENDENCY)
	@failed=0; \
	( $(call expect_failure,$(CHECKS_BUILD)/insertion/slow_slice.log,^FAIL skew/SS: [0-9.]* ps over both levels,\
	  env $(CHECK_FLAT) CHECK_SDC=$(CHECK_SDC_FUNC) CHECK_CORNER=SS CHECK_INSERTION_LIMIT=$(CHECK_INSERTION_LIMIT) \
	  CHECK_SKEW_LIMIT=$(CHECK_SKEW_LIMIT) CHECK_CASE=tests/cases/checks_insertion_slow_slice.tcl \
	  $(CHECK_STA) scripts/checks/clock_insertion.tcl) ) || failed=1; \
	for corner in $(CHECK_CORNERS); do \
	  ( $(call run_check,$(CHECKS_BUILD)/insertion/$$corner.log,env $(CHECK_FLAT) CHECK_SDC=$(CHECK_SDC_FUNC) \
	    CHECK_CORNER=$$corner CHECK_INSERTION_LIMIT=$(CHECK_INSERTION_LIMIT) CHECK_SKEW_LIMIT=$(CHECK_SKEW_LIMIT) \
	    $(CHECK_STA) scripts/checks/clock_insertion.tcl) ) || failed=1; \
	done; \
	exit $$failed

# HOLD-BUFFER AREA AND SLVT SHARE
check-hold-area:
	@failed=0; \
	( $(call expect_failure,$(CHECKS_BUILD)/hold_area/buffers.log,^FAIL hold_area/bac_slice: [0-9]* hold buffers,\
	  env CHECK_LEVEL=bac_slice CHECK_DB=$(CHECK_SLICE_DB) CHECK_HOLD_AREA_LIMIT=$(CHECK_HOLD_AREA_LIMIT) \
	  CHECK_CASE=tests/cases/checks_hold_area_buffers.tcl $(CHECK_OPENROAD) scripts/checks/hold_area.tcl) ) || failed=1; \
	( $(call run_check,$(CHECKS_BUILD)/hold_area/bac_slice.log,env CHECK_LEVEL=bac_slice CHECK_DB=$(CHECK_SLICE_DB) \
	  CHECK_HOLD_AREA_LIMIT=$(CHECK_HOLD_AREA_LIMIT) $(CHECK_OPENROAD) scripts/checks/hold_area.tcl) ) || failed=1; \
	( $(call run_check,$(CHECKS_BUILD)/hold_area/bac_top.log,env CHECK_LEVEL=bac_top CHECK_DB=$(CHECK_TOP_DB) \
	  CHECK_HOLD_AREA_LIMIT=$(CHECK_HOLD_AREA_LIMIT) $(CHECK_OPENROAD) scripts/checks/hold_area.tcl) ) || failed=1; \
	exit $$failed

check-slvt:
	@failed=0; \
	( $(call expect_failure,$(CHECKS_BUILD)/slvt/swap.log,^FAIL slvt/bac_slice: [0-9]* of,\
	  env CHECK_LEVEL=bac_slice CHECK_DB=$(CHECK_SLICE_DB) CHECK_SLVT_LIMIT=$(CHECK_SLVT_LIMIT) \
	  CHECK_CASE=tests/cases/checks_slvt_swap.tcl $(CHECK_OPENROAD) scripts/checks/slvt_share.tcl) ) || failed=1; \
	( $(call run_check,$(CHECKS_BUILD)/slvt/bac_slice.log,env CHECK_LEVEL=bac_slice CHECK_DB=$(CHECK_SLICE_DB) \
	  CHECK_SLVT_LIMIT=$(CHECK_SLVT_LIMIT) $(CHECK_OPENROAD) scripts/checks/slvt_share.tcl) ) || failed=1; \
	( $(call run_check,$(CHECKS_BUILD)/slvt/bac_top.log,env CHECK_LEVEL=bac_top CHECK_DB=$(CHECK_TOP_DB) \
	  CHECK_SLVT_LIMIT=$(CHECK_SLVT_LIMIT) $(CHECK_OPENROAD) scripts/checks/slvt_share.tcl) ) || failed=1; \
	exit $$failed

# IDLE AGAINST FULL-LOAD POWER
# The workload runs on the flat netlist in Verilator, and each window's
# activity is read by sta with the parasitics at the typical corner. The bad
# case holds every clock gate open in the idle window.
CHECK_POWER_BUILD := $(CHECKS_BUILD)/idle_power
CHECK_POWER_MEASURE := env $(CHECK_FLAT) CHECK_SDC=$(CHECK_SDC_FUNC) CHECK_SCOPE=dut \
  CHECK_ANNOTATION_LIMIT=$(CHECK_ANNOTATION_LIMIT) $(PYTHON) scripts/checks/idle_power.py measure \
  --build $(CHECK_POWER_BUILD) --threads $(CHECK_THREADS) --limit $(CHECK_IDLE_POWER_LIMIT)
check-idle-power: $(CHECK_VIEW_DEPENDENCY)
	@failed=0; \
	( $(call run_check,$(CHECK_POWER_BUILD)/simulate.log,$(PYTHON) scripts/checks/idle_power.py simulate \
	  --build $(CHECK_POWER_BUILD) --top $(CHECK_TOP_NETLIST) --slice $(CHECK_SLICE_NETLIST) \
	  --models $(CHECK_MODELS) --threads $(CHECK_THREADS)) ) || failed=1; \
	( $(call expect_failure,$(CHECK_POWER_BUILD)/open_gates.log,^FAIL idle_power: idle,\
	  $(CHECK_POWER_MEASURE) --case tests/cases/checks_idle_power_open_gates.tcl) ) || failed=1; \
	( $(call run_check,$(CHECK_POWER_BUILD)/measure.log,$(CHECK_POWER_MEASURE)) ) || failed=1; \
	grep -E "^(full|idle):" $(CHECK_POWER_BUILD)/measure.log; \
	exit $$failed

# OUTLINE, UTILIZATION, CHANNELS, PIN EDGES AND LAYERS
CHECK_OUTLINE_SLICE := env CHECK_LEVEL=bac_slice CHECK_DB=$(CHECK_SLICE_DB) CHECK_ASPECT="$(CHECK_SLICE_ASPECT)" \
  CHECK_UTILIZATION="$(CHECK_SLICE_UTILIZATION)" CHECK_SIGNAL_LAYERS="M1 M6" CHECK_SUPPLY_TOP_LAYER=M6
CHECK_OUTLINE_TOP := env CHECK_LEVEL=bac_top CHECK_DB=$(CHECK_TOP_DB) CHECK_ASPECT="$(CHECK_TOP_ASPECT)" \
  CHECK_CHANNEL_LIMIT=$(CHECK_CHANNEL_LIMIT) CHECK_SIGNAL_LAYERS="M1 M7" CHECK_SUPPLY_TOP_LAYER=M9
check-outline:
	@failed=0; \
	( $(call expect_failure,$(CHECKS_BUILD)/outline/faults_bac_slice.log,^FAIL signal_layers/bac_slice: [0-9]* routed,\
	  $(CHECK_OUTLINE_SLICE) CHECK_CASE=tests/cases/checks_outline_faults.tcl $(CHECK_OPENROAD) scripts/checks/outline.tcl) ) || failed=1; \
	( $(call expect_failure,$(CHECKS_BUILD)/outline/faults_bac_top.log,^FAIL channels: vertical,\
	  $(CHECK_OUTLINE_TOP) CHECK_CASE=tests/cases/checks_outline_faults.tcl $(CHECK_OPENROAD) scripts/checks/outline.tcl) ) || failed=1; \
	( $(call run_check,$(CHECKS_BUILD)/outline/bac_slice.log,$(CHECK_OUTLINE_SLICE) \
	  $(CHECK_OPENROAD) scripts/checks/outline.tcl) ) || failed=1; \
	( $(call run_check,$(CHECKS_BUILD)/outline/bac_top.log,$(CHECK_OUTLINE_TOP) \
	  $(CHECK_OPENROAD) scripts/checks/outline.tcl) ) || failed=1; \
	exit $$failed

# FOUR-STATE RESET
# Icarus on the RTL, with the platform's clock-gate model. The bad case is a
# copy of the RTL in which the credit ready flag no longer clears.
CHECK_FOUR_STATE := $(CHECKS_BUILD)/four_state
CHECK_FOUR_STATE_SOURCES := $(CHECK_MODELS) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  scripts/checks/four_state_tb.sv
# The frozen RTL and the ECO's patched copy.
check-four-state: eco-sources
	@rm -rf $(CHECK_FOUR_STATE)/sticky_ready && mkdir -p $(CHECK_FOUR_STATE)/sticky_ready && cp -r rtl $(CHECK_FOUR_STATE)/sticky_ready/
	@patch -s -d $(CHECK_FOUR_STATE)/sticky_ready -p1 < tests/cases/checks_four_state_sticky_ready.patch
	@failed=0; \
	( $(call expect_failure,$(CHECK_FOUR_STATE)/sticky_ready.log,^FAIL four_state: a control output was unknown,\
	  sh -c 'iverilog -g2012 -o $(CHECK_FOUR_STATE)/sticky_ready/sim.vvp -s four_state_tb \
	    $(addprefix $(CHECK_FOUR_STATE)/sticky_ready/,$(TOP_RTL)) $(CHECK_FOUR_STATE_SOURCES) && \
	    vvp -n $(CHECK_FOUR_STATE)/sticky_ready/sim.vvp > $(CHECK_FOUR_STATE)/sticky_ready/sim.out; \
	    cat $(CHECK_FOUR_STATE)/sticky_ready/sim.out; grep -q "^PASS four_state" $(CHECK_FOUR_STATE)/sticky_ready/sim.out') ) || failed=1; \
	( $(call run_check,$(CHECK_FOUR_STATE)/rtl.log,\
	  sh -c 'iverilog -g2012 -o $(CHECK_FOUR_STATE)/rtl.vvp -s four_state_tb $(TOP_RTL) $(CHECK_FOUR_STATE_SOURCES) && \
	    vvp -n $(CHECK_FOUR_STATE)/rtl.vvp > $(CHECK_FOUR_STATE)/rtl.out; \
	    cat $(CHECK_FOUR_STATE)/rtl.out; grep -q "^PASS four_state" $(CHECK_FOUR_STATE)/rtl.out') ) || failed=1; \
	( $(call run_check,$(CHECK_FOUR_STATE)/eco_rtl.log,\
	  sh -c 'iverilog -g2012 -o $(CHECK_FOUR_STATE)/eco_rtl.vvp -s four_state_tb $(ECO_RTL) $(CHECK_FOUR_STATE_SOURCES) && \
	    vvp -n $(CHECK_FOUR_STATE)/eco_rtl.vvp > $(CHECK_FOUR_STATE)/eco_rtl.out; \
	    cat $(CHECK_FOUR_STATE)/eco_rtl.out; grep -q "^PASS four_state" $(CHECK_FOUR_STATE)/eco_rtl.out') ) || failed=1; \
	exit $$failed

# RESET ENTRY
# Icarus on the RTL from a power-up or scan state: every clock gate enable
# flop closed and the decision, spill and acknowledge flops set, the rest
# unknown. The bad case is the frozen RTL, in which the closed return and
# register gates keep those flops from clearing at the entry edge.
CHECK_RESET_ENTRY := $(CHECKS_BUILD)/reset_entry
CHECK_RESET_ENTRY_SOURCES := $(CHECK_MODELS) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  scripts/checks/reset_entry_tb.sv
check-reset-entry: eco-sources
	@mkdir -p $(CHECK_RESET_ENTRY); \
	failed=0; \
	( $(call expect_failure,$(CHECK_RESET_ENTRY)/frozen_rtl.log,^FAIL reset_entry: dec_valid is 1111 in cycle 2 ,\
	  sh -c 'iverilog -g2012 -o $(CHECK_RESET_ENTRY)/frozen_rtl.vvp -s reset_entry_tb $(TOP_RTL) $(CHECK_RESET_ENTRY_SOURCES) && \
	    vvp -n $(CHECK_RESET_ENTRY)/frozen_rtl.vvp > $(CHECK_RESET_ENTRY)/frozen_rtl.out; \
	    cat $(CHECK_RESET_ENTRY)/frozen_rtl.out; grep -q "^PASS reset_entry" $(CHECK_RESET_ENTRY)/frozen_rtl.out') ) || failed=1; \
	( $(call run_check,$(CHECK_RESET_ENTRY)/eco_rtl.log,\
	  sh -c 'iverilog -g2012 -o $(CHECK_RESET_ENTRY)/eco_rtl.vvp -s reset_entry_tb $(ECO_RTL) $(CHECK_RESET_ENTRY_SOURCES) && \
	    vvp -n $(CHECK_RESET_ENTRY)/eco_rtl.vvp > $(CHECK_RESET_ENTRY)/eco_rtl.out; \
	    cat $(CHECK_RESET_ENTRY)/eco_rtl.out; grep -q "^PASS reset_entry" $(CHECK_RESET_ENTRY)/eco_rtl.out') ) || failed=1; \
	exit $$failed

# SCAN SHIFT
# Icarus on the stitched netlists of both levels with the platform's cell
# models. The bad case ties one slice flop's scan enable low.
CHECK_SCAN := $(CHECKS_BUILD)/scan_shift
check-scan-shift: $(CHECK_VIEW_DEPENDENCY)
	@mkdir -p $(CHECK_SCAN)/cut; \
	failed=0; \
	( $(call expect_failure,$(CHECK_SCAN)/cut.log,^FAIL shift/4: .* wrong,\
	  sh -c '$(PYTHON) tests/cases/checks_scan_shift_faults.py $(CHECK_SLICE_NETLIST) $(CHECK_SCAN)/cut/bac_slice.v && \
	    $(PYTHON) scripts/checks/scan_shift.py --top $(CHECK_TOP_NETLIST) --slice $(CHECK_SCAN)/cut/bac_slice.v \
	      --build $(CHECK_SCAN)/cut --models $(CHECK_MODELS)') ) || failed=1; \
	( $(call run_check,$(CHECK_SCAN)/design.log,$(PYTHON) scripts/checks/scan_shift.py --top $(CHECK_TOP_NETLIST) \
	  --slice $(CHECK_SLICE_NETLIST) --build $(CHECK_SCAN)/design --models $(CHECK_MODELS)) ) || failed=1; \
	exit $$failed

# CLOCK SLEW
# A limit that an SDC sets on clock paths is measured on the final layout in
# every mode and corner. Without a limit the worst clock slew is still
# reported, and the line says that no limit was set. The bad case is a mode
# with a 20 ps limit.
# The macro clock pins of the flat design are held to sign-off's flop limit
# at TT, and the bad case sets that limit below their slew.
CHECK_MACRO_SLEW_LIMIT := 60
CHECK_SLEW_MODES := bac_top:constraints/bac_top_func.sdc bac_top:constraints/bac_top_shift.sdc \
  bac_slice:constraints/bac_slice_func.sdc bac_slice:constraints/bac_slice_shift.sdc
check-clock-slew: $(CHECK_VIEW_DEPENDENCY)
	@failed=0; \
	( $(call expect_failure,$(CHECKS_BUILD)/clock_slew/limit.log,^FAIL clock_slew/checks_clock_slew_limit/SS: [0-9]* clock pins,\
	  env $(CHECK_FLAT) CHECK_LEVEL=bac_top CHECK_SDC=tests/cases/checks_clock_slew_limit.sdc CHECK_CORNER=SS \
	  $(CHECK_STA) scripts/checks/clock_slew.tcl) ) || failed=1; \
	( $(call expect_failure,$(CHECKS_BUILD)/clock_slew/macro_limit.log,^FAIL macro_clock_slew/bac_top_func/TT: [0-9]* macro clock pins,\
	  env $(CHECK_FLAT) CHECK_LEVEL=bac_top CHECK_SDC=$(CHECK_SDC_FUNC) CHECK_CORNER=TT CHECK_MACRO_SLEW_LIMIT=30 \
	  $(CHECK_STA) scripts/checks/clock_slew.tcl) ) || failed=1; \
	for entry in $(CHECK_SLEW_MODES); do \
	  level=$${entry%%:*}; sdc=$${entry#*:}; \
	  macro_limit=$$([ $$level = bac_top ] && echo CHECK_MACRO_SLEW_LIMIT=$(CHECK_MACRO_SLEW_LIMIT)); \
	  for corner in $(CHECK_CORNERS); do \
	    ( $(call run_check,$(CHECKS_BUILD)/clock_slew/$$level-$$(basename $$sdc .sdc)-$$corner.log,env $(CHECK_FLAT) \
	      CHECK_LEVEL=$$level CHECK_SDC=$$sdc CHECK_CORNER=$$corner $$macro_limit $(CHECK_STA) scripts/checks/clock_slew.tcl) ) || failed=1; \
	  done; \
	done; \
	exit $$failed

# SLICE PORT BUDGETS
# The top's use of each slice port budget, flat over both levels with the
# sign-off derates: late figures at SS, early ones at FF. The budgets are
# read from the slice's functional SDC. The bad case delays u_slice2's clock
# by 150 ps.
CHECK_BUDGETS := env $(CHECK_FLAT) CHECK_SDC=$(CHECK_SDC_FUNC) CHECK_BUDGET_SDC=constraints/bac_slice_func.sdc
check-slice-budgets: $(CHECK_VIEW_DEPENDENCY)
	@failed=0; \
	( $(call expect_failure,$(CHECKS_BUILD)/slice_budgets/late_clock.log,^FAIL input_early/u_slice2/request/FF: use -[0-9.]* ps,\
	  $(CHECK_BUDGETS) CHECK_CORNER=FF CHECK_CASE=tests/cases/checks_slice_budgets_late_clock.tcl \
	  $(CHECK_STA) scripts/checks/slice_budgets.tcl) ) || failed=1; \
	for corner in SS FF; do \
	  ( $(call run_check,$(CHECKS_BUILD)/slice_budgets/$$corner.log,$(CHECK_BUDGETS) CHECK_CORNER=$$corner \
	    $(CHECK_STA) scripts/checks/slice_budgets.tcl) ) || failed=1; \
	done; \
	exit $$failed

# CLOCK REACH IN EVERY MODE
# Every register and macro clock pin of both levels must take clk's edge at
# SS, with the committed SDC of each mode and with the ECO'd top's handed-off
# shift SDC. The bad case is release 1.1's shift SDC, which holds scan enable
# at the port and so at the clock gates' SE pins, where OpenSTA stops the
# rising edge.
CHECK_RELEASE_SHIFT_SDC := constraints/release_1_1/bac_top_shift.sdc
CHECK_HANDOFF_SHIFT_SDC ?= $(or $(BAC_ECO_VIEWS),build/bac_top_eco/views)/bac_top_shift.sdc
CHECK_CLOCKS = env $(CHECK_FLAT) CHECK_CORNER=SS CHECK_MODE=$(1) CHECK_SDC=$(2) $(CHECK_STA) scripts/checks/clock_reach.tcl
check-shift-clocks: $(CHECK_VIEW_DEPENDENCY)
	@failed=0; \
	( $(call expect_failure,$(CHECKS_BUILD)/shift_clocks/release_1_1.log,^FAIL shift_clocks: [0-9]* of [0-9]* register clock pins reached,\
	  $(call CHECK_CLOCKS,shift,$(CHECK_RELEASE_SHIFT_SDC))) ) || failed=1; \
	( $(call run_check,$(CHECKS_BUILD)/shift_clocks/func.log,$(call CHECK_CLOCKS,func,$(CHECK_SDC_FUNC))) ) || failed=1; \
	( $(call run_check,$(CHECKS_BUILD)/shift_clocks/shift.log,$(call CHECK_CLOCKS,shift,constraints/bac_top_shift.sdc)) ) || failed=1; \
	( $(call run_check,$(CHECKS_BUILD)/shift_clocks/handoff_shift.log,$(call CHECK_CLOCKS,shift,$(CHECK_HANDOFF_SHIFT_SDC))) ) || failed=1; \
	exit $$failed
