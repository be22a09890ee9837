# Tool commands

# Synthesis
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -n 1)
SYNTH_RUN := env TMPDIR=/tmp gatesyn tools/synth.tcl

# Place and route, with OpenROAD's commands
PNR_VERSION := $(shell laypnr -version 2>/dev/null | head -n 1)
PNR_RUN := laypnr -threads $(THREADS) -exit
export PNR_HOOKS := tools/layout_hooks.tcl

# Simulation and equivalence
SIM_RUN := tools/simulate.sh
EQUIV_RUN := tools/equiv.sh
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -n 1)

# Fail early where a tool is missing
ifeq ($(SYNTH_VERSION),)
$(error the synthesis tool is not installed: see tools/README.rst)
endif
ifeq ($(PNR_VERSION),)
$(error the layout tool is not installed: see tools/README.rst)
endif
