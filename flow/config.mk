# DESIGN
# The Makefile passes PROJECT_ROOT, VERILOG_FILES and the thread count.
export DESIGN_NAME = amorgos_fme
export DESIGN_NICKNAME = amorgos_fme
export PLATFORM = asap7

export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# SRAM VIEWS
SRAM_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# MAPPING
# The stock adder map and the generic ABC pass both leave slow full-adder chains at this clock.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# HIERARCHY
# Flat, so that logic optimizes across unit boundaries. The solver's replicated
# broadcast registers are protected by flow/synth_keep.tcl instead.
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_keep.tcl

# Replicated broadcast registers of the solver, by wire name in fme_kes, for
# flow/synth_keep.tcl and flow/check_netlist.py
export KES_COPY_REGS = *delta0_copy *gamma_copy *select_copy
