FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOME PLATFORM_DIR

BUILD ?= build
LANES ?=
YOSYS ?= yosys
OPENROAD ?= openroad -threads 4 -no_init -exit
SIGNOFF ?= signoff

slice := $(BUILD)/cre_slice
top := $(BUILD)/cre_top

COMMON_RTL ?= $(sort $(wildcard rtl/common/*.sv))
SLICE_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))

# The top is built against the slice's abstract and timing views, taken from this stage.
SLICE_VIEW_STAGE ?= 3_place
slice_lef := $(slice)/views/cre_slice.lef
slice_libs := $(slice)/views/cre_slice_SS.lib $(slice)/views/cre_slice_TT.lib $(slice)/views/cre_slice_FF.lib

# scripts read by each stage besides its own
common_scripts := flow/scripts/libraries.tcl flow/scripts/checks.tcl
floorplan_scripts = $(common_scripts) flow/scripts/scan_swap.tcl flow/scripts/$(1).floorplan.tcl \
	flow/scripts/$(1).pins.tcl flow/scripts/$(1).pdn.tcl
place_scripts = $(common_scripts) flow/scripts/rc.tcl flow/scripts/scan_stitch.tcl flow/scripts/$(1).pins.tcl
views_scripts = $(common_scripts) flow/scripts/rc.tcl

.PHONY: all slice-synth slice-floorplan slice-place slice-views top-synth top-floorplan top-place \
	ci-flow check-floorplan early-slice early-top model FORCE
.DELETE_ON_ERROR:

all: top-place

slice-synth: $(slice)/1_synth.v
slice-floorplan: $(slice)/2_floorplan.odb
slice-place: $(slice)/3_place.odb
slice-views: $(slice_lef) $(slice_libs)
top-synth: $(top)/1_synth.v
top-floorplan: $(top)/2_floorplan.odb
top-place: $(top)/3_place.odb

# The flow through placement of the slice, which stops on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply.
ci-flow: $(slice)/3_place.odb

CHECK_SETTINGS ?= flow/settings/cre_slice.tcl
check-floorplan: $(slice)/3_place.odb
	env LEVEL=cre_slice ODB=$< SETTINGS=$(CHECK_SETTINGS) $(OPENROAD) flow/scripts/check_floorplan.tcl

early-slice: $(slice)/3_place.odb
	$(SIGNOFF) run signoff/cre_slice.toml --early $<

early-top: $(top)/3_place.odb
	$(SIGNOFF) run signoff/cre_top.toml --early $<

model:
	$(MAKE) -C model

# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes,
# so a stage is redone when the content of its inputs changes, not their dates.
%.hash: FORCE
	@mkdir -p $(@D)
	@{ echo '$(hash_values)'; sha1sum $(hash_inputs); } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# run LOG,COMMAND: the stage's log and its time in reports/times.txt
define run
	@mkdir -p $(@D)/reports
	@echo "$(@F)"
	@start=$$(date +%s); \
	if $(2) > $(1) 2>&1; then \
		echo "$(@F) $$(( $$(date +%s) - start )) s" >> $(@D)/reports/times.txt; \
	else \
		tail -n 40 $(1); echo "$(@F) failed, see $(1)"; exit 1; \
	fi
endef

# synthesis LEVEL,RTL
define synthesis
$(BUILD)/$(1)/1_synth.hash: private hash_inputs = $(2) flow/scripts/synth.tcl flow/scripts/libraries.tcl flow/settings/$(1).tcl
$(BUILD)/$(1)/1_synth.hash: private hash_values = LANES=$(LANES)
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.hash
	$$(call run,$$(@D)/1_synth.log,env LEVEL=$(1) OUT_DIR=$$(@D) LANES=$(LANES) RTL_FILES="$(2)" $(YOSYS) -c flow/scripts/synth.tcl)
	@cat $$(@D)/reports/1_synth_cells.txt
endef

# stage LEVEL,NAME,INPUT,SCRIPT,BLOCK_LEFS,BLOCK_LIBS,OTHER_SCRIPTS
define stage
$(BUILD)/$(1)/$(2).hash: private hash_inputs = $(BUILD)/$(1)/$(3) $(5) $(6) flow/scripts/$(4) $(7) flow/settings/$(1).tcl flow/sdc/$(1).func.sdc
$(BUILD)/$(1)/$(2).hash: private hash_values =
$(BUILD)/$(1)/$(2).hash: $(BUILD)/$(1)/$(3) $(5) $(6)
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).hash
	$$(call run,$$(@D)/$(2).log,env LEVEL=$(1) OUT_DIR=$$(@D) BLOCK_LEFS="$(5)" BLOCK_LIBS="$(6)" $(OPENROAD) flow/scripts/$(4))
endef

$(eval $(call synthesis,cre_slice,$(SLICE_RTL)))
$(eval $(call stage,cre_slice,2_floorplan,1_synth.v,floorplan.tcl,,,$(call floorplan_scripts,cre_slice)))
$(eval $(call stage,cre_slice,3_place,2_floorplan.odb,place.tcl,,,$(call place_scripts,cre_slice)))

# Each timing view is written in a session of its own, since with several corners loaded
# every view would get the slow corner's clock-to-output.
$(slice)/views.hash: private hash_inputs = $(slice)/$(SLICE_VIEW_STAGE).odb flow/scripts/views.tcl $(views_scripts) flow/sdc/cre_slice.func.sdc
$(slice)/views.hash: private hash_values =
$(slice)/views.hash: $(slice)/$(SLICE_VIEW_STAGE).odb
$(slice)/views/cre_slice_%.lib: $(slice)/views.hash
	$(call run,$(slice)/views_$*.log,env LEVEL=cre_slice OUT_DIR=$(slice) STAGE=$(SLICE_VIEW_STAGE) CORNER=$* $(OPENROAD) flow/scripts/views.tcl)
$(slice_lef): $(slice)/views/cre_slice_SS.lib

$(eval $(call synthesis,cre_top,$(TOP_RTL)))
$(eval $(call stage,cre_top,2_floorplan,1_synth.v,floorplan.tcl,$(slice_lef),$(slice)/views/cre_slice_SS.lib,$(call floorplan_scripts,cre_top)))
$(eval $(call stage,cre_top,3_place,2_floorplan.odb,place.tcl,$(slice_lef),$(slice)/views/cre_slice_SS.lib,$(call place_scripts,cre_top)))

-include tb/xcheck.mk
include flow/targets.mk

.PHONY: ci picture
ci:
	bash tests/ci.sh

# The layout picture of the placed slice, rendered by KLayout from a DEF of the database.
PYTHON_EXE ?= python3
picture: $(slice)/3_place.odb
	@mkdir -p $(slice)/picture doc/images
	echo "read_db $<; write_def $(slice)/picture/3_place.def" | $(OPENROAD) > $(slice)/picture/def.log
	$(PYTHON_EXE) flow/scripts/layout_picture.py $(slice)/picture/3_place.def doc/images/cre_slice_place.png 300 680 $(PLATFORM_DIR)/lef
