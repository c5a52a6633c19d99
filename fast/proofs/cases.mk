PROOF_RTL ?= build/fast/src/rtl
PROOF_BUILD ?= build/fast_proofs/release_1_0
PROOF_KIT_LIB ?= /opt/orfs/flow/platforms/asap7/lib/NLDM
export PROOF_KIT_LIB
PROOF_SOURCE := fast/proofs
PROOF_LINKS := $(PROOF_BUILD)/source

PROOF_TASKS := solver_array/short_induction solver_array/full_induction eye_tile_port/induction
PROOF_MUTANTS := $(shell python3 $(PROOF_SOURCE)/wrong_enable.py --list)
PROOF_CASES := $(addprefix proof/,$(PROOF_TASKS)) $(addprefix wrong-enable/,$(PROOF_MUTANTS))

.PHONY: cases count mutants $(PROOF_CASES)

cases: $(PROOF_CASES)

count:
	@echo $(words $(PROOF_CASES))

# CASE SOURCES
# run_case.sh takes the .sby files and checkers from its own folder, so it
# runs through a link that sits beside links to them.
$(PROOF_LINKS)/run_case.sh:
	@mkdir -p $(@D)
	@ln -sf $(abspath $(wildcard $(PROOF_SOURCE)/*.sby $(PROOF_SOURCE)/*.sv $(PROOF_SOURCE)/*.v)) $(@D)/
	@ln -sf $(abspath power/proofs/run_case.sh) $@

# PROOFS
$(addprefix proof/,$(PROOF_TASKS)): proof/%: $(PROOF_LINKS)/run_case.sh
	@$(PROOF_LINKS)/run_case.sh "proof $(subst /, ,$*)" $(subst /, ,$*) $(PROOF_RTL) \
	  $(PROOF_BUILD)/proof/$(subst /,_,$*) pass

# WRONG ENABLES
# A case is named case/proof/task. The induction task must fail, and the
# trace task must give a counterexample.
mutants:
	@python3 $(PROOF_SOURCE)/wrong_enable.py $(PROOF_RTL) $(PROOF_BUILD)/mutants

$(addprefix wrong-enable/,$(PROOF_MUTANTS)): wrong-enable/%: mutants $(PROOF_LINKS)/run_case.sh
	@$(PROOF_LINKS)/run_case.sh "wrong enable $(word 1,$(subst /, ,$*)) $(word 3,$(subst /, ,$*))" \
	  $(wordlist 2,3,$(subst /, ,$*)) $(PROOF_BUILD)/mutants/$(word 1,$(subst /, ,$*)) \
	  $(PROOF_BUILD)/wrong_enable/$(word 1,$(subst /, ,$*))_$(word 3,$(subst /, ,$*)) \
	  $(if $(filter %trace,$*),counterexample,refuted)
