# STAGE names the database and netlist judged: 3_place until the flow reaches 6_final.

PYTHON ?= python3
STAGE ?= 6_final
LEVELS := cre_slice cre_top

start_utilization_cre_slice := 0.54
start_utilization_cre_top :=
BANNED ?= count

.PHONY: targets $(addprefix report-,$(LEVELS)) $(addprefix utilization-,$(LEVELS)) $(addprefix cells-,$(LEVELS))

# utilization over the core, at the floorplan and at the stage
$(addprefix utilization-,$(LEVELS)): utilization-%:
	env LEVEL=$* ODB=$(BUILD)/$*/$(STAGE).odb START_ODB=$(BUILD)/$*/2_floorplan.odb \
		START_UTILIZATION=$(start_utilization_$*) REPORT=$(BUILD)/$*/targets/utilization_$(STAGE).txt \
		$(OPENROAD) flow/scripts/report_utilization.tcl

# SLVT share and banned-class cells of the synthesized and the staged netlist
$(addprefix cells-,$(LEVELS)): cells-%:
	@mkdir -p $(BUILD)/$*/targets
	status=0; \
	for netlist in 1_synth $(STAGE); do \
		$(PYTHON) flow/scripts/report_cells.py --level $* --netlist $(BUILD)/$*/$$netlist.v --banned $(BANNED) \
			--report $(BUILD)/$*/targets/cells_$$netlist.txt || status=1; \
	done; \
	exit $$status

$(addprefix report-,$(LEVELS)): report-%:
	status=0; \
	for target in utilization-$* cells-$*; do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# every target above; each runs, and the whole fails when any fails
targets:
	@failed=""; \
	for target in report-cre_slice report-cre_top; do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "targets failed:$$failed"; exit 1; fi; \
	echo "targets: all passed"
