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

# clock tree: skew bounded, so that the builder does not spend it on timing
CTS_ARGS = -max_skew 60

# every tool present
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# one bench in the simulator: rtl or netlist, top, file list, log, plusargs
SIM_RUN = tools/sim.sh
