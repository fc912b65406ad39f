# This file is included ahead of the kit settings of the Makefile, so those
# variables are used only inside recipes or after a second expansion.

.SECONDEXPANSION:

TOP := build/top
TOP_NAME := dcmp_top
TOP_RTL_F ?= rtl/dcmp_top.f
TOP_RTL = $(shell [ -f $(TOP_RTL_F) ] && sed -e 's://.*$$::' $(TOP_RTL_F) | grep -v '^[[:space:]]*[-+]' | xargs)
TOP_FUNC_SDC := constraints/dcmp_top.func.sdc
TOP_SHIFT_SDC := constraints/dcmp_top.shift.sdc
TOP_SCAN_SDC := constraints/dcmp_top.scan.sdc

# Slice views from the slice flow: those of the routed slice once they are
# written, else the early abstract of the placed slice, which has no fast view.
TOP_SLICE_VIEWS ?= build/slice/views
TOP_SLICE_LEF ?= $(firstword $(wildcard $(TOP_SLICE_VIEWS)/dcmp_slice.lef) build/slice/dcmp_slice.lef)
TOP_SLICE_LIB ?= $(firstword $(wildcard $(TOP_SLICE_VIEWS)/dcmp_slice.slow.lib) build/slice/dcmp_slice.slow.lib)
TOP_SLICE_FAST_LIB ?= $(TOP_SLICE_VIEWS)/dcmp_slice.fast.lib
TOP_SLICE_TYPICAL_LIB ?= $(TOP_SLICE_VIEWS)/dcmp_slice.typical.lib
TOP_SLICE_DEF ?= build/slice/final.def
TOP_SLICE_GDS ?= build/slice/final.gds

TOP_LIBS = $(SLOW_LIBS) $(TOP_SLICE_LIB)
TOP_FAST_LIBS = $(FAST_LIBS) $(TOP_SLICE_FAST_LIB)
TOP_LEFS = $(TECH_LEF) $(CELL_LEFS) $(TOP_SLICE_LEF)
TOP_COMMON = $(wildcard flow/common/*.tcl) $(TOP_FUNC_SDC) $(TOP_SCAN_SDC) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB)
TOP_CORNER_COMMON = $(TOP_COMMON) $(TOP_SLICE_FAST_LIB) flow/top/port_hold.tcl

IN_top_synth = $(TOP_RTL_F) $(TOP_RTL) tools/synth.tcl $(TOP_FUNC_SDC) $(TOP_SCAN_SDC) $(TOP_SLICE_LIB)
IN_top_floorplan = $(TOP)/synth.v flow/top/floorplan.tcl $(TOP_COMMON)
IN_top_pdn = $(TOP)/floorplan.odb flow/top/pdn.tcl flow/top/bump_array.tcl $(TOP_COMMON)
IN_top_bumps = $(TOP)/pdn.odb flow/top/bumps.tcl flow/top/bump_array.tcl
IN_top_pins = $(TOP)/pdn.odb flow/top/pins.tcl $(TOP_COMMON)
IN_top_scan = $(TOP)/pins.odb flow/top/scan_swap.tcl $(TOP_COMMON)
IN_top_global_place = $(TOP)/scan.odb flow/top/global_place.tcl $(TOP_COMMON)
IN_top_stitch = $(TOP)/global_place.odb flow/top/scan_stitch.tcl $(TOP_COMMON)
IN_top_equiv = $(TOP)/stitch.func.v $(TOP_RTL_F) $(TOP_RTL) tools/top_equiv.yaml tools/equiv.sh $(TOP_SLICE_LIB)
IN_top_place = $(TOP)/stitch.odb flow/top/place.tcl $(TOP_COMMON)
IN_top_cts = $(TOP)/place.odb flow/top/cts.tcl flow/top/slice_clock.tcl $(TOP_CORNER_COMMON)
IN_top_route = $(TOP)/cts.odb flow/top/route.tcl flow/top/slice_keepouts.tcl $(TOP_CORNER_COMMON)
IN_top_eco = $(TOP)/route.odb flow/top/eco.tcl flow/top/slice_keepouts.tcl $(TOP_CORNER_COMMON)
IN_top_final = $(TOP)/eco.odb flow/top/final.tcl flow/top/slice_clock.tcl flow/top/slice_keepouts.tcl $(TOP_CORNER_COMMON)
IN_top_gds = $(TOP)/final.def flow/top/stream.py $(TOP_SLICE_LEF) $(TOP_SLICE_GDS)
IN_top_views = $(TOP)/final.odb flow/top/views.tcl $(TOP_CORNER_COMMON) $(TOP_SHIFT_SDC) $(TOP_SLICE_TYPICAL_LIB)
IN_top_flat_ir = $(TOP)/final.def $(TOP)/bumps.toml flow/top/flat_ir.tcl flow/top/flatten.py flow/top/ir_map.py flow/top/hot_spots.py $(TOP_SLICE_DEF) \
  $(TOP_POWER_FILES) $(TOP_SLICE_POWER_FILES)

# content stamp of each stage's inputs and settings
$(TOP)/stamp/%: FORCE $$(IN_top_$$*)
	@mkdir -p $(@D)
	@{ sha256sum $(IN_top_$*); echo '$(TOP_LIBS) $(TOP_LEFS) $(DONT_USE) $(THREADS)'; \
	  echo '$(TOP_FAST_LIBS) $(CTS_ARGS) $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) $(TOP_MAX_SKEW) $(TOP_IR_SCALE) $(TOP_FLAT_OUTPUT_HOLD)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

TOP_PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES="$(TOP_LIBS)" LEF_FILES="$(TOP_LEFS)" \
  SDC_FILE=$(TOP_FUNC_SDC) STAGE_DIR=$(TOP) TOP=$(TOP_NAME) DONT_USE="$(DONT_USE)"

define top_stage
	$(TOP_PNR_ENV) $(PNR) -log $(TOP)/$(1).log flow/top/$(1).tcl
	@! grep -E '^\[?(ERROR|Error)' $(TOP)/$(1).log
endef

# From the clock tree on, stages repair and time the fast corner too. The
# margins cover the difference between the flow's extraction and sign-off's.
# Skew through the hierarchy is the specification's 100 ps, slices included.
TOP_SETUP_MARGIN := 10
TOP_HOLD_MARGIN := 15
TOP_MAX_SKEW := 100
# AXI output hold for flat timing, whose mean clock arrival lay 21 ps after
# the top's own at FF in run 17 (flow/top/port_hold.tcl)
TOP_FLAT_OUTPUT_HOLD := 25
TOP_CORNER_ENV = $(TOP_PNR_ENV) FAST_LIB_FILES="$(TOP_FAST_LIBS)" CTS_ARGS="$(CTS_ARGS)" \
  SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) MAX_SKEW=$(TOP_MAX_SKEW) \
  FLAT_OUTPUT_HOLD=$(TOP_FLAT_OUTPUT_HOLD) \
  SLICE_SLOW_LIB=$(TOP_SLICE_LIB) SLICE_FAST_LIB=$(TOP_SLICE_FAST_LIB)

define top_corner_stage
	$(TOP_CORNER_ENV) $(PNR) -log $(TOP)/$(1).log flow/top/$(1).tcl
	@! grep -E '^\[?(ERROR|Error)' $(TOP)/$(1).log
endef

.PHONY: top top-synth top-floorplan top-pdn top-pins top-scan top-stitch top-equiv top-place top-cts top-route top-eco top-final top-gds top-flat-ir \
  top-flat-ir-fault top-picture top-views top-overview

top-synth: $(TOP)/synth.v
$(TOP)/synth.v: $(TOP)/stamp/synth
	@[ -f $(TOP_RTL_F) ] || { echo "no top file list $(TOP_RTL_F)"; exit 1; }
	SYNTH_TOP=$(TOP_NAME) SYNTH_FILELIST=$(TOP_RTL_F) SYNTH_LIBS="$(TOP_LIBS)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_SDC=$(TOP_FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_MACROS=dcmp_slice SYNTH_OUT=$(TOP) SYNTH_NETLIST=$@.tmp SYNTH_MAX_SLVT_PCT=$(MAX_SLVT_PCT) \
	THREADS=$(THREADS) $(SYNTH) 2>&1 | tee $(TOP)/synth.log
	mv $@.tmp $@

top-floorplan: $(TOP)/floorplan.odb
$(TOP)/floorplan.odb: $(TOP)/stamp/floorplan
	$(call top_stage,floorplan)

top-pdn: $(TOP)/bumps.toml
$(TOP)/pdn.odb: $(TOP)/stamp/pdn
	$(call top_stage,pdn)

# bump feed points for the sign-off configuration's [power] sources
$(TOP)/bumps.toml $(TOP)/bumps_VDD.csv $(TOP)/bumps_VSS.csv &: $(TOP)/stamp/bumps
	$(call top_stage,bumps)

# Pins are placed after the grid, so that none lies under a strap of its layer.
top-pins: $(TOP)/pins.odb
$(TOP)/pins.odb: $(TOP)/stamp/pins
	$(call top_stage,pins)

# Flops become scan flops after the pins, and are stitched into chains by
# their place after a first global placement.
top-scan: $(TOP)/scan.odb
$(TOP)/scan.odb: $(TOP)/stamp/scan
	$(call top_stage,scan_swap)

$(TOP)/global_place.odb: $(TOP)/stamp/global_place
	$(call top_stage,global_place)

top-stitch: $(TOP)/stitch.odb
$(TOP)/stitch.odb $(TOP)/stitch.v $(TOP)/stitch.func.v &: $(TOP)/stamp/stitch
	$(call top_stage,scan_stitch)

# equivalence of the stitched netlist with the RTL, scan_en held at 0 and the
# slices compared at their pins
top-equiv: $(TOP)/equiv.pass
$(TOP)/equiv.pass: $(TOP)/stamp/equiv
	rm -f $@
	THREADS=$(THREADS) $(EQUIV_RUN) $(TOP_NAME) $(TOP_RTL_F) $(TOP)/stitch.func.v $(TOP)/stages \
	  $(TOP)/equiv tools/top_equiv.yaml $(TOP_LIBS)
	touch $@

top-place: $(TOP)/place.odb
$(TOP)/place.odb: $(TOP)/stamp/place
	$(call top_stage,place)

top-cts: $(TOP)/cts.odb
$(TOP)/cts.odb: $(TOP)/stamp/cts
	$(call top_corner_stage,cts)

top-route: $(TOP)/route.odb
$(TOP)/route.odb: $(TOP)/stamp/route
	$(call top_corner_stage,route)

top-eco: $(TOP)/eco.odb
$(TOP)/eco.odb: $(TOP)/stamp/eco
	$(call top_corner_stage,eco)

top-final: $(TOP)/final.odb
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v &: $(TOP)/stamp/final
	$(call top_corner_stage,final)

# The top's own cells come from the kit. Each slice instance takes the slice
# flow's GDS, in which the SRAMs stay black boxes, since the kit has no
# layout of them.
top-gds: $(TOP)/final.gds
$(TOP)/final.gds: $(TOP)/stamp/gds
	klayout -zz -r flow/top/stream.py -rd def_file=$(TOP)/final.def -rd top=$(TOP_NAME) \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(abspath $(TOP_LEFS))" -rd cells="$(CELL_GDS)" \
	  -rd blocks="dcmp_slice=$(TOP_SLICE_GDS)" -rd allow_empty=$(SRAM) -rd gds_file=$(TOP)/final.part.gds \
	  2>&1 | tee $(TOP)/gds.log
	mv $(TOP)/final.part.gds $@

# LEF abstract and a Liberty model per corner for the chip's integration,
# each corner in a session of its own
TOP_VIEWS := $(addprefix $(TOP)/views/$(TOP_NAME).,lef slow.lib typical.lib fast.lib)
top-views: $(TOP_VIEWS)
$(TOP_VIEWS) &: $(TOP)/stamp/views
	$(TOP_PNR_ENV) VIEW_CORNER=slow VIEW_LIB_FILES="$(TOP_LIBS)" $(PNR) -log $(TOP)/views.slow.log flow/top/views.tcl
	$(TOP_PNR_ENV) VIEW_CORNER=typical VIEW_LIB_FILES="$(TYP_LIBS) $(TOP_SLICE_TYPICAL_LIB)" \
	  $(PNR) -log $(TOP)/views.typical.log flow/top/views.tcl
	$(TOP_PNR_ENV) VIEW_CORNER=fast VIEW_LIB_FILES="$(TOP_FAST_LIBS)" $(PNR) -log $(TOP)/views.fast.log flow/top/views.tcl
	@! grep -E '^\[?(ERROR|Error)' $(TOP)/views.*.log

top-picture: $(TOP)/top.png
$(TOP)/top.png: $(TOP)/final.def
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TOP_LEFS)" DEF_FILE=$< IMAGE_FILE=$@ \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(TOP)/picture.log 2>&1

# the same without the power grid and fill, so that the slices, the spine
# and the buses show
top-overview: $(TOP)/overview.png
$(TOP)/overview.png: $(TOP)/final.def flow/top/overview.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TOP_LEFS)" DEF_FILE=$< IMAGE_FILE=$@ \
	  openroad -no_init -no_splash -exit flow/top/overview.tcl > $(TOP)/overview.log 2>&1

# Flat static IR of the whole engine: the slices' grids and cells are placed
# into the top's layout, every instance draws its power from the virus run
# times the specification's factor, and each rail is fed at the bumps alone.
# OpenROAD solves it, as in the sign-off's own IR check, because the router's
# solver places a macro's current at other points of its supply pins.
TOP_IR_SCALE := 1.25
TOP_IR_LIMIT_PCT := 3.0
TOP_POWER_FILES ?= build/signoff/dcmp_top/power/instances.tsv
TOP_SLICE_POWER_FILES ?= build/signoff/dcmp_slice/power/instances.tsv
TOP_IR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(LEF_DIR)/$(SRAM).lef" \
  STAGE_DIR=$(TOP) IR_SCALE=$(TOP_IR_SCALE) IR_LIMIT_PCT=$(TOP_IR_LIMIT_PCT) \
  TOP_POWER=$(TOP_POWER_FILES) SLICE_POWER=$(TOP_SLICE_POWER_FILES)
IR_SOLVER = openroad -no_init -no_splash -exit -threads $(THREADS)

# Maps share a scale where TOP_IR_MAP_MV is given, else run from zero to the
# worst drop.
TOP_IR_MAP = python3 flow/top/ir_map.py $(TOP)/$(1).png --panel VDD VDD $(TOP)/$(1)_VDD.csv --panel VSS VSS $(TOP)/$(1)_VSS.csv \
  --supply 0.7 --limit-pct $(TOP_IR_LIMIT_PCT) $(if $(TOP_IR_MAP_MV),--scale-mv $(TOP_IR_MAP_MV)) \
  --title "$(1): $(TOP_IR_SCALE) x virus power, typical corner, 0.7 V; power of $(TOP_POWER_FILES), $(TOP_SLICE_POWER_FILES)"

# A hot spot is a 10 um square at twice the median drop of its rail and
# level, or more (the specification's IR section).
TOP_IR_SPOT_FACTOR := 2.0

top-flat-ir: $(TOP)/flat_ir.txt
$(TOP)/flat_ir.txt: $(TOP)/stamp/flat_ir
	python3 flow/top/flatten.py $(TOP)/final.def $(TOP_SLICE_DEF) $(TOP)/flat.def $(CELL_LEFS) $(LEF_DIR)/$(SRAM).lef
	$(TOP_IR_ENV) FLAT_DEF=$(TOP)/flat.def IR_NAME=flat_ir \
	  $(IR_SOLVER) -log $(TOP)/flat_ir.log flow/top/flat_ir.tcl
	@! grep -E '^\[?(ERROR|Error)' $(TOP)/flat_ir.log
	python3 flow/top/hot_spots.py $(TOP)/final.def $(TOP_SLICE_DEF) flat_ir $(TOP) $(TOP_POWER_FILES) \
	  $(TOP_SLICE_POWER_FILES) --factor $(TOP_IR_SPOT_FACTOR) > $(TOP)/flat_ir_spots.txt
	$(call TOP_IR_MAP,flat_ir) --spots $(TOP)/flat_ir_spots.tsv

# Each hot spot of an earlier flat analysis before and after, on one scale:
# IR_BEFORE_DIR holds that analysis's flat_ir_VDD.csv, flat_ir_VSS.csv and
# flat_ir_spots.tsv, this build's the maps after. The pictures go to
# IR_SPOT_MAPS.
IR_BEFORE_DIR ?=
IR_SPOT_MAPS ?= doc/images/hot_spots
.PHONY: top-ir-spot-maps
top-ir-spot-maps: $(TOP)/flat_ir.txt
	@test -n "$(IR_BEFORE_DIR)" || { echo "top-ir-spot-maps: give IR_BEFORE_DIR"; exit 1; }
	rm -f $(IR_SPOT_MAPS)/*.png
	python3 flow/top/spot_maps.py $(IR_BEFORE_DIR) $(TOP) $(IR_SPOT_MAPS) \
	  --title-before "$(IR_BEFORE_TITLE)" --title-after "$(IR_AFTER_TITLE)" --limit-pct $(TOP_IR_LIMIT_PCT)
IR_BEFORE_TITLE ?= before
IR_AFTER_TITLE ?= after

# The same analysis with three bump columns of every four taken away from each
# rail must fail.
top-flat-ir-fault: $(TOP)/flat_ir.txt
	if $(TOP_IR_ENV) FLAT_DEF=$(TOP)/flat.def IR_NAME=flat_ir_fault IR_DROP_BUMPS=4 \
	  $(IR_SOLVER) -log $(TOP)/flat_ir_fault.log flow/top/flat_ir.tcl; then \
	  echo "flat IR passed with a quarter of the bumps"; exit 1; fi
	grep -E '^FAIL ' $(TOP)/flat_ir_fault.log

# The flat IR analysis reads the top's power from its sign-off run, so it is
# a step of its own after that run (make signoff), not part of the layout.
top: $(TOP)/final.gds $(TOP)/top.png $(TOP_VIEWS)
