# STAGE names the database and netlist judged: 3_place until the flow reaches 6_final.

PYTHON ?= python3
VERILATOR ?= verilator
STAGE ?= 6_final
LEVELS := cre_slice cre_top

start_utilization_cre_slice := 0.54
start_utilization_cre_top :=
BANNED ?= count

.PHONY: targets $(addprefix report-,$(LEVELS)) $(addprefix utilization-,$(LEVELS)) $(addprefix cells-,$(LEVELS)) \
	grant-latency scan-shift $(addprefix scan-shift-,$(LEVELS))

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

# grant latency from the workload run of the testbench, on the RTL unless BENCH_LOG names
# another log
bench_dir := $(BUILD)/bench
BENCH_LOG ?= $(bench_dir)/workload.log
BENCH_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

$(bench_dir)/obj/cre_tb: $(BENCH_RTL) tb/cre_ref_pkg.sv tb/cre_tb.sv $(wildcard tests/cases/*.svh) $(wildcard tb/models/*.v) tb/scan/icg_model.sv
	@mkdir -p $(bench_dir)
	sed 's/ICG_CELL/ICGx1_ASAP7_75t_R/' tb/scan/icg_model.sv > $(bench_dir)/icg.sv
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module cre_tb -Itests/cases \
		--timescale 1ns/1ps -Mdir $(bench_dir)/obj -o cre_tb $(bench_dir)/icg.sv $(wildcard tb/models/*.v) \
		$(BENCH_RTL) tb/cre_ref_pkg.sv tb/cre_tb.sv > $(bench_dir)/compile.log 2>&1 \
		|| (tail -n 20 $(bench_dir)/compile.log; false)

$(bench_dir)/workload.log: $(bench_dir)/obj/cre_tb
	$< +test=workload > $@ 2>&1 || true

grant-latency: $(if $(filter $(bench_dir)/workload.log,$(BENCH_LOG)),$(bench_dir)/workload.log)
	@mkdir -p $(BUILD)/cre_top/targets
	$(PYTHON) flow/scripts/report_grant_latency.py --log $(BENCH_LOG) --report $(BUILD)/cre_top/targets/grant_latency.txt

# Scan shift through every chain of the post-scan netlist. The cells are read from the
# kit's Liberty, which has no function for the clock gate, so that comes from its own model.
scan_dir := $(BUILD)/scan
seq_libraries := $(foreach flavour,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_TT_nldm_220123.lib)
cell_libraries := $(foreach flavour,LVT RVT SLVT,$(foreach group,AO_$(flavour)_TT_nldm_211120.lib.gz \
	INVBUF_$(flavour)_TT_nldm_220122.lib.gz OA_$(flavour)_TT_nldm_211120.lib.gz SIMPLE_$(flavour)_TT_nldm_211120.lib.gz,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) $(seq_libraries)
memory_models := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v
scan_chains_cre_slice := 4
scan_chains_cre_top := 20
scan_netlists_cre_slice = $(BUILD)/cre_slice/$(STAGE).v
scan_netlists_cre_top = $(BUILD)/cre_slice/$(STAGE).v $(BUILD)/cre_top/$(STAGE).v

$(scan_dir)/cells.v: $(cell_libraries)
	@mkdir -p $(@D)
	$(YOSYS) -q -p "$(foreach library,$^,read_liberty -ignore_miss_func $(library);) write_verilog -noattr $@"

$(scan_dir)/icg_cells.sv: tb/scan/icg_model.sv $(seq_libraries)
	@mkdir -p $(@D)
	for cell in $$(grep -ho 'cell *( *"\?ICG[A-Za-z0-9_]*' $(seq_libraries) | sed 's/.*( *"\?//' | sort -u); do \
		sed "s/ICG_CELL/$$cell/" $<; \
	done > $@

# scan-shift-LEVEL: trace the chains in the netlist, then shift through them in Verilator
define scan_shift
$(scan_dir)/$(1)_$(STAGE)/chains.txt: $(scan_netlists_$(1)) $(scan_dir)/cells.v $(scan_dir)/icg_cells.sv flow/scripts/scan_chains.py FORCE
	@mkdir -p $$(@D) $(BUILD)/$(1)/targets
	$(PYTHON) flow/scripts/scan_chains.py --level $(1) --chains $(scan_chains_$(1)) \
		--netlist $(BUILD)/$(1)/$(STAGE).v $(if $(filter cre_top,$(1)),--block-netlist $(BUILD)/cre_slice/$(STAGE).v) \
		--models $(scan_dir)/cells.v $(scan_dir)/icg_cells.sv $(memory_models) $(if $(SCAN_EXPECT),--expect $(SCAN_EXPECT)) \
		--table $$@ --physical $$(@D)/physical.v --report $(BUILD)/$(1)/targets/scan_chains_$(STAGE).txt

$(scan_dir)/$(1)_$(STAGE)/physical.v: $(scan_dir)/$(1)_$(STAGE)/chains.txt

$(scan_dir)/$(1)_$(STAGE)/obj/scan_tb: $(scan_netlists_$(1)) $(scan_dir)/cells.v $(scan_dir)/icg_cells.sv \
		$(scan_dir)/$(1)_$(STAGE)/physical.v tb/scan/scan_shifter.sv tb/scan/$(1)_scan_tb.sv
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1ps \
		--top-module $(1)_scan_tb -Mdir $$(@D) -o scan_tb $(scan_dir)/cells.v $(scan_dir)/icg_cells.sv \
		$(scan_dir)/$(1)_$(STAGE)/physical.v $(memory_models) $(scan_netlists_$(1)) tb/scan/scan_shifter.sv \
		tb/scan/$(1)_scan_tb.sv > $(scan_dir)/$(1)_$(STAGE)/compile.log 2>&1 \
		|| (tail -n 20 $(scan_dir)/$(1)_$(STAGE)/compile.log; false)

scan-shift-$(1): $(scan_dir)/$(1)_$(STAGE)/obj/scan_tb
	$$< +chains=$(scan_dir)/$(1)_$(STAGE)/chains.txt +verilator+rand+reset+2 +verilator+seed+7 \
		> $(BUILD)/$(1)/targets/scan_shift_$(STAGE).txt 2>&1 || true
	@grep '^SCAN' $(BUILD)/$(1)/targets/scan_shift_$(STAGE).txt
	@grep -q '^SCAN PASS$$$$' $(BUILD)/$(1)/targets/scan_shift_$(STAGE).txt
endef
$(foreach level,$(LEVELS),$(eval $(call scan_shift,$(level))))

scan-shift:
	status=0; \
	for level in $(LEVELS); do \
		$(MAKE) --no-print-directory scan-shift-$$level || status=1; \
	done; \
	exit $$status

# every target above; each runs, and the whole fails when any fails
targets:
	@failed=""; \
	for target in report-cre_slice report-cre_top grant-latency scan-shift; do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "targets failed:$$failed"; exit 1; fi; \
	echo "targets: all passed"
