# cre_slice alone at its ports, where a slot-return FIFO held full meets a release and the opens behind it

VERILATOR ?= verilator
PYTHON ?= python3
SLICE_BENCH_DIR ?= $(BUILD)/slice_bench
SLICE_BENCH_LANES ?= 4
SLICE_BENCH_RTL ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/cre_slice.json'))['files']))")

.PHONY: slice-bench

slice-bench:
	mkdir -p $(SLICE_BENCH_DIR)
	sed 's/ICG_CELL/ICGx1_ASAP7_75t_R/' tb/scan/icg_model.sv > $(SLICE_BENCH_DIR)/icg.sv
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module cre_slice_tb \
		-GLANES=$(SLICE_BENCH_LANES) --timescale 1ns/1ps -Mdir $(SLICE_BENCH_DIR)/obj -o cre_slice_tb \
		$(SLICE_BENCH_DIR)/icg.sv tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v $(SLICE_BENCH_RTL) \
		tb/cre_ref_pkg.sv tb/cre_slice_tb.sv > $(SLICE_BENCH_DIR)/compile.log 2>&1 \
		|| (tail -n 20 $(SLICE_BENCH_DIR)/compile.log; false)
	$(SLICE_BENCH_DIR)/obj/cre_slice_tb > $(SLICE_BENCH_DIR)/slice_bench.log 2>&1 || true
	@grep -v '^- ' $(SLICE_BENCH_DIR)/slice_bench.log
	@grep -q '^SLICE BENCH PASS$$' $(SLICE_BENCH_DIR)/slice_bench.log
