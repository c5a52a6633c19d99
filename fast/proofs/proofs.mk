# CLOCK-GATE PROOFS OF RELEASES 1.0 AND 1.2
# The cases of the six release 1.2 gates and of the five release 1.0 gates run
# on the RTL folder FAST_PROOF_RTL, and every one of them must pass.
FAST_PROOF_RTL ?= build/fast/src/rtl
FAST_PROOF_BUILD := build/fast_proofs
FLOW_HOME ?= /opt/orfs/flow

.PHONY: fast-proofs

# Each list of cases runs four at a time, the release 1.2 list first.
fast-proofs:
	@test -d $(FAST_PROOF_RTL) || { echo "fast-proofs: no RTL folder $(FAST_PROOF_RTL)"; exit 1; }
	@rm -rf $(FAST_PROOF_BUILD)
	@mkdir -p $(FAST_PROOF_BUILD)
	@status=0; \
	$(MAKE) --no-print-directory -f power/proofs/cases.mk -j4 -k -Otarget \
	  PROOF_RTL=$(FAST_PROOF_RTL) PROOF_BUILD=$(FAST_PROOF_BUILD)/release_1_2 \
	  PROOF_KIT_LIB=$(FLOW_HOME)/platforms/asap7/lib/NLDM cases || status=1; \
	$(MAKE) --no-print-directory -f fast/proofs/cases.mk -j4 -k -Otarget \
	  PROOF_RTL=$(FAST_PROOF_RTL) PROOF_BUILD=$(FAST_PROOF_BUILD)/release_1_0 \
	  PROOF_KIT_LIB=$(FLOW_HOME)/platforms/asap7/lib/NLDM cases || status=1; \
	total=$$(( $$($(MAKE) --no-print-directory -s -f power/proofs/cases.mk count) \
	  + $$($(MAKE) --no-print-directory -s -f fast/proofs/cases.mk count) )); \
	passed=$$(cat $(FAST_PROOF_BUILD)/*/*/*/result 2>/dev/null | grep -c '^pass'); \
	echo "fast-proofs: $$passed of $$total cases pass"; \
	[ $$status = 0 ] && [ "$$passed" = "$$total" ]
