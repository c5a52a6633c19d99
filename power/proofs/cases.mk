PROOF_RTL ?= build/power/src/rtl
PROOF_BUILD ?= build/proofs
PROOF_KIT_LIB ?= /opt/orfs/flow/platforms/asap7/lib/NLDM
export PROOF_KIT_LIB
PROOF_SOURCE := power/proofs
PROOF_NAMES := eye_tile_queue eye_entry chain_queue syndrome_output mask_commit regs_file

PROOF_ENGINES := induction pdr
PROOF_TASKS := $(foreach quarter,0 1 2 3,$(addprefix eye_tile_queue/quarter$(quarter)_,$(PROOF_ENGINES))) \
	$(foreach name,$(filter-out eye_tile_queue,$(PROOF_NAMES)),$(addprefix $(name)/,$(PROOF_ENGINES)))
PROOF_MUTANTS := $(shell python3 $(PROOF_SOURCE)/mutate.py --list)
PROOF_CASES := $(addprefix proof/,$(PROOF_TASKS)) $(addprefix wrong-enable/,$(PROOF_MUTANTS)) \
	coverage/rtl coverage/unlisted

.PHONY: cases count mutants $(PROOF_CASES)

cases: $(PROOF_CASES)

count:
	@echo $(words $(PROOF_CASES))

# PROOFS
$(addprefix proof/,$(PROOF_TASKS)): proof/%:
	@$(PROOF_SOURCE)/run_case.sh "proof $(subst /, ,$*)" $(subst /, ,$*) $(PROOF_RTL) \
	  $(PROOF_BUILD)/proof/$(subst /,_,$*) pass

# WRONG ENABLES
# A case is named case/proof/task. The PDR task must give a counterexample.
mutants:
	@python3 $(PROOF_SOURCE)/mutate.py $(PROOF_RTL) $(PROOF_BUILD)/mutants

$(addprefix wrong-enable/,$(PROOF_MUTANTS)): wrong-enable/%: mutants
	@$(PROOF_SOURCE)/run_case.sh "wrong enable $(word 1,$(subst /, ,$*)) $(word 3,$(subst /, ,$*))" \
	  $(wordlist 2,3,$(subst /, ,$*)) $(PROOF_BUILD)/mutants/$(word 1,$(subst /, ,$*)) \
	  $(PROOF_BUILD)/wrong_enable/$(word 1,$(subst /, ,$*))_$(word 3,$(subst /, ,$*)) \
	  $(if $(filter %pdr,$*),counterexample,refuted)

# COVERAGE
# The second check runs on a copy with one more register behind a gate and
# must name exactly that register.
coverage/rtl:
	@mkdir -p $(PROOF_BUILD)/$@
	@python3 $(PROOF_SOURCE)/check_coverage.py $(PROOF_RTL) $(PROOF_SOURCE) --run "$(PROOF_NAMES)" \
	  --report $(PROOF_BUILD)/$@/registers.txt > $(PROOF_BUILD)/$@/coverage.log; \
	  cat $(PROOF_BUILD)/$@/coverage.log; \
	  grep '^pass\|^FAIL' $(PROOF_BUILD)/$@/coverage.log > $(PROOF_BUILD)/$@/result; \
	  grep -q '^pass' $(PROOF_BUILD)/$@/result

coverage/unlisted: mutants
	@mkdir -p $(PROOF_BUILD)/$@
	@python3 $(PROOF_SOURCE)/check_coverage.py $(PROOF_BUILD)/mutants/unlisted_register $(PROOF_SOURCE) \
	  --run "$(PROOF_NAMES)" > $(PROOF_BUILD)/$@/coverage.log; \
	if grep -q '^FAIL  coverage: 1 finding ' $(PROOF_BUILD)/$@/coverage.log \
	    && grep -q 'fme_chain.u_queue_gate: queue_last on queue_clk is in no property' \
	      $(PROOF_BUILD)/$@/coverage.log; then \
	  echo "pass  coverage refuses fme_chain.queue_last, a register behind u_queue_gate in no property" \
	    | tee $(PROOF_BUILD)/$@/result; \
	else \
	  cat $(PROOF_BUILD)/$@/coverage.log; \
	  echo "FAIL  coverage did not refuse fme_chain.queue_last" | tee $(PROOF_BUILD)/$@/result; \
	  exit 1; \
	fi
