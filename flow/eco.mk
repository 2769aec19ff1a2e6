# Kit update by ECO, from each level's frozen routed database. Everything is written under
# $(BUILD)/eco. The frozen databases, netlists and views are read here and never made: they
# enter the stamps by their content only, so that no rule of the main flow is started from here.

eco := $(BUILD)/eco
kit := $(eco)/kit

# pitch walk: capacitance factor of each routing layer
PITCH_WALK := M1=1.12 M2=1.12 M3=1.12 M4=1.06 M5=1.06
# share of a level's instances that the ECO may change
ECO_CHANGE_LIMIT := 0.10

kit_liberty := $(foreach flavour,LVT RVT SLVT,$(foreach group,AO_$(flavour)_TT_nldm_211120.lib.gz \
	INVBUF_$(flavour)_TT_nldm_220122.lib.gz OA_$(flavour)_TT_nldm_211120.lib.gz \
	SEQ_$(flavour)_TT_nldm_220123.lib SIMPLE_$(flavour)_TT_nldm_211120.lib.gz,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
kit_files := $(kit)/banned_cells.txt $(kit)/replacements.txt $(kit)/setRC.tcl $(kit)/rcx_patterns.rules
kit_script := $(PYTHON_EXE) flow/scripts/eco_kit.py

.PHONY: eco-kit $(foreach level,cre_slice cre_top,eco-$(level) eco-views-$(level) eco-count-$(level) eco-report-$(level))

eco-kit: $(kit)/derived_kit.txt

# Banned cells from the Liberty's functions, their replacements checked by truth table, and the
# layer RC and extraction rules with the pitch walk, compared layer by layer with the installed ones.
$(kit)/kit.hash: private hash_inputs = flow/scripts/eco_kit.py flow/scripts/report_cells.py \
	flow/scripts/libraries.tcl $(kit_liberty) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(tech_lef)
$(kit)/kit.hash: private hash_values = PITCH_WALK=$(PITCH_WALK)
$(kit)/derived_kit.txt: $(kit)/kit.hash
	$(call run,$(kit)/kit.log,{ \
		$(kit_script) banned --liberty $(kit_liberty) --out $(kit)/banned_cells.txt && \
		$(kit_script) banned --liberty $(kit_liberty) --check $(kit)/banned_cells.txt && \
		$(kit_script) replacements --liberty $(kit_liberty) --banned $(kit)/banned_cells.txt \
			--dont-use-from flow/scripts/libraries.tcl --out $(kit)/replacements.txt && \
		$(kit_script) rc --installed $(PLATFORM_DIR)/setRC.tcl --scale "$(PITCH_WALK)" --out $(kit)/setRC.tcl && \
		$(kit_script) rules --installed $(PLATFORM_DIR)/rcx_patterns.rules --tech-lef $(tech_lef) \
			--scale "$(PITCH_WALK)" --out $(kit)/rcx_patterns.rules && \
		$(kit_script) compare --installed-rc $(PLATFORM_DIR)/setRC.tcl --derived-rc $(kit)/setRC.tcl \
			--installed-rules $(PLATFORM_DIR)/rcx_patterns.rules --derived-rules $(kit)/rcx_patterns.rules \
			--scale "$(PITCH_WALK)" --tech-lef $(tech_lef) --report $(kit)/derived_kit.txt; })
	@cat $(kit)/derived_kit.txt
$(kit_files): $(kit)/derived_kit.txt

# eco_step LEVEL,NAME,OUTPUT,HASH_INPUTS,PREREQUISITES,COMMAND: one stamped step whose log is NAME.log
define eco_step
$(eco)/$(1)/$(2).hash: private hash_inputs = $(4)
$(eco)/$(1)/$(2).hash: private hash_values =
$(eco)/$(1)/$(2).hash: $(5)
$(3): $(eco)/$(1)/$(2).hash
	$$(call run,$(eco)/$(1)/$(2).log,$(6))
endef

# extraction LEVEL,NAME,ODB,RULES,PREREQUISITES: NAME_CORNER.spef, one file a corner
define eco_extraction
$(eco)/$(1)/$(2)_TT.spef $(eco)/$(1)/$(2)_FF.spef: $(eco)/$(1)/$(2)_SS.spef
$(call eco_step,$(1),$(2)_extract,$(eco)/$(1)/$(2)_SS.spef,$(3) $(4) flow/scripts/eco_extract.tcl,$(5),\
	env OUT_DIR=$(eco)/$(1) NAME=$(2) ODB=$(3) RULES=$(4) CORNERS="SS TT FF" $(OPENROAD) flow/scripts/eco_extract.tcl)
endef

# eco_count LEVEL: cells added, removed, resized and moved against the frozen database, nets
# routed again, and banned cells left, which fail it
define eco_count
mkdir -p $(eco)/$(1)/reports; \
	env ODB=$(eco)/$(1)/6_final.odb START_ODB=$(BUILD)/$(1)/6_final.odb BANNED=$(kit)/banned_cells.txt \
		CHANGE_LIMIT=$(ECO_CHANGE_LIMIT) REPORT=$(eco)/$(1)/reports/count.txt \
		$(OPENROAD) flow/scripts/eco_count.tcl > $(eco)/$(1)/reports/count.log 2>&1; \
	count_status=$$$$?; cat $(eco)/$(1)/reports/count.txt || tail -n 20 $(eco)/$(1)/reports/count.log; \
	test $$$$count_status = 0
endef

# The replacement and repair steps route, and run on the level's pinned thread count (Makefile).
# eco_level LEVEL,FROZEN_BLOCK_LIBS,BLOCK_LEFS,BLOCK_LIBS,BLOCK_GDS: the ECO of one level. The
# frozen database is timed on the installed rules and RC (before the update) and on the derived
# ones (after it). 5_3_kit replaces the banned cells and routes their nets, 5_4_kit repairs
# timing on the parasitics extracted from that route, and the final stage, extraction, views and
# GDS follow the main flow's, on the derived rules.
define eco_level
$(eval frozen_odb_$(1) := $(BUILD)/$(1)/6_final.odb)
$(eval level_scripts_$(1) := $(call later_scripts,$(1)) flow/settings/$(1).tcl flow/sdc/$(1).func.sdc)

$(eval $(call eco_extraction,$(1),frozen_installed,$(frozen_odb_$(1)),$(PLATFORM_DIR)/rcx_patterns.rules,))
$(eval $(call eco_extraction,$(1),frozen_derived,$(frozen_odb_$(1)),$(kit)/rcx_patterns.rules,$(kit)/rcx_patterns.rules))

$(eval $(call eco_step,$(1),frozen_installed_timing,$(eco)/$(1)/frozen_installed_timing.txt,\
	$(frozen_odb_$(1)) $(foreach corner,SS TT FF,$(eco)/$(1)/frozen_installed_$(corner).spef) $(2) \
	flow/scripts/eco_timing.tcl $(level_scripts_$(1)),\
	$(foreach corner,SS TT FF,$(eco)/$(1)/frozen_installed_$(corner).spef),\
	env LEVEL=$(1) OUT_DIR=$(eco)/$(1) NAME=frozen_installed ODB=$(frozen_odb_$(1)) RC_SCRIPT=flow/scripts/rc.tcl \
		BLOCK_LIBS="$(2)" $(OPENROAD) flow/scripts/eco_timing.tcl))

$(eval $(call eco_step,$(1),frozen_derived_timing,$(eco)/$(1)/frozen_derived_timing.txt,\
	$(frozen_odb_$(1)) $(foreach corner,SS TT FF,$(eco)/$(1)/frozen_derived_$(corner).spef) $(4) \
	$(kit)/setRC.tcl flow/scripts/eco_rc.tcl flow/scripts/eco_timing.tcl $(level_scripts_$(1)),\
	$(foreach corner,SS TT FF,$(eco)/$(1)/frozen_derived_$(corner).spef) $(kit)/setRC.tcl $(4),\
	env LEVEL=$(1) OUT_DIR=$(eco)/$(1) NAME=frozen_derived ODB=$(frozen_odb_$(1)) KIT_DIR=$(kit) \
		RC_SCRIPT=flow/scripts/eco_rc.tcl BLOCK_LIBS="$(4)" $(OPENROAD) flow/scripts/eco_timing.tcl))

$(eval $(call eco_step,$(1),5_3_kit,$(eco)/$(1)/5_3_kit.odb,\
	$(frozen_odb_$(1)) $(foreach corner,SS TT FF,$(eco)/$(1)/frozen_derived_$(corner).spef) $(kit_files) \
	$(3) $(4) flow/scripts/eco_kit.tcl flow/scripts/eco_route.tcl flow/scripts/eco_rc.tcl $(level_scripts_$(1)),\
	$(foreach corner,SS TT FF,$(eco)/$(1)/frozen_derived_$(corner).spef) $(kit_files) $(3) $(4),\
	env LEVEL=$(1) OUT_DIR=$(eco)/$(1) FROZEN_ODB=$(frozen_odb_$(1)) KIT_DIR=$(kit) BLOCK_LEFS="$(3)" \
		BLOCK_LIBS="$(4)" $(call stage_openroad,$(1),5_3_kit) flow/scripts/eco_kit.tcl))
$(eco)/$(1)/frozen_except.toml: $(eco)/$(1)/5_3_kit.odb

$(eval $(call eco_extraction,$(1),5_3_kit,$(eco)/$(1)/5_3_kit.odb,$(kit)/rcx_patterns.rules,\
	$(eco)/$(1)/5_3_kit.odb $(kit)/rcx_patterns.rules))

$(eval $(call eco_step,$(1),5_4_kit,$(eco)/$(1)/5_4_kit.odb,\
	$(eco)/$(1)/5_3_kit.odb $(foreach corner,SS TT FF,$(eco)/$(1)/5_3_kit_$(corner).spef) $(kit_files) \
	$(3) $(4) flow/scripts/eco_repair.tcl flow/scripts/eco_route.tcl flow/scripts/eco_rc.tcl $(level_scripts_$(1)),\
	$(foreach corner,SS TT FF,$(eco)/$(1)/5_3_kit_$(corner).spef) $(kit_files) $(3) $(4),\
	env LEVEL=$(1) OUT_DIR=$(eco)/$(1) KIT_DIR=$(kit) BLOCK_LEFS="$(3)" BLOCK_LIBS="$(4)" \
		$(call stage_openroad,$(1),5_4_kit) flow/scripts/eco_repair.tcl))

$(eval $(call eco_step,$(1),6_final,$(eco)/$(1)/6_final.odb,\
	$(eco)/$(1)/5_4_kit.odb flow/scripts/final.tcl flow/scripts/net_names.tcl $(level_scripts_$(1)),$(eco)/$(1)/5_4_kit.odb,\
	env LEVEL=$(1) OUT_DIR=$(eco)/$(1) INPUT=5_4_kit.odb $(OPENROAD) flow/scripts/final.tcl))
$(eco)/$(1)/6_final.def $(eco)/$(1)/6_final.v: $(eco)/$(1)/6_final.odb

$(eval $(call eco_extraction,$(1),6_final,$(eco)/$(1)/6_final.odb,$(kit)/rcx_patterns.rules,\
	$(eco)/$(1)/6_final.odb $(kit)/rcx_patterns.rules))

$(eval $(call eco_step,$(1),6_final_report,$(eco)/$(1)/6_final.sdc,\
	$(eco)/$(1)/6_final.odb $(foreach corner,SS TT FF,$(eco)/$(1)/6_final_$(corner).spef) $(4) \
	flow/scripts/final_report.tcl $(level_scripts_$(1)),\
	$(foreach corner,SS TT FF,$(eco)/$(1)/6_final_$(corner).spef) $(4),\
	env LEVEL=$(1) OUT_DIR=$(eco)/$(1) BLOCK_LIBS="$(4)" $(OPENROAD) flow/scripts/final_report.tcl))

$(eval $(call eco_step,$(1),6_final_gds,$(eco)/$(1)/6_final.gds,\
	$(eco)/$(1)/6_final.def flow/scripts/gds.py $(3) $(5),$(eco)/$(1)/6_final.def $(3) $(5),\
	$(PYTHON_EXE) flow/scripts/gds.py $(1) $(eco)/$(1)/6_final.def $(eco)/$(1)/6_final.gds \
		$(PLATFORM_DIR)/KLayout/asap7.lyt $(eco)/$(1)/gds "$(tech_lef) $(cell_lefs) $(macro_lefs) $(3)" \
		"$(cell_gds) $(5)" 'fakeram.*'))

# Each timing view is written in a session of its own, since with several corners loaded every
# view would get the slow corner's clock-to-output.
$(foreach corner,SS TT FF,$(eval $(call eco_step,$(1),views_$(corner),$(eco)/$(1)/views/$(1)_$(corner).lib,\
	$(eco)/$(1)/6_final.odb $(eco)/$(1)/6_final_$(corner).spef $(4) flow/scripts/views.tcl $(views_scripts) \
		flow/sdc/$(1).func.sdc,\
	$(eco)/$(1)/6_final_$(corner).spef $(4),\
	env LEVEL=$(1) OUT_DIR=$(eco)/$(1) STAGE=6_final CORNER=$(corner) BLOCK_LIBS="$(4)" \
		$(OPENROAD) flow/scripts/views.tcl)))
$(eco)/$(1)/views/$(1).lef: $(eco)/$(1)/views/$(1)_SS.lib

eco-$(1): eco-report-$(1)
eco-views-$(1): $(eco)/$(1)/views/$(1).lef $(foreach corner,SS TT FF,$(eco)/$(1)/views/$(1)_$(corner).lib)

eco-count-$(1):
	$(call eco_count,$(1))

eco-report-$(1): $(eco)/$(1)/6_final.sdc $(eco)/$(1)/6_final.gds $(eco)/$(1)/views/$(1).lef \
		$(foreach corner,SS TT FF,$(eco)/$(1)/views/$(1)_$(corner).lib) \
		$(eco)/$(1)/frozen_installed_timing.txt $(eco)/$(1)/frozen_derived_timing.txt
	status=0; \
	$(call eco_count,$(1)) || status=1; \
	$(PYTHON_EXE) flow/scripts/report_cells.py --level $(1) --netlist $(eco)/$(1)/6_final.v --banned zero \
		--report $(eco)/$(1)/reports/cells.txt || status=1; \
	for report in frozen_installed_timing.txt frozen_derived_timing.txt reports/6_final_timing.txt; do \
		echo "$$$$report:"; head -n 6 $(eco)/$(1)/$$$$report || status=1; \
	done; \
	exit $$$$status
endef

# The top is updated on the slice's post-ECO views and GDS.
eco_slice_lef := $(eco)/cre_slice/views/cre_slice.lef
eco_slice_libs := $(foreach corner,SS TT FF,$(eco)/cre_slice/views/cre_slice_$(corner).lib)
$(eval $(call eco_level,cre_slice,,,,))
$(eval $(call eco_level,cre_top,$(slice_libs),$(eco_slice_lef),$(eco_slice_libs),$(eco)/cre_slice/6_final.gds))
