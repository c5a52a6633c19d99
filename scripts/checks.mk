# PROJECT CHECKS BEYOND SIGNOFF
# Inputs are variables, so that a target can be pointed at an earlier stage
# (make check-slvt CHECK_NETLIST=build/flow/1_synth.v).

FLOW_HOME ?= /opt/orfs/flow
CHECKS_BUILD ?= build/checks
CHECK_THREADS ?= 3
CHECK_TIMEOUT ?= 3600
CHECK_OPENROAD = timeout $(CHECK_TIMEOUT) openroad -exit -no_init -threads $(CHECK_THREADS)

CHECK_NETLIST ?= build/flow/6_final.v
SCAN_NETLIST ?= build/flow/6_final.v
SCAN_CHAINS ?= build/flow/logs/3_1_global_place.log
SHIFT_DB ?= build/flow/6_final.odb
SHIFT_SPEF ?= build/flow/6_final.spef
SHIFT_SDC ?= constraints/shift.sdc
CLOCK_DB ?= build/flow/6_final.odb
CLOCK_SPEF ?= build/flow/6_final.spef
CLOCK_SDC ?= constraints/func.sdc
CHECK_STA = timeout $(CHECK_TIMEOUT) sta -exit -no_init -threads $(CHECK_THREADS)

VIEWS_DIR ?= build/flow/views
VIEWS_DB ?= build/flow/6_final.odb
VIEWS_SDC ?= scripts/port_timing.sdc
VIEWS_CORNERS ?= ss tt ff
VIEWS_SPEF_ss ?= $(VIEWS_DIR)/amorgos_fme_ss.spef
VIEWS_SPEF_tt ?= $(VIEWS_DIR)/amorgos_fme_tt.spef
VIEWS_SPEF_ff ?= $(VIEWS_DIR)/amorgos_fme_ff.spef
HOP_CORNERS ?= ss ff
# Clock periods and the skew between two abutted copies, in ps. A release that
# runs faster sets them on the command line.
PORT_PERIOD ?= 888.9
HOP_PERIOD ?= 888.9
HOP_SKEW ?= 0
# The early models serve the early analysis; a check case without them sets
# this empty.
VIEWS_EARLY ?= _early

.PHONY: checks check-slvt check-four-state check-scan-shift check-shift-timing check-clock-tree check-views check-hop \
	check-keepout check-abstract test-checks test-check-keepout

checks: check-slvt check-four-state check-scan-shift check-shift-timing check-clock-tree check-views check-hop \
	check-keepout check-abstract

check-slvt:
	python3 scripts/check_slvt.py $(CHECK_NETLIST)

check-four-state:
	CHECKS_BUILD=$(CHECKS_BUILD) FOUR_STATE_TIMEOUT=$(CHECK_TIMEOUT) scripts/four_state_sim.sh $(CHECK_NETLIST)

check-scan-shift:
	CHECKS_BUILD=$(CHECKS_BUILD) SCAN_SHIFT_TIMEOUT=$(CHECK_TIMEOUT) scripts/scan_shift_sim.sh $(SCAN_NETLIST) $(SCAN_CHAINS)

# Both corners run, each in its own session, and either one failing fails the
# target. A session that ends without its PASS line counts as failed.
check-shift-timing:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	for corner in ss ff; do \
	  log=$(CHECKS_BUILD)/shift_timing_$$corner.log; \
	  SHIFT_DB=$(SHIFT_DB) SHIFT_SPEF=$(SHIFT_SPEF) SHIFT_SDC=$(SHIFT_SDC) SHIFT_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	    $(CHECK_OPENROAD) scripts/shift_timing.tcl >$$log 2>&1 || status=1; \
	  grep -E '^(parasitics|clocks|ss:|ff:|scan flops|  [0-9]+ behind)|FAIL|PASS' $$log || true; \
	  grep -q '^PASS shift_timing' $$log || status=1; \
	done; \
	exit $$status

check-clock-tree:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	for corner in ss ff; do \
	  log=$(CHECKS_BUILD)/clock_tree_$$corner.log; \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SDC=$(CLOCK_SDC) CLOCK_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	    $(CHECK_OPENROAD) scripts/check_clock_tree.tcl >$$log 2>&1 || status=1; \
	  grep -E '^(parasitics|ss:|ff:)|FAIL|PASS' $$log || true; \
	  grep -q '^PASS clock_tree' $$log || status=1; \
	done; \
	exit $$status

# HAND-OFF VIEWS
# Each corner's model is timed against the routed block with the same port
# constraints, and every port's setup and hold slack must agree within 10 ps.
check-views:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  case $$corner in ss) spef=$(VIEWS_SPEF_ss);; tt) spef=$(VIEWS_SPEF_tt);; ff) spef=$(VIEWS_SPEF_ff);; esac; \
	  table=$(CHECKS_BUILD)/views_$$corner; \
	  PORT_SOURCE=block PORT_CORNER=$$corner PORT_PERIOD=$(PORT_PERIOD) PORT_SDC=$(VIEWS_SDC) PORT_DB=$(VIEWS_DB) PORT_SPEF=$$spef \
	    PORT_OUT=$$table.block FLOW_HOME=$(FLOW_HOME) $(CHECK_OPENROAD) scripts/port_timing.tcl >$$table.block.log 2>&1; \
	  grep -E '^(parasitics|FAIL)' $$table.block.log || true; \
	  PORT_SOURCE=model PORT_CORNER=$$corner PORT_PERIOD=$(PORT_PERIOD) PORT_SDC=$(VIEWS_SDC) PORT_LIB=$(VIEWS_DIR)/amorgos_fme_$$corner.lib \
	    PORT_LIB_EARLY=$(if $(VIEWS_EARLY),$(VIEWS_DIR)/amorgos_fme_$${corner}$(VIEWS_EARLY).lib) \
	    PORT_OUT=$$table.model FLOW_HOME=$(FLOW_HOME) $(CHECK_STA) scripts/port_timing.tcl >$$table.model.log 2>&1; \
	  grep -E '^FAIL' $$table.model.log || true; \
	  python3 scripts/compare_port_timing.py $$table.block $$table.model --corner $$corner || status=1; \
	done; \
	exit $$status

# Two abutted instances, timed from the models, must meet the chain hop with
# their clocks together and, where HOP_SKEW is set, with the east one's clock
# that much earlier for setup and later for hold.
check-hop:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	for corner in $(HOP_CORNERS); do \
	  log=$(CHECKS_BUILD)/chain_hop_$$corner.log; \
	  HOP_LIB=$(VIEWS_DIR)/amorgos_fme_$$corner.lib HOP_CORNER=$$corner HOP_OUT=$(CHECKS_BUILD) FLOW_HOME=$(FLOW_HOME) \
	    HOP_PERIOD=$(HOP_PERIOD) HOP_SKEW=$(HOP_SKEW) \
	    HOP_LIB_EARLY=$(if $(VIEWS_EARLY),$(VIEWS_DIR)/amorgos_fme_$${corner}$(VIEWS_EARLY).lib) \
	    $(CHECK_STA) scripts/chain_hop.tcl >$$log 2>&1 || status=1; \
	  grep -E '^(ss|tt|ff) (setup|hold)(, east [0-9.]+ ps (earlier|later))?:|FAIL|PASS' $$log || true; \
	  grep -q '^PASS chain_hop' $$log || status=1; \
	done; \
	exit $$status

# MONITOR KEEP-OUT
# The final database has no cell and no M1 to M4 shape in the box, and the
# abstract written from it leaves the box open on those layers.
KEEPOUT_DB ?= $(VIEWS_DB)
KEEPOUT_LEF ?= $(VIEWS_DIR)/amorgos_fme.lef

check-keepout:
	@mkdir -p $(CHECKS_BUILD)
	@log=$(CHECKS_BUILD)/keepout.log; status=0; \
	KEEPOUT_DB=$(KEEPOUT_DB) $(CHECK_OPENROAD) -python scripts/check_keepout.py >$$log 2>&1 || status=1; \
	grep -E '^(FAIL|CHECK KEEPOUT|PASS (keep-out cells|routed))' $$log || true; \
	grep -q '^CHECK KEEPOUT PASS' $$log || status=1; \
	exit $$status

check-abstract:
	python3 scripts/check_abstract.py $(KEEPOUT_LEF)

# BAD CASES
# Every check must fail on its case under tests/cases/checks, and with the
# figure it exists for, not because it could not run. The placed databases for
# the two timing checks are built from small netlists first.
CHECK_CASES := $(CHECKS_BUILD)/cases
CHECKS_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

define expect_failure
	@if $(2) >$(CHECK_CASES)/$(1).log 2>&1; then echo "$(1) passed its bad case"; exit 1; fi
	grep -m 3 -E '$(3)' $(CHECK_CASES)/$(1).log
endef

test-checks:
	@mkdir -p $(CHECK_CASES)
	for design in clock_skewed shift_gated chain_slow; do \
	  CASE_NETLIST=tests/cases/checks/$$design.v CASE_TOP=$$design CASE_OUT=$(CHECK_CASES)/$$design.odb \
	    FLOW_HOME=$(FLOW_HOME) $(CHECK_OPENROAD) tests/cases/checks/case_db.tcl >$(CHECK_CASES)/$$design.make.log 2>&1; \
	done
	$(call expect_failure,slvt,python3 scripts/check_slvt.py tests/cases/checks/slvt_over.v,FAIL slvt: SLVT share)
	$(call expect_failure,four_state,CHECKS_BUILD=$(CHECK_CASES) scripts/four_state_sim.sh \
	  tests/cases/checks/four_state_unreset.v,FAIL four_state: out_valid is X)
	$(call expect_failure,scan_shift,CHECKS_BUILD=$(CHECK_CASES) scripts/scan_shift_sim.sh \
	  tests/cases/checks/scan_gated_chain.v tests/cases/checks/scan_gated_chain.chains,FAIL scan_shift: chain 3 matched 0)
	$(call expect_failure,shift_timing,$(CHECKS_MAKE) check-shift-timing CHECKS_BUILD=$(CHECK_CASES) \
	  SHIFT_DB=$(CHECK_CASES)/shift_gated.odb SHIFT_SPEF= SHIFT_SDC=tests/cases/checks/shift_gated.sdc,FAIL shift_timing: (ff hold|ff.*unclocked))
	$(call expect_failure,clock_tree,$(CHECKS_MAKE) check-clock-tree CHECKS_BUILD=$(CHECK_CASES) \
	  CLOCK_DB=$(CHECK_CASES)/clock_skewed.odb CLOCK_SPEF= CLOCK_SDC=tests/cases/checks/clock_skewed.sdc,FAIL clock_tree: (ss insertion|ss skew|ff skew))
	# The swapped view is the fast corner's model filed as the slow one.
	mkdir -p $(CHECK_CASES)/views_swapped $(CHECK_CASES)/views_slow
	for case in views_swapped:ff views_slow:ss; do \
	  CASE_DB=$(CHECK_CASES)/chain_slow.odb CASE_CORNER=$${case#*:} CASE_SDC=tests/cases/checks/chain_slow.sdc \
	    CASE_LIB=$(CHECK_CASES)/$${case%:*}/amorgos_fme_ss.lib FLOW_HOME=$(FLOW_HOME) \
	    $(CHECK_OPENROAD) tests/cases/checks/case_model.tcl >$(CHECK_CASES)/$${case%:*}.make.log 2>&1; \
	done
	$(call expect_failure,views,$(CHECKS_MAKE) check-views CHECKS_BUILD=$(CHECK_CASES) VIEWS_CORNERS=ss \
	  VIEWS_DB=$(CHECK_CASES)/chain_slow.odb VIEWS_SPEF_ss= VIEWS_SDC=tests/cases/checks/chain_slow_ports.sdc \
	  VIEWS_DIR=$(CHECK_CASES)/views_swapped VIEWS_EARLY=,FAIL views_timing: ss chain_out_valid max)
	$(call expect_failure,hop,$(CHECKS_MAKE) check-hop CHECKS_BUILD=$(CHECK_CASES) HOP_CORNERS=ss HOP_SKEW=0 \
	  VIEWS_DIR=$(CHECK_CASES)/views_slow VIEWS_EARLY=,FAIL chain_hop: ss setup)
	# The same block's fast view meets the hop at FF with the copies clocked
	# together, and misses hold with the east copy 80 ps later.
	mkdir -p $(CHECK_CASES)/views_fast
	CASE_DB=$(CHECK_CASES)/chain_slow.odb CASE_CORNER=ff CASE_SDC=tests/cases/checks/chain_slow.sdc \
	  CASE_LIB=$(CHECK_CASES)/views_fast/amorgos_fme_ff.lib FLOW_HOME=$(FLOW_HOME) \
	  $(CHECK_OPENROAD) tests/cases/checks/case_model.tcl >$(CHECK_CASES)/views_fast.make.log 2>&1
	@if $(CHECKS_MAKE) check-hop CHECKS_BUILD=$(CHECK_CASES)/hop_together HOP_CORNERS=ff HOP_SKEW=0 \
	  VIEWS_DIR=$(CHECK_CASES)/views_fast VIEWS_EARLY= >$(CHECK_CASES)/hop_together.log 2>&1; then \
	  cat $(CHECK_CASES)/hop_together.log; \
	else \
	  cat $(CHECK_CASES)/hop_together.log; echo "hop_skew failed with the copies clocked together"; exit 1; \
	fi
	$(call expect_failure,hop_skew,$(CHECKS_MAKE) check-hop CHECKS_BUILD=$(CHECK_CASES) HOP_CORNERS=ff HOP_SKEW=80 \
	  VIEWS_DIR=$(CHECK_CASES)/views_fast VIEWS_EARLY=,FAIL chain_hop: ff hold slack -[0-9.]+ ps at .* with east 80 ps later)
	# The keep-out block: the views script's abstract of the clean block and
	# the block itself pass; the abstract as -bloat_occupied_layers alone
	# writes it, and the block with its buffer and a signal wire in the box, fail.
	mkdir -p $(CHECK_CASES)/keepout_block/views $(CHECK_CASES)/keepout_block/views_scratch
	CASE_OUT=$(CHECK_CASES)/keepout_block/6_final.odb FLOW_HOME=$(FLOW_HOME) \
	  $(CHECK_OPENROAD) tests/cases/checks/keepout_block.tcl >$(CHECK_CASES)/keepout_block.make.log 2>&1
	CASE_INTRUDE=1 CASE_OUT=$(CHECK_CASES)/keepout_intruded.odb FLOW_HOME=$(FLOW_HOME) \
	  $(CHECK_OPENROAD) tests/cases/checks/keepout_block.tcl >$(CHECK_CASES)/keepout_intruded.make.log 2>&1
	FLOW_BUILD=$(CHECK_CASES)/keepout_block FLOW_HOME=$(FLOW_HOME) \
	  $(CHECK_OPENROAD) flow/views.tcl >$(CHECK_CASES)/keepout_block.views.log 2>&1
	CASE_IN=$(CHECK_CASES)/keepout_block/6_final.odb CASE_OUT=$(CHECK_CASES)/abstract_bloated.lef \
	  $(CHECK_OPENROAD) tests/cases/checks/abstract_bloated.tcl >$(CHECK_CASES)/abstract_bloated.make.log 2>&1
	sed '/^ *OBS/,/^ *END/{/RECT/d}' $(CHECK_CASES)/keepout_block/views/amorgos_fme.lef >$(CHECK_CASES)/abstract_open.lef
	$(CHECKS_MAKE) check-abstract KEEPOUT_LEF=$(CHECK_CASES)/keepout_block/views/amorgos_fme.lef
	$(CHECKS_MAKE) check-keepout CHECKS_BUILD=$(CHECK_CASES)/keepout_good KEEPOUT_DB=$(CHECK_CASES)/keepout_block/6_final.odb
	$(call expect_failure,abstract_bloated,$(CHECKS_MAKE) check-abstract KEEPOUT_LEF=$(CHECK_CASES)/abstract_bloated.lef,FAIL abstract M1 over the box)
	$(call expect_failure,abstract_open,$(CHECKS_MAKE) check-abstract KEEPOUT_LEF=$(CHECK_CASES)/abstract_open.lef,FAIL abstract M1 around the box)
	$(call expect_failure,keepout_intruded,$(CHECKS_MAKE) check-keepout CHECKS_BUILD=$(CHECK_CASES)/keepout_bad \
	  KEEPOUT_DB=$(CHECK_CASES)/keepout_intruded.odb,FAIL keep-out (cells|M3 shapes))
	@echo "every check failed on its bad case with its figure"

# On a routed database: a copy with one cell and one signal wire moved into the
# box must fail the keep-out check on both, and the abstract that
# -bloat_occupied_layers alone writes must fail the abstract check.
test-check-keepout:
	@mkdir -p $(CHECK_CASES)
	CASE_IN=$(KEEPOUT_DB) CASE_OUT=$(CHECK_CASES)/abstract_bloated_routed.lef \
	  $(CHECK_OPENROAD) tests/cases/checks/abstract_bloated.tcl >$(CHECK_CASES)/abstract_bloated_routed.make.log 2>&1
	$(call expect_failure,abstract_bloated_routed,$(CHECKS_MAKE) check-abstract \
	  KEEPOUT_LEF=$(CHECK_CASES)/abstract_bloated_routed.lef,FAIL abstract M[1-4] over the box)
	CASE_IN=$(KEEPOUT_DB) CASE_OUT=$(CHECK_CASES)/keepout_moved.odb FLOW_HOME=$(FLOW_HOME) \
	  $(CHECK_OPENROAD) tests/cases/checks/keepout_moved.tcl >$(CHECK_CASES)/keepout_moved.make.log 2>&1
	$(call expect_failure,keepout_moved,$(CHECKS_MAKE) check-keepout CHECKS_BUILD=$(CHECK_CASES)/keepout_moved \
	  KEEPOUT_DB=$(CHECK_CASES)/keepout_moved.odb,FAIL keep-out (cells|M[1-4] shapes))
	@for item in 'keep-out cells' 'keep-out M[1-4] shapes'; do \
	  grep -q "^FAIL $$item" $(CHECK_CASES)/keepout_moved.log || { echo "keepout_moved: no failure on $$item"; exit 1; }; \
	done
