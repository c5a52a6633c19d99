# UNIT BENCHES
# Every bench runs even when one before it fails, and a failing or missing bench
# fails the target. The benches run one after another because each bench builds
# with up to four threads. Variables that narrow a bench are cleared so that
# none is left out by the calling environment.
UNIT_SEEDS := 1 2 3
UNIT_DECODER_SEED := 1
UNIT_SCRIPTS := control datapath counters
UNIT_CLEAR := env -u RTL -u MODELS -u BENCHES -u SIMULATORS -u MUTANT -u SEED
UNIT_BUILD := $(CURDIR)/build

.PHONY: unit
unit:
	@status=0; \
	for bench in $(UNIT_SCRIPTS); do \
	  script=tests/unit/$$bench/run.sh; \
	  echo "=== $$bench"; \
	  if [ ! -f $$script ]; then \
	    echo "FAIL  $$bench: $$script is missing"; \
	    status=1; \
	    continue; \
	  fi; \
	  $(UNIT_CLEAR) BUILD=$(UNIT_BUILD)/$$bench/unit $$script $(UNIT_SEEDS) || status=1; \
	done; \
	echo "=== counters, capture and wrap mutants"; \
	$(UNIT_CLEAR) MUTANT=1 BUILD=$(UNIT_BUILD)/counters/mutants tests/unit/counters/run.sh || status=1; \
	echo "=== decoder"; \
	mkdir -p $(UNIT_BUILD)/decoder/unit; \
	if $(UNIT_CLEAR) $(MAKE) --no-print-directory -j 1 -C tests/unit/decoder all SEED=$(UNIT_DECODER_SEED) JOBS=4 \
	     ROOT=$(CURDIR) BUILD=$(UNIT_BUILD)/decoder/unit > $(UNIT_BUILD)/decoder/unit/make.log 2>&1; then \
	  grep -E '^(lint:|fme_|decoder chain)' $(UNIT_BUILD)/decoder/unit/make.log || true; \
	else \
	  tail -n 30 $(UNIT_BUILD)/decoder/unit/make.log; \
	  echo "FAIL  decoder (see $(UNIT_BUILD)/decoder/unit/make.log)"; \
	  status=1; \
	fi; \
	if [ $$status -ne 0 ]; then \
	  echo "unit benches: failed"; \
	  exit 1; \
	fi; \
	echo "unit benches: all passed"
