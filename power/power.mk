# RELEASE 1.2, POWER RECOVERY
# The release 1.1 sources (the freeze patch on the 1.0 sources) take the
# clock-gating patch in a copy, which is built again from synthesis by the
# 1.0 flow in a folder of its own. Settings select what 1.2 does
# differently: the outline and signal pins come from the 1.1 routed database,
# clock-tree leaves are sized for their load, each SRAM's leaf is chosen by its
# launching registers, and the routed ECO also repairs slew and capacitance and
# buffers at its pin an input port with no cell within 25 um. In 1.0 and 1.1
# every input's first cell lay within 35 um of its pin, and the views agreed
# with the block within 4.5 ps; in the first 1.2 layout, chain_in_valid's nearest
# cell lay 91 um from its pin, and its view was 10.9 ps off at TT.
# Stamps hold content hashes, as in the 1.0 flow.
POWER_BUILD := build/power
POWER_SRC := $(POWER_BUILD)/src
POWER_PATCH := power/clock_gating.patch
POWER_DESIGN := $(POWER_BUILD)/design.json
POWER_START := $(POWER_BUILD)/start_floorplan.tcl

define power_stamp
	@mkdir -p $(POWER_BUILD)/stamps
	@{ sha256sum $(2); echo '$(3)'; } > $(POWER_BUILD)/stamps/$(1).new
	@cmp -s $(POWER_BUILD)/stamps/$(1).new $(POWER_BUILD)/stamps/$(1) || mv $(POWER_BUILD)/stamps/$(1).new $(POWER_BUILD)/stamps/$(1)
	@rm -f $(POWER_BUILD)/stamps/$(1).new
endef

.PHONY: power-src power-unit power-synth power-place power-cts power-flow power-views power-checks power-signoff power-picture \
	power-picture-keepout

# PATCHED SOURCES
$(POWER_BUILD)/stamps/src: $(ECO_DESIGN) FORCE
	$(call power_stamp,src,$(POWER_PATCH) $(ECO_PATCH) eco/root_paths.py $(ECO_BASE),)

$(POWER_DESIGN): $(POWER_BUILD)/stamps/src
	rm -rf $(POWER_SRC)
	mkdir -p $(POWER_SRC)
	cd $(ECO_SRC) && cp -a design.json rtl tb model tests $(ROOT)/$(POWER_SRC)/
	patch -d $(POWER_SRC) -p1 --no-backup-if-mismatch --forward --quiet < $(POWER_PATCH)
	python3 eco/root_paths.py $(POWER_SRC)/design.json $(POWER_SRC) $@

power-src: $(POWER_DESIGN)

# The patched copy's unit benches, from the copy's own root.
power-unit: $(POWER_DESIGN)
	$(MAKE) --no-print-directory -C $(POWER_SRC) -f tests/unit/unit.mk unit

# START FLOORPLAN
# The outline and signal pins of the release 1.1 routed database.
$(POWER_BUILD)/stamps/start: $(ECO_BUILD)/6_final.odb FORCE
	$(call power_stamp,start,$(ECO_BUILD)/6_final.odb power/start_floorplan.tcl,)

$(POWER_START): $(POWER_BUILD)/stamps/start
	START_DB=$(ECO_BUILD)/6_final.odb START_FLOORPLAN=$@ $(OPENROAD) -log $(POWER_BUILD)/start_floorplan.log \
	  power/start_floorplan.tcl

# THE 1.0 FLOW ON THE 1.2 SOURCES
POWER_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(POWER_DESIGN)"))["files"]))')
POWER_FLOW = $(MAKE) --no-print-directory BUILD=$(POWER_BUILD) RTL_FILES="$(POWER_RTL)" \
	FLOORPLAN_START=$(POWER_START) CTS_LEAVES=load CTS_SRAM_LEAF=launch CTS_GATE_REUSE=2.0 CTS_GATE_BRANCH=150.0 ECO_ELECTRICAL=repair \
	ECO_PORT_REACH=25

power-synth: $(POWER_DESIGN)
	$(POWER_FLOW) synth

power-place: $(POWER_DESIGN) $(POWER_START)
	$(POWER_FLOW) place

power-cts: $(POWER_DESIGN) $(POWER_START)
	$(POWER_FLOW) cts

power-flow: $(POWER_DESIGN) $(POWER_START)
	$(POWER_FLOW) finish

power-views: power-flow
	$(POWER_FLOW) views

# SIGN-OFF OF RELEASE 1.2
# Sign-off's run, then the project's own checks on the 1.2 layout with its own
# scan chains, as for release 1.0.
POWER_SIGNOFF_OUT := build/signoff/amorgos_fme_power
POWER_CHECKS = CHECKS_BUILD=$(POWER_BUILD)/checks CHECK_NETLIST=$(POWER_BUILD)/6_final.v \
	SCAN_NETLIST=$(POWER_BUILD)/6_final.v SCAN_CHAINS=$(POWER_BUILD)/logs/3_1_global_place.log \
	SHIFT_DB=$(POWER_BUILD)/6_final.odb CLOCK_DB=$(POWER_BUILD)/6_final.odb \
	VIEWS_DIR=$(POWER_BUILD)/views VIEWS_DB=$(POWER_BUILD)/6_final.odb

power-checks: power-views
	$(MAKE) -k --no-print-directory checks $(POWER_CHECKS) SHIFT_SPEF=$(POWER_BUILD)/6_final.spef \
	  CLOCK_SPEF=$(POWER_BUILD)/6_final.spef VIEWS_SPEF_ss=$(POWER_BUILD)/views/amorgos_fme_ss.spef \
	  VIEWS_SPEF_tt=$(POWER_BUILD)/views/amorgos_fme_tt.spef VIEWS_SPEF_ff=$(POWER_BUILD)/views/amorgos_fme_ff.spef

power-signoff: power-views
	status=0; \
	signoff run signoff/amorgos_fme_power.toml -j $(SIGNOFF_JOBS) --out $(POWER_SIGNOFF_OUT) || status=1; \
	spef=$(POWER_SIGNOFF_OUT)/parasitics/SS.spef; \
	$(MAKE) -k --no-print-directory checks $(POWER_CHECKS) SHIFT_SPEF=$$spef CLOCK_SPEF=$$spef \
	  VIEWS_SPEF_ss=$$spef VIEWS_SPEF_ff=$(POWER_SIGNOFF_OUT)/parasitics/FF.spef || status=1; \
	exit $$status

# POWER BREAKDOWN
# By unit, cell group and clock gate, from a power run's instance table.
power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_SIGNOFF_OUT)/power/instances.tsv --netlist $(POWER_BUILD)/6_final.v \
	  --report $(POWER_SIGNOFF_OUT)/report.json

# LAYOUT PICTURE
power-picture: power-flow
	$(POWER_FLOW) picture-final

power-picture-keepout: power-flow
	$(POWER_FLOW) picture-keepout
include power/proofs/proofs.mk
