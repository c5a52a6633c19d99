# IMAGE FREEZE ECO
# The release 1.0 sources stay as they are. The patch is applied to a copy,
# which is synthesized as the equivalence reference, and the ECO script edits
# the rebuilt 1.0 database. Stamps hold content hashes, as in the 1.0 flow.
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/image_freeze.patch
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_BASE := design.json $(shell find rtl tb model tests -type f ! -name '*.pyc' | sort)

define eco_stamp
	@mkdir -p $(ECO_BUILD)/stamps
	@{ sha256sum $(2); echo '$(3)'; } > $(ECO_BUILD)/stamps/$(1).new
	@cmp -s $(ECO_BUILD)/stamps/$(1).new $(ECO_BUILD)/stamps/$(1) || mv $(ECO_BUILD)/stamps/$(1).new $(ECO_BUILD)/stamps/$(1)
	@rm -f $(ECO_BUILD)/stamps/$(1).new
endef

.PHONY: eco-src eco-synth

# PATCHED SOURCES
$(ECO_BUILD)/stamps/src: FORCE
	$(call eco_stamp,src,$(ECO_PATCH) eco/root_paths.py $(ECO_BASE),)

$(ECO_DESIGN): $(ECO_BUILD)/stamps/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -a design.json rtl tb model tests $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward --quiet < $(ECO_PATCH)
	python3 eco/root_paths.py $(ECO_SRC)/design.json $(ECO_SRC) $@

eco-src: $(ECO_DESIGN)

# The patched copy's unit benches, from the copy's own root.
.PHONY: eco-unit
eco-unit: $(ECO_DESIGN)
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tests/unit/unit.mk unit

# REFERENCE SYNTHESIS
# The patched copy is synthesized with the 1.0 settings. The equivalence
# reference is the 1.0 synthesized netlist in which the registers that the
# patch adds or changes take their fan-in cones from that synthesis, since two
# runs of the mapper give different structures for the unchanged Galois-field
# logic, which a proof between them cannot decide.
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_ORFS_WORK := $(ROOT)/$(ECO_BUILD)/orfs
ECO_ORFS_RESULTS := $(ECO_ORFS_WORK)/results/asap7/amorgos_fme/base
ECO_ORFS_REPORTS := $(ECO_ORFS_WORK)/reports/asap7/amorgos_fme/base
ECO_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram*.lef

$(ECO_BUILD)/stamps/synth: $(ECO_DESIGN) FORCE
	$(call eco_stamp,synth,$(ECO_DESIGN) $(ECO_RTL_FILES) flow/config.mk flow/synth_keep.tcl,$(DONT_USE_CELLS) $(FLOW_HOME))

$(ECO_BUILD)/1_synth_patched.v: $(ECO_BUILD)/stamps/synth
	$(ORFS) WORK_HOME=$(ECO_ORFS_WORK) VERILOG_FILES="$(abspath $(ECO_RTL_FILES))" clean_synth
	$(ORFS) WORK_HOME=$(ECO_ORFS_WORK) VERILOG_FILES="$(abspath $(ECO_RTL_FILES))" $(ECO_ORFS_RESULTS)/1_2_yosys.v
	cp $(ECO_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ECO_ORFS_REPORTS)/synth_stat.txt $(ECO_BUILD)/1_synth_patched_stat.txt

$(ECO_BUILD)/1_synth.v: $(BUILD)/1_synth.v $(ECO_BUILD)/1_synth_patched.v eco/reference_netlist.py
	python3 eco/reference_netlist.py $(BUILD)/1_synth.v $(ECO_BUILD)/1_synth_patched.v $@ \
	  --lef $(ECO_LEFS) | tee $(ECO_BUILD)/1_synth_reference.txt

eco-synth: $(ECO_BUILD)/1_synth.v

# START PARASITICS
# The ECO times the 1.0 database with sign-off's own extraction of it, from a
# run of that check alone in a folder of its own.
ECO_START_DB := $(BUILD)/6_final.odb
ECO_START_SPEF := $(ECO_BUILD)/start/parasitics

$(ECO_BUILD)/stamps/start: $(ECO_START_DB) FORCE
	$(call eco_stamp,start,$(ECO_START_DB) signoff/amorgos_fme.toml signoff/amorgos_fme.setup.toml signoff/amorgos_fme.limits.toml,)

$(ECO_START_SPEF)/SS.spef $(ECO_START_SPEF)/FF.spef &: $(ECO_BUILD)/stamps/start
	signoff run signoff/amorgos_fme.toml --only parasitics --out $(ECO_BUILD)/start

# NETLIST ECO
# New cells, placement in free sites with every start cell locked, and an
# incremental route of the touched nets.
ECO_ENV := FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(ECO_BUILD) FLOW_SDC=$(FLOW_SDC)

$(ECO_BUILD)/stamps/eco: $(ECO_START_DB) $(ECO_START_SPEF)/SS.spef FORCE
	$(call eco_stamp,eco,$(ECO_START_DB) $(ECO_START_SPEF)/SS.spef $(ECO_START_SPEF)/FF.spef eco/image_freeze.tcl $(BACKEND_COMMON),)

$(ECO_BUILD)/5_3_eco.odb: $(ECO_BUILD)/stamps/eco
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(ECO_ENV) ECO_START_DB=$(ECO_START_DB) ECO_START_SPEF=$(ECO_START_SPEF) \
	  $(OPENROAD) -log $(ECO_BUILD)/logs/eco.log eco/image_freeze.tcl

# FILL, FINAL DATABASE AND GDS
# These are the 1.0 flow's own finishing script and stream-out, run on the ECO
# folder, since the 1.0 scripts stay unchanged.
$(ECO_BUILD)/stamps/finish: $(ECO_BUILD)/5_3_eco.odb FORCE
	$(call eco_stamp,finish,$(ECO_BUILD)/5_3_eco.odb flow/finish.tcl flow/backend_clock_report.tcl $(BACKEND_COMMON),)

$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v &: $(ECO_BUILD)/stamps/finish
	$(ECO_ENV) $(OPENROAD) -log $(ECO_BUILD)/logs/6_finish.log flow/finish.tcl

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.def $(KLAYOUT_TECH)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(ECO_BUILD)/klayout.lyt --reference-dir $(ECO_BUILD) \
	  --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach m,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=amorgos_fme -rd in_def=$(ECO_BUILD)/6_final.def \
	  -rd in_files="$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_BUILD)/logs/6_gds.log

.PHONY: eco-route eco-finish eco-views eco-checks eco-signoff
eco-route: $(ECO_BUILD)/5_3_eco.odb
eco-finish: $(ECO_BUILD)/6_final.gds

# HAND-OFF VIEWS
# Rewritten from the ECO database by the 1.0 views script, one corner a session.
ECO_VIEWS := $(ECO_BUILD)/views
ECO_VIEW_FILES := $(patsubst $(VIEWS)/%,$(ECO_VIEWS)/%,$(VIEW_FILES))

$(ECO_BUILD)/stamps/views: $(ECO_BUILD)/6_final.odb FORCE
	$(call eco_stamp,views,$(ECO_BUILD)/6_final.odb flow/views.tcl flow/early_view.py constraints/func.sdc $(BACKEND_COMMON),)

$(ECO_VIEW_FILES) &: $(ECO_BUILD)/stamps/views
	rm -rf $(ECO_VIEWS) $(ECO_BUILD)/views_scratch
	@mkdir -p $(ECO_VIEWS) $(ECO_BUILD)/views_scratch
	$(ECO_ENV) $(OPENROAD) -log $(ECO_BUILD)/logs/views_abstract.log flow/views.tcl
	for corner in ss tt ff; do \
	  for step in slews model early; do \
	    VIEW_CORNER=$$corner VIEW_STEP=$$step $(ECO_ENV) $(OPENROAD) -log $(ECO_BUILD)/logs/views_$${corner}_$$step.log flow/views.tcl || exit 1; \
	  done; \
	  python3 flow/early_view.py $(ECO_BUILD)/views_scratch/amorgos_fme_$${corner}_early_arcs.lib $(ECO_VIEWS)/amorgos_fme_$$corner.lib \
	    $(ECO_VIEWS)/amorgos_fme_$${corner}_early.lib --library amorgos_fme_$${corner}_early || exit 1; \
	done

eco-views: $(ECO_VIEW_FILES)

# SIGN-OFF OF THE ECO
# Sign-off's run, then the project's own checks on the ECO's layout, with the
# 1.0 scan chains, which the new register stays off.
ECO_SIGNOFF_OUT := build/signoff/amorgos_fme_eco
ECO_CHECKS = CHECKS_BUILD=$(ECO_BUILD)/checks CHECK_NETLIST=$(ECO_BUILD)/6_final.v SCAN_NETLIST=$(ECO_BUILD)/6_final.v \
	SCAN_CHAINS=$(BUILD)/logs/3_1_global_place.log SHIFT_DB=$(ECO_BUILD)/6_final.odb CLOCK_DB=$(ECO_BUILD)/6_final.odb \
	VIEWS_DIR=$(ECO_VIEWS) VIEWS_DB=$(ECO_BUILD)/6_final.odb

eco-checks: eco-finish eco-views
	$(MAKE) -k --no-print-directory checks $(ECO_CHECKS) SHIFT_SPEF=$(ECO_BUILD)/6_final.spef \
	  CLOCK_SPEF=$(ECO_BUILD)/6_final.spef VIEWS_SPEF_ss=$(ECO_VIEWS)/amorgos_fme_ss.spef \
	  VIEWS_SPEF_tt=$(ECO_VIEWS)/amorgos_fme_tt.spef VIEWS_SPEF_ff=$(ECO_VIEWS)/amorgos_fme_ff.spef

eco-signoff: eco-src eco-synth eco-finish eco-views
	status=0; \
	signoff run signoff/amorgos_fme_eco.toml -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	spef=$(ECO_SIGNOFF_OUT)/parasitics/SS.spef; \
	$(MAKE) -k --no-print-directory checks $(ECO_CHECKS) SHIFT_SPEF=$$spef CLOCK_SPEF=$$spef \
	  VIEWS_SPEF_ss=$$spef VIEWS_SPEF_ff=$(ECO_SIGNOFF_OUT)/parasitics/FF.spef || status=1; \
	exit $$status

# PICTURE OF THE CHANGED AREA
$(ECO_BUILD)/reports/eco_changed.png: $(ECO_BUILD)/6_final.odb eco/picture.tcl
	PICTURE_DB=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -threads 4 \
	  -log $(ECO_BUILD)/logs/picture.log eco/picture.tcl

.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/reports/eco_changed.png
