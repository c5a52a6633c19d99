SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

ROOT := $(CURDIR)
BUILD := build/flow
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
OPENROAD := openroad -exit -no_init -threads $(THREADS)

# SOURCES
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC := constraints/flow.sdc
SDC_FILES := constraints/flow.sdc constraints/amorgos_fme.sdc
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# SYNTHESIS
# DFFHQx4 has no scan twin, so it is barred on make's command line, where the
# platform cannot overwrite the list.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
KES_COPY_REGS := $(shell sed -n 's/^export KES_COPY_REGS = //p' flow/config.mk)
ORFS_WORK := $(ROOT)/$(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/amorgos_fme/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/amorgos_fme/base
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) PROJECT_ROOT=$(ROOT) NUM_CORES=$(THREADS) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" DONT_USE_CELLS="$(DONT_USE_CELLS)"

# Each stage reruns when the content of its inputs changes. A stamp holds the
# hashes of the inputs and settings, and is rewritten only when they differ.
define content_stamp
	@mkdir -p $(BUILD)/stamps
	@{ sha256sum $(2); echo '$(3)'; } > $(BUILD)/stamps/$(1).new
	@cmp -s $(BUILD)/stamps/$(1).new $(BUILD)/stamps/$(1) || mv $(BUILD)/stamps/$(1).new $(BUILD)/stamps/$(1)
	@rm -f $(BUILD)/stamps/$(1).new
endef

# Settings that a respin changes; the defaults build release 1.0. A start
# floorplan keeps an earlier layout's outline and pins, leaves are the
# strongest buffer or sized for their load, each SRAM takes the leaf nearest
# the mean arrival or that of its launching registers, and a tap that already
# feeds a clock gate counts worse by CTS_GATE_REUSE ps and may be at most
# CTS_GATE_BRANCH um away; ECO_ELECTRICAL=repair lets the routed ECO repair slew
# and capacitance too, and ECO_PORT_REACH (um) lets it buffer at the pin an
# input port whose nearest cell lies further away. ECO_ROUTE names the
# scripts of a routed ECO that runs in place of flow/eco.tcl and sources it,
# the first being the one that the stage runs; the default runs flow/eco.tcl
# alone.
FLOORPLAN_START ?=
CTS_LEAVES ?= strongest
CTS_SRAM_LEAF ?= mean
CTS_GATE_REUSE ?= 10.0
CTS_GATE_BRANCH ?= 80.0
ECO_ELECTRICAL ?=
ECO_PORT_REACH ?=
ECO_ROUTE ?=

STAGE_ENV := FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(BUILD) FLOW_SDC=$(FLOW_SDC) FLOORPLAN_START=$(FLOORPLAN_START) \
	CTS_LEAVES=$(CTS_LEAVES) CTS_SRAM_LEAF=$(CTS_SRAM_LEAF) CTS_GATE_REUSE=$(CTS_GATE_REUSE) \
	CTS_GATE_BRANCH=$(CTS_GATE_BRANCH) ECO_ELECTRICAL=$(ECO_ELECTRICAL) ECO_PORT_REACH=$(ECO_PORT_REACH)
define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD)/logs/$(1).log $(2)
endef

.PHONY: all synth floorplan place picture picture-final picture-keepout ir-estimate early ci-flow check-floorplan test-check-floorplan clean-flow FORCE
all: place

# SYNTHESIS
$(BUILD)/stamps/synth: FORCE
	$(call content_stamp,synth,$(RTL_FILES) flow/config.mk flow/synth_keep.tcl,$(DONT_USE_CELLS) $(FLOW_HOME))

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth
	$(ORFS) clean_synth
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/1_synth_stat.txt
	python3 flow/check_netlist.py $@ --stat $(BUILD)/1_synth_stat.txt --copies "$(subst *,,$(KES_COPY_REGS))" \
	  | tee $(BUILD)/1_synth_check.txt

synth: $(BUILD)/1_synth.v

# FLOORPLAN, POWER GRID AND SCAN REPLACEMENT
$(BUILD)/stamps/floorplan: $(BUILD)/1_synth.v FORCE
	$(call content_stamp,floorplan,$(BUILD)/1_synth.v flow/floorplan.tcl flow/settings.tcl flow/libs.tcl $(SDC_FILES) $(FLOORPLAN_START),)

$(BUILD)/2_1_floorplan.odb: $(BUILD)/stamps/floorplan
	$(call run_stage,2_1_floorplan,flow/floorplan.tcl)

$(BUILD)/stamps/pdn: $(BUILD)/2_1_floorplan.odb FORCE
	$(call content_stamp,pdn,$(BUILD)/2_1_floorplan.odb flow/pdn.tcl flow/settings.tcl flow/libs.tcl,)

$(BUILD)/2_2_pdn.odb: $(BUILD)/stamps/pdn
	$(call run_stage,2_2_pdn,flow/pdn.tcl)

$(BUILD)/stamps/scan: $(BUILD)/2_2_pdn.odb FORCE
	$(call content_stamp,scan,$(BUILD)/2_2_pdn.odb flow/scan_replace.tcl flow/settings.tcl flow/libs.tcl $(SDC_FILES),)

$(BUILD)/2_3_scan.odb: $(BUILD)/stamps/scan
	$(call run_stage,2_3_scan,flow/scan_replace.tcl)

floorplan: $(BUILD)/2_3_scan.odb

# PLACEMENT
$(BUILD)/stamps/global_place: $(BUILD)/2_3_scan.odb FORCE
	$(call content_stamp,global_place,$(BUILD)/2_3_scan.odb flow/global_place.tcl flow/scan_stitch.tcl flow/settings.tcl flow/parasitics.tcl flow/libs.tcl $(SDC_FILES),)

$(BUILD)/3_1_global_place.odb: $(BUILD)/stamps/global_place
	$(call run_stage,3_1_global_place,flow/global_place.tcl)

$(BUILD)/stamps/detail_place: $(BUILD)/3_1_global_place.odb FORCE
	$(call content_stamp,detail_place,$(BUILD)/3_1_global_place.odb flow/detail_place.tcl flow/regions.tcl flow/settings.tcl flow/parasitics.tcl flow/libs.tcl $(SDC_FILES),)

$(BUILD)/3_2_detail_place.odb: $(BUILD)/stamps/detail_place
	$(call run_stage,3_2_detail_place,flow/detail_place.tcl)

place: $(BUILD)/3_2_detail_place.odb

$(BUILD)/reports/3_2_detail_place.png: $(BUILD)/3_2_detail_place.odb flow/picture.tcl
	PICTURE_DB=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(BUILD)/logs/picture.log flow/picture.tcl

$(BUILD)/reports/6_final.png: $(BUILD)/6_final.odb flow/picture.tcl
	PICTURE_DB=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(BUILD)/logs/picture_final.log flow/picture.tcl

# Cells coloured by unit, with the SRAMs, keep-outs and pins, and no wires.
$(BUILD)/reports/%_units.png: $(BUILD)/%.odb scripts/unit_picture.tcl scripts/unit_picture.py
	PICTURE_DB=$< PICTURE_PNG=$@ $(OPENROAD) -log $(BUILD)/logs/units_$*.log scripts/unit_picture.tcl

# The monitor keep-out and 8 um round it, once with M1 to M4 and once with M5
# to M7.
KEEPOUT_LAYERS_m1_m4 := M1 V1 M2 V2 M3 V3 M4
KEEPOUT_LAYERS_m5_m7 := V4 M5 V5 M6 V6 M7
$(BUILD)/reports/keepout_%.png: $(BUILD)/6_final.odb scripts/keepout_picture.tcl
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	PICTURE_DB=$< PICTURE_PNG=$@ PICTURE_LAYERS="$(KEEPOUT_LAYERS_$*)" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $(BUILD)/logs/picture_keepout_$*.log scripts/keepout_picture.tcl

picture: $(BUILD)/reports/3_2_detail_place.png
picture-final: $(BUILD)/reports/6_final.png
picture-keepout: $(BUILD)/reports/keepout_m1_m4.png $(BUILD)/reports/keepout_m5_m7.png

ir-estimate: $(BUILD)/3_2_detail_place.odb
	$(STAGE_ENV) IR_DB=$< $(OPENROAD) -log $(BUILD)/logs/ir_estimate.log flow/ir_estimate.tcl

early: $(BUILD)/3_2_detail_place.odb
	signoff run signoff/amorgos_fme.toml --early $< --out $(BUILD)/early

# CHECKS
CHECK_FLOORPLAN = $(STAGE_ENV) SYNTH_STAT=$(BUILD)/1_synth_stat.txt $(OPENROAD)

check-floorplan: $(BUILD)/3_2_detail_place.odb
	FLOORPLAN_DB=$< $(CHECK_FLOORPLAN) -log $(BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl

# The check must pass on the placed database and fail, on the item that was
# spoiled, for a copy with a moved chain pin and for one with record B turned.
BAD_FLOORPLANS := floorplan_moved_pin:pin+sides floorplan_flipped_sram:record_b+orientation

test-check-floorplan: check-floorplan
	@mkdir -p $(BUILD)/tests
	@for entry in $(BAD_FLOORPLANS); do \
	  case=$${entry%%:*}; item=$${entry#*:}; item=$${item//+/ }; \
	  $(STAGE_ENV) CASE_IN=$(BUILD)/3_2_detail_place.odb CASE_OUT=$(BUILD)/tests/$$case.odb \
	    $(OPENROAD) -log $(BUILD)/tests/$$case.make.log tests/cases/$$case.tcl > /dev/null; \
	  if FLOORPLAN_DB=$(BUILD)/tests/$$case.odb $(CHECK_FLOORPLAN) scripts/check_floorplan.tcl > $(BUILD)/tests/$$case.log; then \
	    echo "$$case: the check passed a bad floorplan"; exit 1; \
	  fi; \
	  if ! grep -q "^FAIL $$item:" $(BUILD)/tests/$$case.log; then \
	    echo "$$case: the check did not fail on $$item"; tail -3 $(BUILD)/tests/$$case.log; exit 1; \
	  fi; \
	  echo "$$case: $$(grep "^FAIL $$item:" $(BUILD)/tests/$$case.log)"; \
	done

# CI stops at global placement. Each stage fails on its own checks, and the
# last one also on unconstrained endpoints and unmatched constraints.
ci-flow: $(BUILD)/3_1_global_place.odb
	$(STAGE_ENV) CI_DB=$< $(OPENROAD) -log $(BUILD)/logs/ci_checks.log flow/ci_checks.tcl
	! grep -E 'WARNING STA-[0-9]+\] (.* not found|no valid objects)' $(BUILD)/logs/ci_checks.log
	FLOORPLAN_DB=$< $(CHECK_FLOORPLAN) -log $(BUILD)/logs/check_floorplan_ci.log scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(BUILD)

# DOCUMENTS
# Every `make TARGET` that the README and the documents name is a target of the
# make files; a document that names an undefined one must fail the check.
DOCUMENTS := README.md $(wildcard doc/*.rst)

.PHONY: check-docs test-check-docs
check-docs:
	python3 scripts/check_make_targets.py $(DOCUMENTS)

test-check-docs:
	mkdir -p build/docs
	printf 'Run `make signoff` and then\n`make\nno-such-target`.\n' > build/docs/undefined_target.md
	if python3 scripts/check_make_targets.py build/docs/undefined_target.md > build/docs/undefined_target.log; then \
	  echo "test-check-docs: a document naming an undefined target passed"; exit 1; fi
	grep -q '^FAIL make-targets: build/docs/undefined_target.md:2 names `make no-such-target`' build/docs/undefined_target.log
	cat build/docs/undefined_target.log

include flow/backend.mk
include scripts/checks.mk
include tests/unit/unit.mk
include eco/eco.mk
include power/power.mk
include fast/fast.mk

# SIGN-OFF
# `make signoff` rebuilds and signs off every release in turn: 1.0; 1.1, the
# image-freeze ECO on the 1.0 database; 1.2, the power recovery; and 1.3, the
# 1.25 GHz speed grade. Each release also has a target of its own. Each is the
# whole sign-off run followed by the project's own checks on its layout. Every
# part runs even when one before it fails, and any failure fails the target.
SIGNOFF_OUT := build/signoff/amorgos_fme
SIGNOFF_JOBS ?= 6

.PHONY: signoff signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3
signoff-1.0: finish views
	status=0; \
	signoff run signoff/amorgos_fme.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) || status=1; \
	spef=$(SIGNOFF_OUT)/parasitics/SS.spef; \
	$(MAKE) -k --no-print-directory checks SHIFT_SPEF=$$spef CLOCK_SPEF=$$spef \
	  VIEWS_SPEF_ss=$$spef VIEWS_SPEF_ff=$(SIGNOFF_OUT)/parasitics/FF.spef \
	  SCAN_CHAINS=$(BUILD)/logs/3_1_global_place.log || status=1; \
	exit $$status

signoff-1.1: eco-signoff

signoff-1.2: power-signoff

signoff-1.3: fast-signoff

signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-1.0 || status=1; \
	$(MAKE) --no-print-directory signoff-1.1 || status=1; \
	$(MAKE) --no-print-directory signoff-1.2 || status=1; \
	$(MAKE) --no-print-directory signoff-1.3 || status=1; \
	exit $$status
