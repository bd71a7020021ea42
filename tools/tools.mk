# Tool commands and options

THREADS := 8

# Synthesis
SYNTH := gatesyn
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -1)
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Place and route, with the hooks that hold its own commands
PNR := laypnr
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null | head -1)
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)
PNR_HOOKS := tools/laypnr_hooks.tcl

# Simulation
SIM := poppy
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null | head -1)
SIM_RUN = $(SIM) sim

# Equivalence
EQUIV := eqcheck
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null | head -1)
EQUIV_RUN = $(EQUIV) --config
EQUIV_CHECK = EQUIV=$(EQUIV) SYNTH=$(SYNTH) tclsh tools/equiv.tcl
EQUIV_BUDGET := 1200
EQUIV_RTL_CHECK = EQUIV=$(EQUIV) SYNTH=$(SYNTH) tclsh tools/equiv_rtl.tcl
