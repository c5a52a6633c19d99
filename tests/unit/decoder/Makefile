SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT := $(abspath ../../..)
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
lint:
	for unit in $(UNITS); do \
	  verilator --lint-only -Wall --timescale 1ns/1ps -Wno-SPECIFYIGN $(CURDIR)/waivers.vlt $(RTL) $(KIT_SEQ) --top-module $$unit || exit 1; \
	  yosys -q -p "read_liberty -lib $(KIT_SEQ_LIB); read_slang $(RTL) --top $$unit; hierarchy -top $$unit" || exit 1; \
	done
	@echo "lint: 3 units clean"

# VECTORS
$(VECTORS)/counts.hex: reference.py make_vectors.py FORCE
	python3 make_vectors.py $(VECTORS) --seed $(SEED) --model $(ROOT)/model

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

kes: vectors
	$(call simulate,kes,tb_fme_kes,)

chien: vectors
	$(call simulate,chien_310,tb_fme_chien,-GDECODE_DELAY=310)
	$(call simulate,chien_311,tb_fme_chien,-GDECODE_DELAY=311)

decoder: vectors
	$(call simulate,decoder_310,tb_decoder,-GDECODE_DELAY=310)
	$(call simulate,decoder_311,tb_decoder,-GDECODE_DELAY=311)

# FOUR-STATE RUN
# Icarus keeps X, so an output left unknown after reset fails the comparison.
# It takes about six minutes, so it is not part of all.
icarus: vectors
	@mkdir -p $(BUILD)/icarus
	iverilog -g2012 -s tb_decoder -o $(BUILD)/icarus/sim $(RTL) $(KIT_SEQ) $(CURDIR)/tb_decoder.sv 2> $(BUILD)/icarus/build.log
	vvp -n $(BUILD)/icarus/sim +vectors=$(VECTORS) | tee $(BUILD)/icarus/run.log
