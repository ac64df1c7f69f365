# TOOLS
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
OPENROAD ?= $(shell command -v openroad)
YOSYS ?= $(shell command -v yosys)
PYTHON ?= $(shell command -v python3)
SIGNOFF ?= signoff
FLOW_THREADS := 6

.PHONY: all ci
all: slice-place-repair

# LEVELS
include $(sort $(wildcard flow/*/rules.mk))

# SIGN-OFF
# Every level adds its whole sign-off run to SIGNOFF_TARGETS.
.PHONY: signoff
signoff: $(SIGNOFF_TARGETS)

# CI
# The mutant check runs in CI now that the testbench passes; CI_MUTANTS=0 leaves it out.
CI_MUTANTS ?= 1
ci:
	@scripts/ci_checks $(CI_MUTANTS)

# Prints a variable for scripts, for example make -s print-BAC_SLICE_PLACED_ODB.
print-%:
	@echo $($*)
