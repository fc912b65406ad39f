# synthesis, place and route, simulation and equivalence commands
SYNTH_TOOL  := gatesyn
PNR_TOOL    := laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck

THREADS ?= 4

# synthesis: the script reads its settings from the environment
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# place and route: plain OpenROAD Tcl scripts
PNR = $(PNR_TOOL) -no_init -no_splash -exit -threads $(THREADS)

# simulation, four-state
SIM = $(SIM_TOOL) sim

# equivalence: RTL reference, then the check from a job file
EQUIV_RUN = tools/equiv.sh

TOOLS_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) --version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version
