FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOME PLATFORM_DIR

BUILD ?= build
LANES ?=
YOSYS ?= yosys
OPENROAD ?= openroad -threads 4 -no_init -exit
# Thread counts of each level's stages, pinned, since the tools' results depend on them. The
# top's floorplan and placement (place-15) ran on four.
THREADS_cre_slice ?= 8
THREADS_cre_top ?= 8
THREADS_cre_top_2_floorplan ?= 4
THREADS_cre_top_3_place ?= 4
# The top's detailed route runs alone on the machine's cores (route-4-top onward).
THREADS_cre_top_5_2_route ?= 14
# The top's routed-database ECO routes every net again (eco_route_all), as long as a detailed route.
THREADS_cre_top_5_3_eco ?= 14
# and so do the kit update's replacement and repair steps (kit_route_all)
THREADS_cre_top_5_3_kit ?= 14
THREADS_cre_top_5_4_kit ?= 14
stage_openroad = openroad -threads $(or $(THREADS_$(1)_$(2)),$(THREADS_$(1))) -no_init -exit
SIGNOFF ?= signoff

slice := $(BUILD)/cre_slice
top := $(BUILD)/cre_top

COMMON_RTL ?= $(sort $(wildcard rtl/common/*.sv))
SLICE_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))

# The top is built against the slice's abstract and timing views, taken from this stage.
SLICE_VIEW_STAGE ?= 6_final
slice_lef := $(slice)/views/cre_slice.lef
slice_libs := $(slice)/views/cre_slice_SS.lib $(slice)/views/cre_slice_TT.lib $(slice)/views/cre_slice_FF.lib

PYTHON_EXE ?= python3
lef_dir := $(PLATFORM_DIR)/lef
tech_lef := $(lef_dir)/asap7_tech_1x_201209.lef
cell_lefs := $(foreach flavour,L R SL,$(lef_dir)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
macro_lefs := $(foreach name,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(lef_dir)/$(name).lef)
cell_gds := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# scripts read by each stage besides its own
common_scripts := flow/scripts/libraries.tcl flow/scripts/checks.tcl
floorplan_scripts = $(common_scripts) flow/scripts/scan_swap.tcl flow/scripts/$(1).floorplan.tcl \
	flow/scripts/$(1).pins.tcl flow/scripts/$(1).pdn.tcl
place_scripts = $(common_scripts) flow/scripts/rc.tcl flow/scripts/scan_stitch.tcl flow/scripts/$(1).pins.tcl \
	flow/scripts/place_spread.tcl
views_scripts = $(common_scripts) flow/scripts/rc.tcl
later_scripts = $(common_scripts) flow/scripts/rc.tcl flow/scripts/reports.tcl flow/scripts/repair.tcl \
	flow/settings/$(1).route.tcl

.PHONY: all slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-eco slice-final \
	slice-gds slice-views slice-handoff top-synth top-floorplan top-place top-final top-handoff \
	ci-flow check-floorplan check-floorplan-top early-slice early-top power-sources model merge-proof FORCE
.DELETE_ON_ERROR:

all: top-place

slice-synth: $(slice)/1_synth.v
slice-floorplan: $(slice)/2_floorplan.odb
slice-place: $(slice)/3_place.odb
slice-cts: $(slice)/4_cts.odb
slice-grt: $(slice)/5_1_grt.odb
slice-route: $(slice)/5_2_route.odb
slice-eco: $(slice)/5_3_eco.odb
slice-final: $(slice)/6_final.odb $(slice)/6_final.sdc $(slice)/6_final.gds
slice-gds: $(slice)/6_final.gds
slice-views: $(slice_lef) $(slice_libs)
top-synth: $(top)/1_synth.v
top-floorplan: $(top)/2_floorplan.odb
top-place: $(top)/3_place.odb
top-final: $(top)/6_final.odb $(top)/6_final.sdc $(top)/6_final.gds

# The flow through placement of the slice, which stops on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply.
ci-flow: $(slice)/3_place.odb

CHECK_SETTINGS ?= flow/settings/cre_slice.tcl
check-floorplan: $(slice)/3_place.odb
	env LEVEL=cre_slice ODB=$< SETTINGS=$(CHECK_SETTINGS) $(OPENROAD) flow/scripts/check_floorplan.tcl

# the same for the top, on its placement (outside CI, which does not build the slice's views)
CHECK_SETTINGS_TOP ?= flow/settings/cre_top.tcl
check-floorplan-top: $(top)/3_place.odb
	env LEVEL=cre_top ODB=$< SETTINGS=$(CHECK_SETTINGS_TOP) $(OPENROAD) flow/scripts/check_floorplan.tcl

early-slice: $(slice)/3_place.odb
	$(SIGNOFF) run signoff/cre_slice.toml --early $<

early-top: $(top)/3_place.odb
	$(SIGNOFF) run signoff/cre_top.toml --early $<

model:
	$(MAKE) -C model

# equivalence of the merge with its form before the gate enables were registered (about 10 minutes)
merge-proof:
	formal/merge_proof.sh $(BUILD)/formal/merge

# feed points of the top's grid, written from its floorplan for the sign-off configuration
power-sources: $(top)/2_floorplan.odb flow/scripts/power_sources.tcl
	env LEVEL=cre_top OUT_DIR=$(top) $(OPENROAD) flow/scripts/power_sources.tcl

# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes,
# so a stage is redone when the content of its inputs changes, not their dates.
%.hash: FORCE
	@mkdir -p $(@D)
	@{ echo '$(hash_values)'; sha1sum $(hash_inputs); } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# extraction LEVEL,STAGE: parasitics of a routed stage, one file a corner
define extraction
$(BUILD)/$(1)/$(2)_TT.spef $(BUILD)/$(1)/$(2)_FF.spef: $(BUILD)/$(1)/$(2)_SS.spef
$(BUILD)/$(1)/$(2)_SS.spef: $(BUILD)/$(1)/$(2).odb flow/scripts/extract.tcl flow/scripts/net_names.tcl
	$$(call run,$$(@D)/$(2)_extract.log,env OUT_DIR=$$(@D) STAGE=$(2) CORNERS="SS TT FF" $(OPENROAD) flow/scripts/extract.tcl)
endef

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
	$$(call run,$$(@D)/$(2).log,env LEVEL=$(1) OUT_DIR=$$(@D) INPUT=$(3) BLOCK_LEFS="$(5)" BLOCK_LIBS="$(6)" $(call stage_openroad,$(1),$(2)) flow/scripts/$(4))
endef

# With ECO=0 the final stage takes the routed database as it is, for when the ECO's detailed
# route cannot finish.
# ECO_LEVEL sets it for one level alone (ECO_cre_top=0 leaves the slice's final stage as it is).
ECO ?= 1
ECO_cre_slice ?= $(ECO)
ECO_cre_top ?= $(ECO)
final_input = $(if $(filter 0,$(ECO_$(1))),5_2_route.odb,5_3_eco.odb)

# later_stages LEVEL,BLOCK_LEFS,BLOCK_LIBS,BLOCK_GDS: clock tree to GDS, the final report and the
# level's views. The ECO runs on the routed database and passes it on unchanged when nothing is
# left to repair.
define later_stages
$(eval $(call stage,$(1),4_cts,3_place.odb,cts.tcl,$(2),$(3),$(call later_scripts,$(1)) flow/scripts/leaf_balance.tcl flow/scripts/strip_trees.tcl flow/scripts/scan_reorder.tcl flow/scripts/detour.tcl))
$(eval $(call stage,$(1),5_1_grt,4_cts.odb,global_route.tcl,$(2),$(3),$(call later_scripts,$(1)) flow/scripts/detour.tcl))
$(eval $(call stage,$(1),5_2_route,5_1_grt.odb,detail_route.tcl,$(2),$(3),$(call later_scripts,$(1))))
$(eval $(call extraction,$(1),5_2_route))
$(eval $(call stage,$(1),5_3_eco,5_2_route.odb,eco.tcl,$(2),$(3),$(call later_scripts,$(1)) flow/scripts/eco_route.tcl flow/scripts/net_names.tcl))
$(BUILD)/$(1)/5_3_eco.hash: $(BUILD)/$(1)/5_2_route_SS.spef
$(eval $(call stage,$(1),6_final,$(call final_input,$(1)),final.tcl,$(2),$(3),$(call later_scripts,$(1)) flow/scripts/net_names.tcl))
$(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v: $(BUILD)/$(1)/6_final.odb
$(eval $(call extraction,$(1),6_final))

$(BUILD)/$(1)/6_final.sdc: $(BUILD)/$(1)/6_final_SS.spef flow/scripts/final_report.tcl $(call later_scripts,$(1)) \
		flow/settings/$(1).tcl flow/sdc/$(1).func.sdc
	$$(call run,$$(@D)/6_final_report.log,env LEVEL=$(1) OUT_DIR=$$(@D) BLOCK_LIBS="$(3)" $(OPENROAD) flow/scripts/final_report.tcl)
	@head -n 6 $$(@D)/reports/6_final_timing.txt

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.def flow/scripts/gds.py
	$$(call run,$$(@D)/6_final_gds.log,$(PYTHON_EXE) flow/scripts/gds.py $(1) $$< $$@ \
		$(PLATFORM_DIR)/KLayout/asap7.lyt $$(@D)/gds "$(tech_lef) $(cell_lefs) $(macro_lefs) $(2)" \
		"$(cell_gds) $(4)" 'fakeram.*')

# Each timing view is written in a session of its own, since with several corners loaded
# every view would get the slow corner's clock-to-output.
# The final stage's parasitics are named outright: a wildcard, taken as make starts, left them out
# of the stamp in a run that built them, and the next run wrote the views again.
$(BUILD)/$(1)/views.hash: private hash_inputs = $(BUILD)/$(1)/$(SLICE_VIEW_STAGE).odb flow/scripts/views.tcl \
	$(views_scripts) flow/sdc/$(1).func.sdc $(if $(filter 6_final,$(SLICE_VIEW_STAGE)),$(BUILD)/$(1)/6_final_SS.spef)
$(BUILD)/$(1)/views.hash: private hash_values =
$(BUILD)/$(1)/views.hash: $(BUILD)/$(1)/$(SLICE_VIEW_STAGE).odb \
	$(if $(filter 6_final,$(SLICE_VIEW_STAGE)),$(BUILD)/$(1)/6_final_SS.spef)
$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/views.hash
	$$(call run,$$(@D)/../views_$$*.log,env LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) STAGE=$(SLICE_VIEW_STAGE) CORNER=$$* BLOCK_LIBS="$(3)" $(OPENROAD) flow/scripts/views.tcl)
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/$(1)_SS.lib
endef

$(eval $(call synthesis,cre_slice,$(SLICE_RTL)))
$(eval $(call stage,cre_slice,2_floorplan,1_synth.v,floorplan.tcl,,,$(call floorplan_scripts,cre_slice)))
$(eval $(call stage,cre_slice,3_place,2_floorplan.odb,place.tcl,,,$(call place_scripts,cre_slice)))
$(eval $(call later_stages,cre_slice,,,))

$(eval $(call synthesis,cre_top,$(TOP_RTL)))
$(eval $(call stage,cre_top,2_floorplan,1_synth.v,floorplan.tcl,$(slice_lef),$(slice_libs),$(call floorplan_scripts,cre_top)))
$(eval $(call stage,cre_top,3_place,2_floorplan.odb,place.tcl,$(slice_lef),$(slice_libs),$(call place_scripts,cre_top)))
$(eval $(call later_stages,cre_top,$(slice_lef),$(slice_libs),$(slice)/6_final.gds))

-include tb/xcheck.mk
include tb/slice_bench.mk
include tb/pool_bench.mk
include flow/targets.mk
include flow/eco.mk
include flow/handoff.mk

.PHONY: handoff handoff-manifest handoff-frozen-cre_slice handoff-frozen-cre_top handoff-eco-cre_slice handoff-eco-cre_top

.PHONY: ci picture signoff
ci:
	bash tests/ci.sh

# Both levels from the RTL to GDS and hand-off views, each followed by its sign-off (the slice
# first, since the top's levels check reads its report), then the targets that signoff does not
# measure, then the kit-update ECO of each level (the slice first, since the top's is built on the
# post-ECO slice) with its hand-off folder and sign-off, and the hand-off manifest of all four
# folders. Every step runs whatever the steps before it gave, so that a level whose build stops
# leaves the other level's sign-off standing; a sign-off or target whose files were not built
# fails on them. The whole fails when any step fails, and names the steps that failed.
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory slice-handoff slice-views || failed="$$failed cre_slice-build"; \
	$(SIGNOFF) run signoff/cre_slice.toml || failed="$$failed cre_slice"; \
	$(MAKE) --no-print-directory top-handoff || failed="$$failed cre_top-build"; \
	$(SIGNOFF) run signoff/cre_top.toml || failed="$$failed cre_top"; \
	$(MAKE) --no-print-directory targets || failed="$$failed targets"; \
	$(MAKE) --no-print-directory eco-report-cre_slice handoff-eco-cre_slice || failed="$$failed eco-cre_slice"; \
	$(SIGNOFF) run signoff/cre_slice_eco.toml || failed="$$failed cre_slice_eco"; \
	$(MAKE) --no-print-directory eco-report-cre_top handoff-eco-cre_top || failed="$$failed eco-cre_top"; \
	$(SIGNOFF) run signoff/cre_top_eco.toml || failed="$$failed cre_top_eco"; \
	$(MAKE) --no-print-directory handoff-manifest || failed="$$failed handoff-manifest"; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi

# Layout pictures of the placed and the routed slice, rendered by KLayout from DEFs of its
# databases, and the top's placement density. The top's routed picture, drawn by OpenROAD, and its
# congestion map have targets of their own, for a top that the flow has routed.
picture: doc/images/cre_slice_place.png doc/images/cre_slice_route.png doc/images/cre_top_place.png

# overflow left by the top's global route, over the die and its macros
doc/images/cre_top_congestion.png: $(top)/5_1_grt.odb flow/scripts/congestion_picture.py flow/scripts/macro_boxes.tcl
	@mkdir -p doc/images
	env ODB=$< OUT=$(top)/reports/5_1_grt_boxes.txt $(OPENROAD) flow/scripts/macro_boxes.tcl > $(top)/reports/5_1_grt_boxes.log
	report=$(top)/reports/5_1_grt_congestion.rpt; [ -f $$report ] || report=none; \
	python3 flow/scripts/congestion_picture.py $(top)/reports/5_1_grt_boxes.txt $$report $@

doc/images/cre_slice_place.png: $(slice)/3_place.odb flow/scripts/layout_picture.py
	@mkdir -p $(slice)/picture doc/images
	echo "read_db $<; write_def $(slice)/picture/3_place.def" | $(OPENROAD) > $(slice)/picture/def.log
	$(PYTHON_EXE) flow/scripts/layout_picture.py $(slice)/picture/3_place.def $@ 300 680 $(PLATFORM_DIR)/lef

doc/images/cre_slice_route.png: $(slice)/6_final.def flow/scripts/layout_picture.py
	@mkdir -p doc/images
	$(PYTHON_EXE) flow/scripts/layout_picture.py $< $@ 300 680 $(PLATFORM_DIR)/lef

# the top's placement density (OpenROAD's heat map: the share of each tile that cells cover)
doc/images/cre_top_place.png: $(top)/3_place.odb flow/scripts/layout_image.tcl
	@mkdir -p doc/images
	env ODB=$< PNG=$@ RESOLUTION=0.5 HEAT_MAP="Placement Density" QT_QPA_PLATFORM=offscreen $(OPENROAD) \
		flow/scripts/layout_image.tcl > $(top)/reports/picture_place.log 2>&1

# The top's routed picture comes from OpenROAD's own renderer, which can leave the power grid out.
doc/images/cre_top_route.png: $(top)/6_final.odb flow/scripts/layout_image.tcl
	@mkdir -p doc/images
	env ODB=$< PNG=$@ RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/scripts/layout_image.tcl > $(top)/reports/picture.log 2>&1
