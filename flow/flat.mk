# Flat timing of the whole engine. The top's final netlist is linked with the
# slice's final netlist under every slice instance, each level reads its own
# wires, and each mode and corner gets a session of its own.
FLAT := build/flat
FLAT_TOP_NETLIST ?= $(TOP)/final.v
FLAT_TOP_SPEF ?= $(TOP)/final.spef
FLAT_SLICE_NETLIST ?= $(SLICE)/final.v
FLAT_SLICE_SPEF ?= $(SLICE)/final.spef
FLAT_RUNS ?= func.slow func.fast shift.slow shift.fast
# the specification's skew through the hierarchy
FLAT_MAX_SKEW ?= 100
# a shorter clk period in ps, only to see the check fail
FLAT_CLOCK_PERIOD ?=

FLAT_ENV = TOP=$(TOP_NAME) SLICE_MASTER=$(SLICE_TOP) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
  SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(FLAT_SLICE_SPEF) REPORT_DIR=$(FLAT) \
  MAX_SKEW=$(FLAT_MAX_SKEW) CLOCK_PERIOD=$(FLAT_CLOCK_PERIOD)

.PHONY: flat-timing vt-share

# Every session runs, so that all figures show, and the target fails if any
# session failed or stopped.
flat-timing: $(SRAM_LIB)
	@mkdir -p $(FLAT)
	@status=0; \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%.*}; corner=$${run#*.}; \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	  start=$$SECONDS; \
	  $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner LIB_FILES="$$libs $(SRAM_LIB)" \
	    SDC_FILE=constraints/dcmp_top.$$mode.sdc $(PNR) flow/checks/flat_timing.tcl > $(FLAT)/$$run.log 2>&1 || status=1; \
	  grep -E "^flat $$mode $$corner: " $(FLAT)/$$run.log || { status=1; tail -n 5 $(FLAT)/$$run.log; }; \
	  grep -E '^\[?(ERROR|Error)' $(FLAT)/$$run.log && status=1; \
	  echo "flat $$mode $$corner: $$((SECONDS - start)) s"; \
	done; \
	if [ $$status = 0 ]; then echo "flat timing PASS"; else echo "flat timing FAIL"; fi; \
	exit $$status

# SLVT share of each level's final netlist, the top's own cells apart from
# the slices
VT_SHARE_NETLISTS ?= top $(FLAT_TOP_NETLIST) slice $(FLAT_SLICE_NETLIST)
vt-share:
	tclsh flow/checks/vt_share.tcl $(MAX_SLVT_PCT) $(VT_SHARE_NETLISTS)
