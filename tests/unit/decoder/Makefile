SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT ?= $(abspath ../../..)
BUILD ?= $(ROOT)/build/decoder/unit
FLOW_HOME ?= /opt/orfs/flow
JOBS ?= 4
SEED ?= 1

# The clock gate wraps a kit cell, so its simulation model comes from the kit.
KIT_SEQ := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
KIT_SEQ_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
UNITS := fme_syndrome fme_kes fme_chien
RTL := $(ROOT)/rtl/fme_gf_pkg.sv $(addprefix $(ROOT)/rtl/,$(addsuffix .sv,$(UNITS))) $(ROOT)/rtl/fme_clock_gate.sv
VECTORS := $(BUILD)/vectors
# Registers start from random values, so a missing reset shows.
VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-SPECIFYIGN -Wno-fatal \
  --x-initial unique -j $(JOBS) $(CURDIR)/waivers.vlt

.PHONY: all lint vectors syndrome kes chien decoder icarus FORCE
all: lint syndrome kes chien decoder

# LINT
# Both solver forms, KES_PE 46 (3t+1 array) and 31 (2t+1 array)
FORMS := 46 31

lint:
	for form in $(FORMS); do for unit in $(UNITS); do \
	  verilator --lint-only -Wall --timescale 1ns/1ps -Wno-SPECIFYIGN $(CURDIR)/waivers.vlt $(RTL) $(KIT_SEQ) \
	    --top-module $$unit $$([ $$unit = fme_syndrome ] || echo -GKES_PE=$$form) || exit 1; \
	  yosys -q -p "read_liberty -lib $(KIT_SEQ_LIB); read_slang $(RTL) --top $$unit \
	    $$([ $$unit = fme_syndrome ] || echo -G KES_PE=$$form); hierarchy -top $$unit" || exit 1; \
	done; done
	@echo "lint: 3 units clean with KES_PE 46 and 31"

# VECTORS
$(VECTORS)/counts.hex: make_vectors.py $(ROOT)/model/rs.py $(ROOT)/model/gf.py FORCE
	rm -rf $(VECTORS)
	python3 make_vectors.py $(VECTORS) --seed $(SEED)

vectors: $(VECTORS)/counts.hex

# SIMULATIONS
# $(1) name, $(2) testbench top, $(3) parameter settings
define simulate
	@mkdir -p $(BUILD)/$(1)
	$(VERILATOR) --top-module $(2) $(3) --Mdir $(BUILD)/$(1) -o sim \
	  $(RTL) $(KIT_SEQ) $(CURDIR)/$(2).sv > $(BUILD)/$(1)/build.log 2>&1 || { tail -30 $(BUILD)/$(1)/build.log; exit 1; }
	$(BUILD)/$(1)/sim +verilator+rand+reset+2 +verilator+seed+$(SEED) +vectors=$(VECTORS) | tee $(BUILD)/$(1)/run.log
endef

syndrome: vectors
	$(call simulate,syndrome,tb_fme_syndrome,)

# 310 is the smallest DECODE_DELAY of either form, and the top sets 311.
kes: vectors
	$(call simulate,kes_46,tb_fme_kes,-GKES_PE=46)
	$(call simulate,kes_31,tb_fme_kes,-GKES_PE=31)

chien: vectors
	$(call simulate,chien_46_310,tb_fme_chien,-GKES_PE=46 -GDECODE_DELAY=310)
	$(call simulate,chien_46_311,tb_fme_chien,-GKES_PE=46 -GDECODE_DELAY=311)
	$(call simulate,chien_31_310,tb_fme_chien,-GKES_PE=31 -GDECODE_DELAY=310)
	$(call simulate,chien_31_311,tb_fme_chien,-GKES_PE=31 -GDECODE_DELAY=311)

decoder: vectors
	$(call simulate,decoder_46_310,tb_decoder,-GKES_PE=46 -GDECODE_DELAY=310)
	$(call simulate,decoder_46_311,tb_decoder,-GKES_PE=46 -GDECODE_DELAY=311)
	$(call simulate,decoder_31_310,tb_decoder,-GKES_PE=31 -GDECODE_DELAY=310)
	$(call simulate,decoder_31_311,tb_decoder,-GKES_PE=31 -GDECODE_DELAY=311)

# FOUR-STATE RUN
# Icarus keeps X, so an output left unknown after reset fails the comparison.
# It takes about six minutes a form, so it is not part of all.
ICARUS_KES_PE ?= 31

icarus: vectors
	@mkdir -p $(BUILD)/icarus_$(ICARUS_KES_PE)
	iverilog -g2012 -s tb_decoder -Ptb_decoder.KES_PE=$(ICARUS_KES_PE) -o $(BUILD)/icarus_$(ICARUS_KES_PE)/sim \
	  $(RTL) $(KIT_SEQ) $(CURDIR)/tb_decoder.sv 2> $(BUILD)/icarus_$(ICARUS_KES_PE)/build.log
	vvp -n $(BUILD)/icarus_$(ICARUS_KES_PE)/sim +vectors=$(VECTORS) | tee $(BUILD)/icarus_$(ICARUS_KES_PE)/run.log
