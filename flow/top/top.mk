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

# slice views from the slice flow
TOP_SLICE_LEF ?= build/slice/dcmp_slice.lef
TOP_SLICE_LIB ?= build/slice/dcmp_slice.slow.lib

TOP_LIBS = $(SLOW_LIBS) $(TOP_SLICE_LIB)
TOP_LEFS = $(TECH_LEF) $(CELL_LEFS) $(TOP_SLICE_LEF)

IN_top_synth = $(TOP_RTL_F) $(TOP_RTL) tools/synth.tcl $(TOP_FUNC_SDC) $(TOP_SCAN_SDC) $(TOP_SLICE_LIB)
IN_top_floorplan = $(TOP)/synth.v flow/top/floorplan.tcl $(TOP_FUNC_SDC) $(TOP_SCAN_SDC) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB)
IN_top_pins = $(TOP)/floorplan.odb flow/top/pins.tcl
IN_top_pdn = $(TOP)/pins.odb flow/top/pdn.tcl flow/top/bump_array.tcl
IN_top_bumps = $(TOP)/pdn.odb flow/top/bumps.tcl flow/top/bump_array.tcl
IN_top_place = $(TOP)/pdn.odb flow/top/place.tcl

# content stamp of each stage's inputs and settings
$(TOP)/stamp/%: FORCE $$(IN_top_$$*)
	@mkdir -p $(@D)
	@{ sha256sum $(IN_top_$*); echo '$(TOP_LIBS) $(TOP_LEFS) $(DONT_USE) $(THREADS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

TOP_PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES="$(TOP_LIBS)" LEF_FILES="$(TOP_LEFS)" \
  SDC_FILE=$(TOP_FUNC_SDC) STAGE_DIR=$(TOP) TOP=$(TOP_NAME) DONT_USE="$(DONT_USE)"

define top_stage
	$(TOP_PNR_ENV) $(PNR) -log $(TOP)/$(1).log flow/top/$(1).tcl
	@! grep -E '^\[?(ERROR|Error)' $(TOP)/$(1).log
endef

.PHONY: top-synth top-floorplan top-pdn top-place

top-synth: $(TOP)/synth.v
$(TOP)/synth.v: $(TOP)/stamp/synth
	@[ -f $(TOP_RTL_F) ] || { echo "no top file list $(TOP_RTL_F)"; exit 1; }
	SYNTH_TOP=$(TOP_NAME) SYNTH_FILELIST=$(TOP_RTL_F) SYNTH_LIBS="$(TOP_LIBS)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_SDC=$(TOP_FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_MACROS=dcmp_slice SYNTH_OUT=$(TOP) SYNTH_NETLIST=$@.tmp SYNTH_MAX_SLVT_PCT=$(MAX_SLVT_PCT) \
	THREADS=$(THREADS) $(SYNTH) 2>&1 | tee $(TOP)/synth.log
	mv $@.tmp $@

top-floorplan: $(TOP)/pins.odb
$(TOP)/floorplan.odb: $(TOP)/stamp/floorplan
	$(call top_stage,floorplan)

$(TOP)/pins.odb: $(TOP)/stamp/pins
	$(call top_stage,pins)

top-pdn: $(TOP)/bumps.toml
$(TOP)/pdn.odb: $(TOP)/stamp/pdn
	$(call top_stage,pdn)

# bump feed points for the sign-off configuration's [power] sources
$(TOP)/bumps.toml: $(TOP)/stamp/bumps
	$(call top_stage,bumps)

top-place: $(TOP)/place.odb
$(TOP)/place.odb: $(TOP)/stamp/place
	$(call top_stage,place)
