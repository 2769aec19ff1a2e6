# Hand-off views of both levels, frozen and post-ECO, each in a folder of its own under
# $(BUILD)/handoff with the level's names and a manifest of the folder.

handoff := $(BUILD)/handoff
handoff_corners := SS TT FF
HANDOFF_MANIFEST ?= handoff/MANIFEST.txt

# the command recorded in the manifests, with the variables given to make (BUILD aside)
handoff_command = $(strip make $(filter-out BUILD=%,$(MAKEOVERRIDES)) $(1))

# handoff_sources LEVEL,SOURCE_DIR: NAME=SOURCE of every copied view
handoff_sources = $(1).gds=$(2)/6_final.gds $(1).lef=$(2)/views/$(1).lef \
	$(foreach corner,$(handoff_corners),$(1)_$(corner).lib=$(2)/views/$(1)_$(corner).lib) \
	$(1).v=$(2)/6_final.v \
	$(foreach corner,$(handoff_corners),$(1)_$(corner).spef=$(2)/6_final_$(corner).spef) \
	$(1).func.sdc=$(2)/6_final.sdc

handoff_name = $(word 1,$(subst =, ,$(1)))
handoff_source = $(word 2,$(subst =, ,$(1)))

# The frozen level's views are written from SLICE_VIEW_STAGE, which early top builds set to a
# placed stage. Such views must not be handed off with the final database.
handoff_view_stage = $(if $(filter-out 6_final,$(SLICE_VIEW_STAGE)),$(error hand-off views need SLICE_VIEW_STAGE=6_final, not $(SLICE_VIEW_STAGE)))

# handoff_copy CONFIGURATION,LEVEL,NAME,SOURCE
define handoff_copy
$(handoff)/$(1)/$(2)/$(3): $(4)
	$(if $(and $(filter frozen,$(1)),$(filter %.lef %.lib,$(3))),$$(handoff_view_stage))
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# handoff_level CONFIGURATION,LEVEL,SOURCE_DIR,BLOCK_LIBS
define handoff_level
$(foreach pair,$(call handoff_sources,$(2),$(3)),\
	$(eval $(call handoff_copy,$(1),$(2),$(call handoff_name,$(pair)),$(call handoff_source,$(pair)))))

# The shift constraints are written by write_sdc on the final database, as the functional ones
# are by the final report. flow/sdc/$(2).shift.sdc itself cannot be handed off, because it
# sources the sign-off tool's Tcl and takes its reference pin from the clock tree.
$(handoff)/$(1)/$(2)/$(2).shift.sdc: $(3)/6_final.odb $(foreach corner,$(handoff_corners),$(3)/6_final_$(corner).spef) \
		$(4) flow/scripts/handoff_sdc.tcl flow/sdc/$(2).shift.sdc $(call later_scripts,$(2)) flow/settings/$(2).tcl
	@mkdir -p $$(@D) $(handoff)/logs
	env LEVEL=$(2) MODE=shift SOURCE_DIR=$(3) OUT=$$@ BLOCK_LIBS="$(4)" $(OPENROAD) flow/scripts/handoff_sdc.tcl \
		> $(handoff)/logs/$(1)_$(2).shift_sdc.log 2>&1 \
		|| { tail -n 20 $(handoff)/logs/$(1)_$(2).shift_sdc.log; rm -f $$@; exit 1; }

$(handoff)/$(1)/$(2)/MANIFEST.txt: $(foreach pair,$(call handoff_sources,$(2),$(3)),$(handoff)/$(1)/$(2)/$(call handoff_name,$(pair))) \
		$(handoff)/$(1)/$(2)/$(2).shift.sdc flow/scripts/handoff_manifest.py
	$(PYTHON_EXE) flow/scripts/handoff_manifest.py folder --folder $$(@D) --target handoff-$(1)-$(2) \
		--command '$$(call handoff_command,handoff-$(1)-$(2))' \
		$(foreach pair,$(call handoff_sources,$(2),$(3)),--file $(pair)) --file $(2).shift.sdc=$(3)/6_final.odb

handoff-$(1)-$(2): $(handoff)/$(1)/$(2)/MANIFEST.txt
endef

$(eval $(call handoff_level,frozen,cre_slice,$(BUILD)/cre_slice,))
$(eval $(call handoff_level,frozen,cre_top,$(BUILD)/cre_top,$(slice_libs)))
$(eval $(call handoff_level,eco,cre_slice,$(BUILD)/eco/cre_slice,))
$(eval $(call handoff_level,eco,cre_top,$(BUILD)/eco/cre_top,$(eco_slice_libs)))

handoff_folders := frozen/cre_slice frozen/cre_top eco/cre_slice eco/cre_top

handoff: $(foreach folder,$(handoff_folders),handoff-$(subst /,-,$(folder)))

# used by make signoff
slice-handoff: handoff-frozen-cre_slice
top-handoff: handoff-frozen-cre_top

# Collection builds nothing, so a folder that make handoff has not made fails here. Every
# listed file is hashed again against its folder's manifest.
handoff-manifest:
	$(PYTHON_EXE) flow/scripts/handoff_manifest.py collect --root $(handoff) --target handoff-manifest \
		$(foreach folder,$(handoff_folders),--folder $(folder) \
			$(foreach pair,$(call handoff_sources,$(notdir $(folder)),-),$(call handoff_name,$(pair))) \
			$(notdir $(folder)).shift.sdc) \
		--out $(HANDOFF_MANIFEST)
