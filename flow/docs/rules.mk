# RESULT TABLES
# The tables of the budget, flat timing and idle power documents are written
# from the last reports of make top-flat-timing, make checks and both levels'
# whole sign-off runs. Those targets fail on a miss, which the tables must
# still show, so they are no prerequisites here. The generator refuses reports
# older than the final netlists. DOC_RUN names the run, for example
# make doc-tables DOC_RUN=top_10.
DOC_RUN ?=
DOC_COMMIT ?= $(shell git rev-parse --short HEAD)
DOC_TABLES := doc/generated

.PHONY: doc-tables
doc-tables:
	$(PYTHON) scripts/doc_tables --run "$(DOC_RUN)" --commit "$(DOC_COMMIT)" \
	  --flat-timing $(BAC_ECO_FLAT_REPORT) --checks $(CHECKS_BUILD) \
	  --top-signoff $(BAC_ECO_SIGNOFF)/report.json --slice-signoff $(BAC_SLICE_SIGNOFF)/report.json \
	  --top-netlist $(BAC_ECO_NETLIST) --slice-netlist $(BAC_SLICE_NETLIST) --output $(DOC_TABLES)
