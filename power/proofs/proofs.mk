# CLOCK-GATE PROOFS
# Every gate added in release 1.2 is proven on the RTL folder PROOF_RTL, and
# every wrong-enable copy made from that folder must fail its proof. Each
# proof runs as k-induction on Yices and as PDR on abc with z3 traces, and
# both must pass, because the installed Yices can pass a false property on a
# wide sum (the hit counters are 48 bits).
PROOF_RTL ?= build/power/src/rtl
PROOF_BUILD := build/proofs
FLOW_HOME ?= /opt/orfs/flow

.PHONY: power-proofs

# Four cases run at a time, and sby takes its processes from the same pool.
power-proofs:
	@test -d $(PROOF_RTL) || { echo "power-proofs: no RTL folder $(PROOF_RTL), see make power-src"; exit 1; }
	@rm -rf $(PROOF_BUILD)
	@mkdir -p $(PROOF_BUILD)
	@status=0; \
	$(MAKE) --no-print-directory -f power/proofs/cases.mk -j4 -k -Otarget \
	  PROOF_RTL=$(PROOF_RTL) PROOF_BUILD=$(PROOF_BUILD) PROOF_KIT_LIB=$(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  cases || status=1; \
	total=$$($(MAKE) --no-print-directory -s -f power/proofs/cases.mk count); \
	passed=$$(cat $(PROOF_BUILD)/*/*/result 2>/dev/null | grep -c '^pass'); \
	echo "power-proofs: $$passed of $$total cases pass"; \
	[ $$status = 0 ] && [ "$$passed" = "$$total" ]
