# FORMAL PROOFS
# SymbiYosys proves the SEC-DED code of the frozen slice RTL and the error
# counters of the ECO's patched top. Each proof has a bad case, a copy of its
# RTL with one planted fault, and both bad cases run before the proofs.
FORMAL_BUILD := build/formal
FORMAL_SBY := sby -f -j 2
FORMAL_ECC_FAULT := $(FORMAL_BUILD)/ecc_duplicate_column
FORMAL_COUNTER_FAULT := $(FORMAL_BUILD)/counter_write_adds_events

# A bad case must end in a counterexample (sby's status FAIL, exit code 2)
# that names the broken assertion. An error, a time-out or an undecided
# proof fails it. Arguments: log, expected line, command.
define formal_fault
begin=$$(date +%s); status=0; $(3) > $(1) 2>&1 || status=$$?; \
if [ $$status -ne 2 ]; then tail -n 20 $(1); echo "$(1): the bad case ended with status $$status, not with a counterexample"; exit 1; fi; \
if ! grep -q "$(2)" $(1); then grep "summary:" $(1); echo "$(1): the bad case did not report $(2)"; exit 1; fi; \
echo "bad case: $$(grep -m 1 "$(2)" $(1) | sed 's/^SBY *[0-9:]* //') ($$(( $$(date +%s) - begin )) s)"
endef

# A proof passes only with sby's status PASS for every task. Arguments: log,
# command.
define formal_proof
begin=$$(date +%s); status=0; $(2) > $(1) 2>&1 || status=$$?; \
grep -E "summary: (successful|engine_.* returned|  failed)|DONE" $(1) | sed 's/^SBY *[0-9:]* //'; \
[ $$status -eq 0 ] || { echo "$(1): failed with status $$status"; exit 1; }; \
echo "proof: $(1) passed ($$(( $$(date +%s) - begin )) s)"
endef

.PHONY: formal
formal: eco-sources
	@rm -rf $(FORMAL_BUILD) && mkdir -p $(FORMAL_ECC_FAULT) $(FORMAL_COUNTER_FAULT)
	@cp -r rtl $(FORMAL_ECC_FAULT)/ && patch -s -d $(FORMAL_ECC_FAULT) -p1 < tests/cases/formal_ecc_duplicate_column.patch
	@cp -r $(BAC_ECO_SRC)/rtl $(FORMAL_COUNTER_FAULT)/ && \
	  patch -s -d $(FORMAL_COUNTER_FAULT) -p1 < tests/cases/formal_counter_write_adds_events.patch
	@start=$$(date +%s); failed=0; \
	( $(call formal_fault,$(FORMAL_ECC_FAULT).log,engine_0: .*Assert failed in bac_slice_ecc_proof: single_corrects,\
	  env FORMAL_RTL=$(FORMAL_ECC_FAULT)/rtl $(FORMAL_SBY) -d $(FORMAL_ECC_FAULT)/sby formal/bac_slice_ecc.sby) ) || failed=1; \
	( $(call formal_fault,$(FORMAL_COUNTER_FAULT).log,basecase: .*Assert failed in bac_top_statistics_proof: error_counter.2..write_wins,\
	  env FORMAL_RTL=$(FORMAL_COUNTER_FAULT)/rtl $(FORMAL_SBY) -d $(FORMAL_COUNTER_FAULT)/sby formal/bac_top_statistics.sby prove) ) || failed=1; \
	( $(call formal_proof,$(FORMAL_BUILD)/ecc.log,\
	  env FORMAL_RTL=rtl $(FORMAL_SBY) -d $(FORMAL_BUILD)/ecc formal/bac_slice_ecc.sby) ) || failed=1; \
	( $(call formal_proof,$(FORMAL_BUILD)/statistics.log,\
	  env FORMAL_RTL=$(BAC_ECO_SRC)/rtl $(FORMAL_SBY) --prefix $(FORMAL_BUILD)/statistics formal/bac_top_statistics.sby) ) || failed=1; \
	echo "formal: $$(( $$(date +%s) - start )) s"; \
	exit $$failed
