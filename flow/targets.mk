# STAGE names the database and netlist judged: 3_place until the flow reaches 6_final.

PYTHON ?= python3
STA ?= sta -no_init -exit
VERILATOR ?= verilator
STAGE ?= 6_final
CORNERS ?= SS TT FF
LEVELS := cre_slice cre_top

# BANNED=zero judges the kit update: each level's ECO database, netlist and SPEF under
# $(BUILD)/eco, the top's port registers on the post-ECO slice's views, and the count of
# flow/eco.mk against the frozen database, which fails on a banned cell left.
ifeq ($(BANNED),zero)
ODB_cre_slice ?= $(BUILD)/eco/cre_slice/$(STAGE).odb
ODB_cre_top ?= $(BUILD)/eco/cre_top/$(STAGE).odb
NETLIST_cre_slice ?= $(BUILD)/eco/cre_slice/$(STAGE).v
NETLIST_cre_top ?= $(BUILD)/eco/cre_top/$(STAGE).v
SPEF_cre_slice ?= $(BUILD)/eco/cre_slice/$(STAGE)_{corner}.spef
SPEF_cre_top ?= $(BUILD)/eco/cre_top/$(STAGE)_{corner}.spef
port-skew-cre_top: slice = $(BUILD)/eco/cre_slice
endif

# databases and netlists judged, and their per-corner SPEF ({corner} stands for SS, TT or FF)
ODB_cre_slice ?= $(BUILD)/cre_slice/$(STAGE).odb
ODB_cre_top ?= $(BUILD)/cre_top/$(STAGE).odb
NETLIST_cre_slice ?= $(BUILD)/cre_slice/$(STAGE).v
NETLIST_cre_top ?= $(BUILD)/cre_top/$(STAGE).v
SPEF_cre_slice ?= $(BUILD)/cre_slice/$(STAGE)_{corner}.spef
SPEF_cre_top ?= $(BUILD)/cre_top/$(STAGE)_{corner}.spef

start_utilization_cre_slice := 0.54
start_utilization_cre_top :=
BANNED ?= count
PORT_SKEW_EXCLUDED ?= clk apb_pclk rst_n apb_presetn test_mode scan_en

# An empty SPEF runs without parasitics, which the reports state and count as a failure.

# Clocks stay ideal on a netlist that has no tree yet.
FLAT_CLOCKS ?= $(if $(filter 1_synth 2_floorplan 3_place,$(STAGE)),ideal,propagated)

.PHONY: targets $(addprefix report-,$(LEVELS)) $(addprefix utilization-,$(LEVELS)) $(addprefix cells-,$(LEVELS)) \
	$(addprefix port-skew-,$(LEVELS)) grant-latency scan-shift scan-shift-reference $(addprefix scan-shift-,$(LEVELS)) flat-timing

# utilization over the core, at the floorplan and at the stage
$(addprefix utilization-,$(LEVELS)): utilization-%:
	@mkdir -p $(BUILD)/$*/targets
	env LEVEL=$* ODB=$(ODB_$*) START_ODB=$(BUILD)/$*/2_floorplan.odb \
		START_UTILIZATION=$(start_utilization_$*) REPORT=$(BUILD)/$*/targets/utilization_$(STAGE).txt \
		$(OPENROAD) flow/scripts/report_utilization.tcl > $(BUILD)/$*/targets/utilization_$(STAGE).log 2>&1; \
		status=$$?; cat $(BUILD)/$*/targets/utilization_$(STAGE).txt || tail -n 20 $(BUILD)/$*/targets/utilization_$(STAGE).log; \
		exit $$status

# SLVT share and banned-class cells of the synthesized and the staged netlist
$(addprefix cells-,$(LEVELS)): cells-%:
	@mkdir -p $(BUILD)/$*/targets
	status=0; \
	$(PYTHON) flow/scripts/report_cells.py --level $* --netlist $(BUILD)/$*/1_synth.v --banned count \
		--report $(BUILD)/$*/targets/cells_1_synth.txt || status=1; \
	$(PYTHON) flow/scripts/report_cells.py --level $* --netlist $(NETLIST_$*) --banned $(BANNED) \
		--report $(BUILD)/$*/targets/cells_$$(basename $(NETLIST_$*) .v).txt || status=1; \
	exit $$status

# port registers against the tree's mean, one session for each corner
$(addprefix port-skew-,$(LEVELS)): port-skew-%:
	@mkdir -p $(BUILD)/$*/targets
	status=0; \
	for corner in $(CORNERS); do \
		name=$(BUILD)/$*/targets/port_skew_$(STAGE)_$$corner; \
		env LEVEL=$* ODB=$(ODB_$*) CORNER=$$corner SPEF='$(SPEF_$*)' BLOCK_VIEWS=$(slice)/views \
			EXCLUDED_PORTS="$(PORT_SKEW_EXCLUDED)" REPORT=$$name.txt \
			$(OPENROAD) flow/scripts/report_port_skew.tcl > $$name.log 2>&1 || status=1; \
		cat $$name.txt || { tail -n 20 $$name.log; status=1; }; \
	done; \
	exit $$status

$(addprefix report-,$(LEVELS)): report-%:
	status=0; \
	for target in utilization-$* cells-$* port-skew-$*; do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

ifeq ($(BANNED),zero)
$(addprefix report-,$(LEVELS)): report-%: eco-count-%
endif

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
scan_netlists_cre_slice = $(NETLIST_cre_slice)
scan_netlists_cre_top = $(NETLIST_cre_slice) $(NETLIST_cre_top)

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
		--netlist $(NETLIST_$(1)) $(if $(filter cre_top,$(1)),--block-netlist $(NETLIST_cre_slice)) \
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

# The shifter first measures shift registers of known length and inversion.
$(scan_dir)/reference/obj/scan_tb: tb/scan/scan_shifter.sv tb/scan/scan_reference_tb.sv
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module scan_reference_tb -Mdir $(@D) -o scan_tb $^ > $(scan_dir)/reference/compile.log 2>&1 \
		|| (tail -n 20 $(scan_dir)/reference/compile.log; false)

scan-shift-reference: $(scan_dir)/reference/obj/scan_tb
	$< +chains=tests/cases/scan_reference_chains.txt > $(scan_dir)/reference/shift.txt 2>&1 || true
	@grep '^SCAN' $(scan_dir)/reference/shift.txt
	@grep -q '^SCAN PASS$$' $(scan_dir)/reference/shift.txt

scan-shift:
	status=0; \
	for level in reference $(LEVELS); do \
		$(MAKE) --no-print-directory scan-shift-$$level || status=1; \
	done; \
	exit $$status

# flat timing of both levels in sta, one session for each mode and corner
flat-timing:
	@mkdir -p $(BUILD)/cre_top/targets
	status=0; \
	for mode in func shift; do \
		for corner in $(CORNERS); do \
			name=$(BUILD)/cre_top/targets/flat_timing_$(STAGE)_$${mode}_$$corner; \
			env FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_CLOCKS=$(FLAT_CLOCKS) \
				FLAT_TOP_NETLIST=$(NETLIST_cre_top) FLAT_SLICE_NETLIST=$(NETLIST_cre_slice) \
				FLAT_TOP_SPEF='$(SPEF_cre_top)' FLAT_SLICE_SPEF='$(SPEF_cre_slice)' FLAT_REPORT=$$name.txt \
				$(STA) flow/scripts/flat_timing.tcl > $$name.log 2>&1 || status=1; \
			cat $$name.txt || { tail -n 20 $$name.log; status=1; }; \
		done; \
	done; \
	exit $$status

# every target above; each runs, and the whole fails when any fails
targets:
	@failed=""; \
	for target in report-cre_slice report-cre_top check-floorplan-top grant-latency scan-shift flat-timing; do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "targets failed:$$failed"; exit 1; fi; \
	echo "targets: all passed"
