# BACK END
# Clock tree, routing, timing ECO, fill and GDS, and the hand-off views. Each
# stage starts from the database of the stage before, and its stamp holds the
# hashes of its inputs, so that it reruns only when their content changes.
BACKEND_COMMON := flow/settings.tcl flow/parasitics.tcl flow/backend_corners.tcl $(SDC_FILES)
KLAYOUT_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
VIEWS := $(BUILD)/views
VIEWS_SCRATCH := $(BUILD)/views_scratch

.PHONY: cts route eco finish views

# CLOCK TREE
$(BUILD)/stamps/cts: $(BUILD)/3_2_detail_place.odb FORCE
	$(call content_stamp,cts,$(BUILD)/3_2_detail_place.odb flow/cts.tcl flow/backend_clock_report.tcl $(BACKEND_COMMON),$(CTS_LEAVES) $(CTS_SRAM_LEAF) $(CTS_GATE_REUSE) $(CTS_GATE_BRANCH))

$(BUILD)/4_1_cts.odb: $(BUILD)/stamps/cts
	$(call run_stage,4_1_cts,flow/cts.tcl)

cts: $(BUILD)/4_1_cts.odb

# GLOBAL AND DETAILED ROUTING
# One session routes both. The globally routed database 5_1_grt.odb is kept
# as a checkpoint, and survives a failed detailed route.
$(BUILD)/stamps/route: $(BUILD)/4_1_cts.odb FORCE
	$(call content_stamp,route,$(BUILD)/4_1_cts.odb flow/route.tcl flow/backend_clock_report.tcl $(BACKEND_COMMON),)

$(BUILD)/5_2_route.odb: $(BUILD)/stamps/route
	$(call run_stage,5_route,flow/route.tcl)

route: $(BUILD)/5_2_route.odb

# TIMING ECO
# The ECO reads the routed database and extracts it. It writes the database
# unchanged when nothing fails. With ECO_ROUTE set, the stage runs the first
# of its scripts, which in the end source flow/eco.tcl, and the stamp hashes
# them all.
$(BUILD)/stamps/eco: $(BUILD)/5_2_route.odb FORCE
	$(call content_stamp,eco,$(BUILD)/5_2_route.odb $(ECO_ROUTE) flow/eco.tcl flow/backend_extract.tcl $(BACKEND_COMMON),$(strip $(ECO_ELECTRICAL) $(ECO_PORT_REACH)))

$(BUILD)/5_3_eco.odb: $(BUILD)/stamps/eco
	EXTRACT_DB=$(BUILD)/5_2_route.odb EXTRACT_SPEF=$(BUILD)/5_2_route.spef \
	  $(STAGE_ENV) $(OPENROAD) -log $(BUILD)/logs/5_2_extract.log flow/backend_extract.tcl
	$(call run_stage,5_3_eco,$(or $(firstword $(ECO_ROUTE)),flow/eco.tcl))

eco: $(BUILD)/5_3_eco.odb

# FILL, FINAL DATABASE AND GDS
$(BUILD)/stamps/finish: $(BUILD)/5_3_eco.odb FORCE
	$(call content_stamp,finish,$(BUILD)/5_3_eco.odb flow/finish.tcl flow/backend_clock_report.tcl $(BACKEND_COMMON),)

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v &: $(BUILD)/stamps/finish
	$(call run_stage,6_finish,flow/finish.tcl)

# The layer map and LEF paths come from the platform's KLayout technology, in a
# copy whose LEF paths count from the DEF's folder, where KLayout looks for
# them. The SRAMs have no layout in the kit and stay empty cells.
$(BUILD)/6_final.gds: $(BUILD)/6_final.def $(KLAYOUT_TECH)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(BUILD)/klayout.lyt --reference-dir $(BUILD) \
	  --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach m,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=amorgos_fme -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/6_gds.log

finish: $(BUILD)/6_final.gds

# HAND-OFF VIEWS
# Each corner's Liberty view is written in a session of its own, since with
# several corners loaded every view gets the slow corner's clock-to-output.
VIEW_FILES := $(VIEWS)/amorgos_fme.lef $(VIEWS)/amorgos_fme.v $(VIEWS)/amorgos_fme.sdc \
	$(foreach corner,ss tt ff,$(VIEWS)/amorgos_fme_$(corner).lib $(VIEWS)/amorgos_fme_$(corner)_early.lib \
	  $(VIEWS)/amorgos_fme_$(corner).spef)

$(BUILD)/stamps/views: $(BUILD)/6_final.odb FORCE
	$(call content_stamp,views,$(BUILD)/6_final.odb flow/views.tcl flow/early_view.py constraints/func.sdc $(BACKEND_COMMON),)

# The views folder is emptied first, so that it holds exactly VIEW_FILES; the
# scratch folder keeps the intermediate files, without the library copies.
$(VIEW_FILES) &: $(BUILD)/stamps/views
	rm -rf $(VIEWS) $(VIEWS_SCRATCH)
	@mkdir -p $(VIEWS) $(VIEWS_SCRATCH)
	$(call run_stage,views_abstract,flow/views.tcl)
	for corner in ss tt ff; do \
	  for step in slews model early; do \
	    VIEW_CORNER=$$corner VIEW_STEP=$$step $(STAGE_ENV) $(OPENROAD) -log $(BUILD)/logs/views_$${corner}_$$step.log flow/views.tcl || exit 1; \
	  done; \
	  python3 flow/early_view.py $(VIEWS_SCRATCH)/amorgos_fme_$${corner}_early_arcs.lib $(VIEWS)/amorgos_fme_$$corner.lib \
	    $(VIEWS)/amorgos_fme_$${corner}_early.lib --library amorgos_fme_$${corner}_early || exit 1; \
	done

views: $(VIEW_FILES)
