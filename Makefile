SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

include tools/tools.mk
-include flow/top/top.mk

# kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Vt flavours, slow corner
VT_FLAVORS ?= R L SL
SLOW_LIBS := $(foreach vt,$(VT_FLAVORS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
FAST_LIBS := $(foreach vt,$(VT_FLAVORS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_FF_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_FF_nldm_211120.lib.gz)
TYP_LIBS := $(foreach vt,$(VT_FLAVORS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_TT_nldm_211120.lib.gz)
CELL_LEFS := $(foreach vt,$(VT_FLAVORS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef

# Flops with Q only have no scan twin; the scan swap maps DFFHQN to SDFH.
# Scan flops and clock gates come from the RTL and the scan swap alone.
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*
DONT_USE := $(PNR_DONT_USE) SDF* ICG*

# slice
SLICE ?= build/slice
SLICE_TOP := dcmp_slice
SLICE_RTL_F ?= rtl/dcmp_slice.f
SLICE_RTL := $(shell [ -f $(SLICE_RTL_F) ] && sed -e 's://.*$$::' $(SLICE_RTL_F) | grep -v '^[[:space:]]*[-+]' | xargs)
SLICE_FUNC_SDC := constraints/dcmp_slice.func.sdc
SLICE_SHIFT_SDC := constraints/dcmp_slice.shift.sdc
SRAM := fakeram_256x64
SRAM_LIB := $(SLICE)/$(SRAM).typ.lib
SLICE_LIBS := $(SLOW_LIBS) $(SRAM_LIB)
SLICE_LEFS := $(TECH_LEF) $(CELL_LEFS) $(LEF_DIR)/$(SRAM).lef
# the specification's share of SLVT cells
MAX_SLVT_PCT := 32
# the specification's cell limit, with half again for synthesis
SLICE_MAX_CELLS := 78000

# What each stage reads. A stage runs again when the content of these
# changes, not their dates.
SIGNOFF_SDC := /opt/signoff/sdc.tcl
STAGE_COMMON := $(wildcard flow/common/*.tcl) $(SLICE_FUNC_SDC) $(SIGNOFF_SDC) $(SRAM_LIB)
IN_synth := $(SLICE_RTL_F) $(SLICE_RTL) tools/synth.tcl $(SLICE_FUNC_SDC) $(SIGNOFF_SDC) $(SRAM_LIB)
IN_floorplan := $(SLICE)/synth.v flow/slice/floorplan.tcl $(STAGE_COMMON)
IN_pdn := $(SLICE)/floorplan.odb flow/slice/pdn.tcl $(STAGE_COMMON)
IN_scan := $(SLICE)/pdn.odb flow/slice/scan_swap.tcl $(STAGE_COMMON)
IN_global_place := $(SLICE)/scan.odb flow/slice/global_place.tcl $(STAGE_COMMON)
IN_stitch := $(SLICE)/global_place.odb flow/slice/scan_stitch.tcl $(STAGE_COMMON)
IN_detail_place := $(SLICE)/stitch.odb flow/slice/detail_place.tcl $(STAGE_COMMON)
IN_ci := $(SLICE)/stitch.odb flow/slice/checks.tcl flow/slice/check_floorplan.tcl $(STAGE_COMMON) $(SLICE_SHIFT_SDC)
IN_report := $(SLICE)/detail_place.odb flow/slice/report.tcl $(STAGE_COMMON)
IN_abstract := $(SLICE)/detail_place.odb flow/slice/abstract.tcl $(STAGE_COMMON)
IN_cts := $(SLICE)/detail_place.odb flow/slice/cts.tcl $(STAGE_COMMON)
IN_route := $(SLICE)/cts.odb flow/slice/route.tcl $(STAGE_COMMON)
IN_eco := $(SLICE)/route.odb flow/slice/eco.tcl $(STAGE_COMMON)
IN_final := $(SLICE)/eco.odb flow/slice/final.tcl $(STAGE_COMMON)
IN_gds := $(SLICE)/final.def flow/slice/stream.py
IN_views := $(SLICE)/final.odb flow/slice/views.tcl $(STAGE_COMMON)
IN_floorplan_check := $(SLICE)/detail_place.odb $(wildcard flow/slice/*.tcl)
IN_equiv := $(SLICE)/stitch.func.v $(SLICE_RTL_F) $(SLICE_RTL) tools/slice_equiv.yaml tools/equiv.sh $(SRAM_LIB)

# content stamp: the sum of the inputs and settings, rewritten only when it changes
.SECONDEXPANSION:
$(SLICE)/stamp/%: FORCE $$(IN_$$*)
	@mkdir -p $(@D)
	@{ sha256sum $(IN_$*); echo '$(SLICE_LIBS) $(SLICE_LEFS) $(DONT_USE) $(THREADS) $(MAX_SLVT_PCT) $(SLICE_MAX_CELLS)'; \
	  echo '$(FAST_LIBS) $(TYP_LIBS) $(CELL_GDS) $(CTS_ARGS) $(SETUP_MARGIN) $(HOLD_MARGIN) $(MAX_SKEW)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# environment of the layout scripts
PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES="$(SLICE_LIBS)" LEF_FILES="$(SLICE_LEFS)" \
  SDC_FILE=$(SLICE_FUNC_SDC) STAGE_DIR=$(SLICE) TOP=$(SLICE_TOP) DONT_USE="$(PNR_DONT_USE)" \
  MAX_SLVT_PCT=$(MAX_SLVT_PCT)

# run a layout stage: $(call pnr_stage,name)
define pnr_stage
	$(PNR_ENV) $(PNR) -log $(SLICE)/$(1).log flow/slice/$(1).tcl
	@! grep -E '^\[?(ERROR|Error)' $(SLICE)/$(1).log
endef

# From the clock tree on, stages repair and time the fast corner too. Hold
# gets a margin for the difference between the flow's extraction and
# sign-off's, and the fakeram inputs need about 50 ps of hold of their own.
SETUP_MARGIN := 10
HOLD_MARGIN := 15
# the specification's skew within a slice, all sinks with the SRAM clock pins
MAX_SKEW := 80
PNR_CORNER_ENV = $(PNR_ENV) FAST_LIB_FILES="$(FAST_LIBS) $(SRAM_LIB)" CTS_ARGS="$(CTS_ARGS)" \
  SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) MAX_SKEW=$(MAX_SKEW)

define pnr_corner_stage
	$(PNR_CORNER_ENV) $(PNR) -log $(SLICE)/$(1).log flow/slice/$(1).tcl
	@! grep -E '^\[?(ERROR|Error)' $(SLICE)/$(1).log
endef

# kit cells for the GDS; the SRAM has no layout and stays a black box
CELL_GDS := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: help slice slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-ci \
  slice-report slice-abstract slice-equiv slice-cts slice-route slice-eco slice-final slice-gds \
  slice-views slice-floorplan-check slice-floorplan-faults slice-pdn-fault path-stages tools-versions FORCE

help:
	@echo 'slice-synth      synthesize the slice at the slow corner'
	@echo 'slice-floorplan  outline from the synthesized area, macros, pins, reserved M6 bands'
	@echo 'slice-pdn        power grid'
	@echo 'slice-scan       swap flops for scan flops'
	@echo 'slice-place      global placement, scan stitch by location, detailed placement'
	@echo 'slice-ci         flow through global placement and stitch, with the CI checks'
	@echo 'slice-report     placed figures of the slice'
	@echo 'slice-abstract   early LEF and timing model of the placed slice for the top'
	@echo 'slice-equiv      stitched netlist against the RTL'
	@echo 'slice-cts        clock tree with the SRAM clock pins, repair at both corners'
	@echo 'slice-route      global and detailed route on M2 to M6'
	@echo 'slice-eco        repair of the routed slice on extracted wires'
	@echo 'slice-final      fillers, final database, DEF, netlist and figures'
	@echo 'slice-gds        GDS of the final layout with the kit cells'
	@echo 'slice-views      LEF, Liberty at three corners, netlist, SPEF and SDC for the top'
	@echo 'slice-floorplan-check   placed slice against the floorplan and scan targets'
	@echo 'slice-band-gds          no M6 shape of the slice GDS inside a reserved band'
	@echo 'slice-floorplan-faults  the same check on deliberately broken copies, which must fail'
	@echo 'slice-pdn-fault  the grid with its SRAM via pads as generated, whose check must fail'
	@echo 'slice            the slice from RTL to GDS and views'

tools-versions:
	@$(TOOLS_VERSIONS)

# SRAM Liberty without power tables, used as the typical view only
$(SRAM_LIB): $(LIB_DIR)/$(SRAM).lib flow/common/strip_liberty_power.tcl
	@mkdir -p $(@D)
	tclsh flow/common/strip_liberty_power.tcl $< $@

slice-synth: $(SLICE)/synth.v
$(SLICE)/synth.v: $(SLICE)/stamp/synth
	@[ -f $(SLICE_RTL_F) ] || { echo "no slice file list $(SLICE_RTL_F)"; exit 1; }
	SYNTH_TOP=$(SLICE_TOP) SYNTH_FILELIST=$(SLICE_RTL_F) SYNTH_LIBS="$(SLICE_LIBS)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_SDC=$(SLICE_FUNC_SDC) SYNTH_SDC_DIR=$(dir $(SIGNOFF_SDC)) \
	SYNTH_MACROS=$(SRAM) SYNTH_RESET=rst_n SYNTH_OUT=$(SLICE) SYNTH_NETLIST=$@.tmp SYNTH_MAX_SLVT_PCT=$(MAX_SLVT_PCT) \
	SYNTH_MAX_CELLS=$(SLICE_MAX_CELLS) THREADS=$(THREADS) $(SYNTH) 2>&1 | tee $(SLICE)/synth.log
	mv $@.tmp $@

slice-floorplan: $(SLICE)/floorplan.odb
$(SLICE)/floorplan.odb: $(SLICE)/stamp/floorplan
	$(call pnr_stage,floorplan)

slice-pdn: $(SLICE)/pdn.odb
$(SLICE)/pdn.odb: $(SLICE)/stamp/pdn
	$(call pnr_stage,pdn)

slice-scan: $(SLICE)/scan.odb
$(SLICE)/scan.odb: $(SLICE)/stamp/scan
	$(call pnr_stage,scan_swap)

$(SLICE)/global_place.odb: $(SLICE)/stamp/global_place
	$(call pnr_stage,global_place)

$(SLICE)/stitch.odb $(SLICE)/stitch.v $(SLICE)/stitch.func.v &: $(SLICE)/stamp/stitch
	$(call pnr_stage,scan_stitch)

$(SLICE)/detail_place.odb: $(SLICE)/stamp/detail_place
	$(call pnr_stage,detail_place)

slice-place: $(SLICE)/detail_place.odb

# CI: the flow through global placement and stitch, then its checks
slice-ci: $(SLICE)/ci.pass
$(SLICE)/ci.pass: $(SLICE)/stamp/ci
	rm -f $@
	$(call pnr_stage,checks)
	$(PNR_ENV) SDC_FILE=$(SLICE_SHIFT_SDC) $(PNR) -log $(SLICE)/checks.shift.log flow/slice/checks.tcl
	CHECK_STAGE=stitch $(PNR_ENV) $(PNR) -log $(SLICE)/checks.floorplan.log flow/slice/check_floorplan.tcl
	! grep -E 'STA-[0-9]+.* not found' $(SLICE)/*.log
	touch $@

# early views for the top, from the placed slice
slice-abstract: $(SLICE)/dcmp_slice.lef
$(SLICE)/dcmp_slice.lef $(SLICE)/dcmp_slice.slow.lib &: $(SLICE)/stamp/abstract
	$(call pnr_stage,abstract)

slice-report: $(SLICE)/report.txt
$(SLICE)/report.txt: $(SLICE)/stamp/report
	$(call pnr_stage,report)

# equivalence of the stitched netlist with the RTL, scan_en held at 0
slice-equiv: $(SLICE)/equiv.pass
$(SLICE)/equiv.pass: $(SLICE)/stamp/equiv
	rm -f $@
	THREADS=$(THREADS) $(EQUIV_RUN) $(SLICE_TOP) $(SLICE_RTL_F) $(SLICE)/stitch.func.v $(SLICE)/stages \
	  $(SLICE)/equiv tools/slice_equiv.yaml $(SLICE_LIBS)
	touch $@

# continuous integration, the README's test command
.PHONY: ci
ci:
	tests/ci.sh

slice-cts: $(SLICE)/cts.odb
$(SLICE)/cts.odb: $(SLICE)/stamp/cts
	$(call pnr_corner_stage,cts)

slice-route: $(SLICE)/route.odb
$(SLICE)/route.odb: $(SLICE)/stamp/route
	$(call pnr_corner_stage,route)

slice-eco: $(SLICE)/eco.odb
$(SLICE)/eco.odb: $(SLICE)/stamp/eco
	$(call pnr_corner_stage,eco)

slice-final: $(SLICE)/final.odb
$(SLICE)/final.odb $(SLICE)/final.def $(SLICE)/final.v &: $(SLICE)/stamp/final
	$(call pnr_corner_stage,final)

slice-gds: $(SLICE)/final.gds
$(SLICE)/final.gds: $(SLICE)/stamp/gds
	klayout -zz -r flow/slice/stream.py -rd def_file=$(SLICE)/final.def -rd top=$(SLICE_TOP) \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(abspath $(SLICE_LEFS))" -rd cells="$(CELL_GDS)" \
	  -rd allow_empty=$(SRAM) -rd gds_file=$(SLICE)/final.part.gds 2>&1 | tee $(SLICE)/gds.log
	mv $(SLICE)/final.part.gds $@

# one session a corner, so that each model has its own corner's clock-to-output
SLICE_VIEWS := $(addprefix $(SLICE)/views/dcmp_slice.,lef v sdc slow.lib typical.lib fast.lib slow.spef typical.spef fast.spef)
slice-views: $(SLICE_VIEWS)
$(SLICE_VIEWS) &: $(SLICE)/stamp/views
	$(PNR_ENV) VIEW_CORNER=slow VIEW_LIB_FILES="$(SLICE_LIBS)" $(PNR) -log $(SLICE)/views.slow.log flow/slice/views.tcl
	$(PNR_ENV) VIEW_CORNER=typical VIEW_LIB_FILES="$(TYP_LIBS) $(SRAM_LIB)" $(PNR) -log $(SLICE)/views.typical.log flow/slice/views.tcl
	$(PNR_ENV) VIEW_CORNER=fast VIEW_LIB_FILES="$(FAST_LIBS) $(SRAM_LIB)" $(PNR) -log $(SLICE)/views.fast.log flow/slice/views.tcl
	@! grep -E '^\[?(ERROR|Error)' $(SLICE)/views.*.log

# floorplan and scan targets on the placed slice
slice-floorplan-check: $(SLICE)/floorplan_check.txt
$(SLICE)/floorplan_check.txt: $(SLICE)/stamp/floorplan_check
	CHECK_STAGE=detail_place $(PNR_ENV) $(PNR) -log $(SLICE)/floorplan_check.log flow/slice/check_floorplan.tcl
	grep -E '^(PASS|FAIL) ' $(SLICE)/floorplan_check.log > $@

# Each fault is put into the loaded design alone, never saved, and the
# check must fail on it.
FLOORPLAN_FAULTS := rotate_macro move_macro narrow_band stray_pin
slice-floorplan-faults: $(SLICE)/detail_place.odb
	@for fault in $(FLOORPLAN_FAULTS); do \
	  if CHECK_FAULT=$$fault CHECK_STAGE=detail_place $(PNR_ENV) $(PNR) flow/slice/check_floorplan.tcl > $(SLICE)/floorplan_fault.$$fault.log 2>&1; then \
	    echo "check_floorplan passed with the fault $$fault"; exit 1; fi; \
	  grep -E '^FAIL ' $(SLICE)/floorplan_fault.$$fault.log | sed "s/^/$$fault: /"; \
	done

# The reserved bands in the slice's GDS: no M6 shape inside them. KLayout's
# Python reads the GDS; the fault adds one M6 shape in a band and must fail.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
.PHONY: slice-band-gds slice-band-gds-fault
slice-band-gds: $(SLICE)/final.gds $(SLICE)/report.txt
	$(KLAYOUT_PYTHON) flow/slice/band_gds.py $(SLICE)/final.gds $(SLICE)/report.txt
slice-band-gds-fault: $(SLICE)/final.gds $(SLICE)/report.txt
	if $(KLAYOUT_PYTHON) flow/slice/band_gds.py $(SLICE)/final.gds $(SLICE)/report.txt --fault; then \
	  echo "the band check passed with an M6 shape in a band"; exit 1; fi
	@echo 'fault caught: an M6 shape in a band'

# Setup paths of a built level stage by stage (flow/checks/path_stages.tcl):
# make path-stages LEVEL=top PATHS='{from to}' [PATH_BUILD=other/build]
PATH_BUILD ?= build
path-stages:
	BUILD=$(PATH_BUILD) LEVEL=$(LEVEL) LIBS="$(SLOW_LIBS)" PATHS='$(PATHS)' $(PNR) flow/checks/path_stages.tcl

# The grid's check of its via pads on the SRAM supply strips, on a grid
# drawn with the pads as the grid generator made them, must fail.
slice-pdn-fault: $(SLICE)/floorplan.odb $(SRAM_LIB)
	@mkdir -p $(SLICE)/pdn_fault
	cp $(SLICE)/floorplan.odb $(SLICE)/pdn_fault/
	if PDN_FAULT=keep_sram_pads $(subst STAGE_DIR=$(SLICE),STAGE_DIR=$(SLICE)/pdn_fault,$(PNR_ENV)) \
	  $(PNR) -log $(SLICE)/pdn_fault/pdn.log flow/slice/pdn.tcl > /dev/null 2>&1; then \
	  echo "the grid passed with its via pads as high as the SRAM strips"; exit 1; fi
	grep -E 'pdn: [0-9]+ of [0-9]+ M4 via pads' $(SLICE)/pdn_fault/pdn.log

slice: $(SLICE)/final.gds $(SLICE_VIEWS) $(SLICE)/floorplan_check.txt $(SLICE)/report.txt
-include tests/sim.mk
-include flow/flat.mk
-include flow/handoff.mk

# Both levels from a clean checkout to GDS, the sign-off command on each,
# and the project's own checks. The slice's run goes beside the top's
# layout, and the own checks that need no sign-off figures beside the top's
# run, which must follow the slice's because its levels check reads it.
# Every step runs, so that one report lists every miss; the target fails if
# any of them failed. Each background step writes its log to
# build/signoff_logs. SIGNOFF_FLAGS adds options to both runs (--record).
SIGNOFF_FLAGS ?=
SIGNOFF_SLICE_JOBS ?= 6
SIGNOFF_TOP_JOBS ?= 11
SIGNOFF_LOGS := build/signoff_logs
SIGNOFF_OWN_CHECKS := slice-floorplan-check slice-band-gds flat-timing vt-share sim-checks top-scan-sim mbist-netlist-sim
SIGNOFF_AFTER_TOP := top-flat-ir
# The drop maps and hot spot maps need matplotlib in the python3 on PATH.
# Without it the flat IR step fails after the whole build, so the sign-off
# target asks first.
.PHONY: signoff python-check
python-check:
	@python3 -c 'import matplotlib' 2> /dev/null || \
	  { echo "python-check: the python3 on PATH ($$(command -v python3)) has no matplotlib, which draws the drop maps"; exit 1; }
	@echo "python-check: matplotlib $$(python3 -c 'import matplotlib; print(matplotlib.__version__)') in $$(command -v python3)"

signoff: python-check
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	note() { echo "$$(date +%H:%M:%S) $$*"; }; \
	note "slice layout"; \
	$(MAKE) slice > $(SIGNOFF_LOGS)/slice.log 2>&1 || { status=1; note "slice layout FAIL"; }; \
	note "slice sign-off run, beside the top's layout"; \
	signoff run signoff/dcmp_slice.toml -j $(SIGNOFF_SLICE_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/dcmp_slice.log 2>&1 & slice_run=$$!; \
	$(MAKE) top > $(SIGNOFF_LOGS)/top.log 2>&1 || { status=1; note "top layout FAIL"; }; \
	wait $$slice_run || status=1; \
	note "slice: $$(tail -n 1 $(SIGNOFF_LOGS)/dcmp_slice.log)"; \
	note "top sign-off run, beside the own checks"; \
	signoff run signoff/dcmp_top.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/dcmp_top.log 2>&1 & top_run=$$!; \
	for step in $(SIGNOFF_OWN_CHECKS); do \
	  if $(MAKE) $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; then note "$$step pass"; else status=1; note "$$step FAIL"; fi; \
	done; \
	wait $$top_run || status=1; \
	note "top: $$(tail -n 1 $(SIGNOFF_LOGS)/dcmp_top.log)"; \
	for step in $(SIGNOFF_AFTER_TOP); do \
	  if $(MAKE) $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; then note "$$step pass"; else status=1; note "$$step FAIL"; fi; \
	done; \
	note "make signoff: $$([ $$status = 0 ] && echo every step passed || echo a step failed)"; \
	exit $$status
