# RELEASE 1.3, THE 1.25 GHZ SPEED GRADE
# The release 1.2 sources (1.0 with the freeze and gating patches) take the
# timing patch in a copy, which the 1.0 flow builds again from synthesis in a
# folder of its own, with the 1.2 settings and the 800 ps constraints in
# constraints/fast. The 1.3 constraints, period and routed ECO reach the flow
# as make settings, whose defaults the released builds keep, so no file that
# the stages of the 1.0, 1.1 and 1.2 builds hash changes for 1.3
# (fast/inputs_since.py lists them against a commit).
FAST_BUILD := build/fast
FAST_SRC := $(FAST_BUILD)/src
FAST_PATCH := fast/timing.patch
FAST_DESIGN := $(FAST_BUILD)/design.json
FAST_SDC_FILES := constraints/fast/flow.sdc constraints/fast/amorgos_fme.sdc
FAST_PERIOD_PS := 800

define fast_stamp
	@mkdir -p $(FAST_BUILD)/stamps
	@{ sha256sum $(2); echo '$(3)'; } > $(FAST_BUILD)/stamps/$(1).new
	@cmp -s $(FAST_BUILD)/stamps/$(1).new $(FAST_BUILD)/stamps/$(1) || mv $(FAST_BUILD)/stamps/$(1).new $(FAST_BUILD)/stamps/$(1)
	@rm -f $(FAST_BUILD)/stamps/$(1).new
endef

.PHONY: fast-src fast-unit fast-synth fast-place fast-cts fast-route fast-flow fast-views fast-checks fast-signoff \
	fast-picture fast-profile fast-profile-1.2 fast-units fast-equiv fast-equiv-fails fast-test-eco-route

# PATCHED SOURCES
$(FAST_BUILD)/stamps/src: $(POWER_DESIGN) FORCE
	$(call fast_stamp,src,$(FAST_PATCH) $(POWER_PATCH) $(ECO_PATCH) eco/root_paths.py $(ECO_BASE),)

$(FAST_DESIGN): $(FAST_BUILD)/stamps/src
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST_SRC)
	cd $(POWER_SRC) && cp -a design.json rtl tb model tests $(ROOT)/$(FAST_SRC)/
	patch -d $(FAST_SRC) -p1 --no-backup-if-mismatch --forward --quiet < $(FAST_PATCH)
	python3 eco/root_paths.py $(FAST_SRC)/design.json $(FAST_SRC) $@

fast-src: $(FAST_DESIGN)

fast-unit: $(FAST_DESIGN)
	$(MAKE) --no-print-directory -C $(FAST_SRC) -f tests/unit/unit.mk unit

# SYNTHESIS SETTINGS
# The synthesis stamp of the 1.0 flow hashes its configuration file but not the
# settings given on make's command line, so a change of the 1.3 period or
# constraints clears it here.
$(FAST_BUILD)/stamps/settings: FORCE
	@mkdir -p $(FAST_BUILD)/stamps
	@{ sha256sum $(FAST_SDC_FILES); echo '$(FAST_PERIOD_PS)'; } > $@.new
	@cmp -s $@.new $@ || { mv $@.new $@; rm -f $(FAST_BUILD)/stamps/synth; }
	@rm -f $@.new

# THE 1.0 FLOW ON THE 1.3 SOURCES
# The outline and signal pins are release 1.1's, as for 1.2.
FAST_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FAST_DESIGN)"))["files"]))')
FAST_FLOW = $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) RTL_FILES="$(FAST_RTL)" \
	FLOW_SDC=constraints/fast/flow.sdc SDC_FILES="$(FAST_SDC_FILES)" \
	SDC_FILE=$(ROOT)/constraints/fast/flow.sdc ABC_CLOCK_PERIOD_IN_PS=$(FAST_PERIOD_PS) \
	FLOORPLAN_START=$(POWER_START) CTS_LEAVES=load CTS_SRAM_LEAF=launch CTS_GATE_REUSE=2.0 CTS_GATE_BRANCH=150.0 \
	ECO_ELECTRICAL=repair ECO_PORT_REACH=25 ECO_ROUTE="fast/eco_route.tcl fast/eco_session.tcl"

fast-synth: $(FAST_DESIGN) $(FAST_BUILD)/stamps/settings
	$(FAST_FLOW) synth

fast-place: $(FAST_DESIGN) $(FAST_BUILD)/stamps/settings $(POWER_START)
	$(FAST_FLOW) place

fast-cts: $(FAST_DESIGN) $(FAST_BUILD)/stamps/settings $(POWER_START)
	$(FAST_FLOW) cts

fast-route: $(FAST_DESIGN) $(FAST_BUILD)/stamps/settings $(POWER_START)
	$(FAST_FLOW) route

fast-flow: $(FAST_DESIGN) $(FAST_BUILD)/stamps/settings $(POWER_START)
	$(FAST_FLOW) finish

# THE ROUTED ECO'S SESSIONS
# The cases of fast/test_eco_route.tcl, with stand-in sessions and on the 1.0
# flow's placed database.
fast-test-eco-route: $(BUILD)/3_1_global_place.odb
	rm -rf $(FAST_BUILD)/test_eco_route
	mkdir -p $(FAST_BUILD)/test_eco_route
	CASE_DB=$< CASE_DIR=$(FAST_BUILD)/test_eco_route $(OPENROAD) \
	  -log $(FAST_BUILD)/test_eco_route/cases.log fast/test_eco_route.tcl

# HAND-OFF VIEWS
# The 1.0 views script reads constraints/func.sdc from its working folder, so
# the 1.3 views run in a folder whose constraints are the 1.3 ones. As in the
# 1.0 flow, each corner has sessions of its own.
FAST_VIEWS := $(FAST_BUILD)/views
FAST_VIEWS_ROOT := $(FAST_BUILD)/views_root
FAST_VIEW_FILES := $(FAST_VIEWS)/amorgos_fme.lef $(FAST_VIEWS)/amorgos_fme.v $(FAST_VIEWS)/amorgos_fme.sdc \
	$(foreach corner,ss tt ff,$(FAST_VIEWS)/amorgos_fme_$(corner).lib $(FAST_VIEWS)/amorgos_fme_$(corner)_early.lib \
	  $(FAST_VIEWS)/amorgos_fme_$(corner).spef)
FAST_VIEWS_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(ROOT)/$(FAST_BUILD)
FAST_VIEWS_OPENROAD = env --chdir=$(FAST_VIEWS_ROOT) $(OPENROAD)

$(FAST_BUILD)/stamps/views: fast-flow FORCE
	$(call fast_stamp,views,$(FAST_BUILD)/6_final.odb flow/views.tcl flow/early_view.py constraints/fast/func.sdc \
	  $(FAST_SDC_FILES) flow/settings.tcl flow/parasitics.tcl flow/backend_corners.tcl,)

$(FAST_VIEW_FILES) &: $(FAST_BUILD)/stamps/views
	rm -rf $(FAST_VIEWS) $(FAST_BUILD)/views_scratch $(FAST_VIEWS_ROOT)
	mkdir -p $(FAST_VIEWS) $(FAST_BUILD)/views_scratch $(FAST_VIEWS_ROOT) $(FAST_BUILD)/logs
	ln -s $(ROOT)/flow $(FAST_VIEWS_ROOT)/flow
	ln -s $(ROOT)/constraints/fast $(FAST_VIEWS_ROOT)/constraints
	$(FAST_VIEWS_ENV) $(FAST_VIEWS_OPENROAD) -log $(ROOT)/$(FAST_BUILD)/logs/views_abstract.log flow/views.tcl
	for corner in ss tt ff; do \
	  for step in slews model early; do \
	    VIEW_CORNER=$$corner VIEW_STEP=$$step $(FAST_VIEWS_ENV) $(FAST_VIEWS_OPENROAD) \
	      -log $(ROOT)/$(FAST_BUILD)/logs/views_$${corner}_$$step.log flow/views.tcl || exit 1; \
	  done; \
	  python3 flow/early_view.py $(FAST_BUILD)/views_scratch/amorgos_fme_$${corner}_early_arcs.lib \
	    $(FAST_VIEWS)/amorgos_fme_$$corner.lib $(FAST_VIEWS)/amorgos_fme_$${corner}_early.lib \
	    --library amorgos_fme_$${corner}_early || exit 1; \
	done

fast-views: $(FAST_VIEW_FILES)

# SIGN-OFF OF RELEASE 1.3
# Sign-off's run, then the project's own checks on the 1.3 layout at 800 ps,
# with the chain hop also timed with the receiving copy 80 ps off.
FAST_SIGNOFF_OUT := build/signoff/amorgos_fme_fast
FAST_CHECKS = CHECKS_BUILD=$(FAST_BUILD)/checks CHECK_NETLIST=$(FAST_BUILD)/6_final.v \
	SCAN_NETLIST=$(FAST_BUILD)/6_final.v SCAN_CHAINS=$(FAST_BUILD)/logs/3_1_global_place.log \
	SHIFT_DB=$(FAST_BUILD)/6_final.odb CLOCK_DB=$(FAST_BUILD)/6_final.odb CLOCK_SDC=constraints/fast/func.sdc \
	VIEWS_DIR=$(FAST_VIEWS) VIEWS_DB=$(FAST_BUILD)/6_final.odb \
	PORT_PERIOD=$(FAST_PERIOD_PS) HOP_PERIOD=$(FAST_PERIOD_PS) HOP_SKEW=80

fast-checks: fast-views
	$(MAKE) -k --no-print-directory checks $(FAST_CHECKS) SHIFT_SPEF=$(FAST_BUILD)/6_final.spef \
	  CLOCK_SPEF=$(FAST_BUILD)/6_final.spef VIEWS_SPEF_ss=$(FAST_VIEWS)/amorgos_fme_ss.spef \
	  VIEWS_SPEF_tt=$(FAST_VIEWS)/amorgos_fme_tt.spef VIEWS_SPEF_ff=$(FAST_VIEWS)/amorgos_fme_ff.spef

fast-signoff: fast-views
	status=0; \
	signoff run signoff/amorgos_fme_fast.toml -j $(SIGNOFF_JOBS) --out $(FAST_SIGNOFF_OUT) || status=1; \
	spef=$(FAST_SIGNOFF_OUT)/parasitics/SS.spef; \
	$(MAKE) -k --no-print-directory checks $(FAST_CHECKS) SHIFT_SPEF=$$spef CLOCK_SPEF=$$spef \
	  VIEWS_SPEF_ss=$$spef VIEWS_SPEF_ff=$(FAST_SIGNOFF_OUT)/parasitics/FF.spef || status=1; \
	exit $$status

# LAYOUT PICTURE
fast-picture: fast-flow
	$(FAST_FLOW) picture-final

# TIMING PROFILE
# Setup at SS under the 1.3 constraints, by unit and by start and end kind,
# with sign-off's own parasitics of the layout. The 1.2 profile is the
# starting point of the 1.3 measures; each 1.3 layout is profiled again.
PROFILE_OPENROAD = FLOW_HOME=$(FLOW_HOME) PROFILE_SDC=constraints/fast/func.sdc PROFILE_CORNER=ss $(OPENROAD)
PROFILE_1_2_OUT := build/signoff/power_parasitics

fast-profile-1.2: power-flow
	signoff run signoff/amorgos_fme_power.toml --only parasitics --out $(PROFILE_1_2_OUT)
	PROFILE_DB=$(POWER_BUILD)/6_final.odb PROFILE_SPEF=$(PROFILE_1_2_OUT)/parasitics/SS.spef \
	  PROFILE_OUT=$(POWER_BUILD)/profile_800 $(PROFILE_OPENROAD) -log $(POWER_BUILD)/logs/profile_800.log \
	  scripts/timing_profile.tcl

fast-profile: fast-flow
	signoff run signoff/amorgos_fme_fast.toml --only parasitics --out build/signoff/fast_parasitics
	PROFILE_DB=$(FAST_BUILD)/6_final.odb PROFILE_SPEF=build/signoff/fast_parasitics/parasitics/SS.spef \
	  PROFILE_OUT=$(FAST_BUILD)/profile $(PROFILE_OPENROAD) -log $(FAST_BUILD)/logs/profile.log scripts/timing_profile.tcl

# A placed or clock-tree database of the 1.3 build, with estimated wires.
fast-profile-%: $(FAST_BUILD)/%.odb
	PROFILE_DB=$< PROFILE_SPEF= PROFILE_OUT=$(FAST_BUILD)/profile_$* $(PROFILE_OPENROAD) \
	  -log $(FAST_BUILD)/logs/profile_$*.log scripts/timing_profile.tcl

# FLOORPLAN BY UNIT
fast-units: fast-flow
	$(FAST_FLOW) $(FAST_BUILD)/reports/3_2_detail_place_units.png $(FAST_BUILD)/reports/6_final_units.png

# EQUIVALENCE WITH 1.2
# The units whose timing changes leave every register's next-state function
# alone are proven equal to the 1.2 RTL, and a copy whose held gap count stops
# counting down must fail. The copy is made here rather than kept under tests/,
# since every file there is an input of the 1.1 and 1.2 source copies.
FAST_EQUIVALENT := fme_chain fme_eye_tile

fast-equiv: $(FAST_DESIGN)
	fast/equivalence.sh $(POWER_SRC)/rtl $(FAST_SRC)/rtl $(FAST_BUILD)/equiv $(FAST_EQUIVALENT)

fast-equiv-fails: $(FAST_DESIGN)
	rm -rf $(FAST_BUILD)/equiv_case
	mkdir -p $(FAST_BUILD)/equiv_case
	cp -a $(FAST_SRC)/rtl $(FAST_BUILD)/equiv_case/rtl
	sed -i 's/assign gap_count_held = gap_count_down /assign gap_count_held = gap_count /' \
	  $(FAST_BUILD)/equiv_case/rtl/fme_chain.sv
	grep -q 'assign gap_count_held = gap_count &' $(FAST_BUILD)/equiv_case/rtl/fme_chain.sv
	if fast/equivalence.sh $(POWER_SRC)/rtl $(FAST_BUILD)/equiv_case/rtl $(FAST_BUILD)/equiv_case/work fme_chain; then \
	  echo "fast-equiv-fails: the wrong gap count passed"; exit 1; fi
include fast/proofs/proofs.mk
