# One scheduler pool alone, its list port never granted, with a return every cycle it is ready

POOL_BENCH_DIR ?= $(BUILD)/pool_bench
POOL_BENCH_RTL ?= rtl/common/cre_clock_gate.sv rtl/top/cre_sched_returns.sv rtl/top/cre_sched_results.sv \
	rtl/top/cre_sched_pool.sv

.PHONY: pool-bench

pool-bench:
	mkdir -p $(POOL_BENCH_DIR)
	sed 's/ICG_CELL/ICGx1_ASAP7_75t_R/' tb/scan/icg_model.sv > $(POOL_BENCH_DIR)/icg.sv
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module cre_pool_tb \
		--timescale 1ns/1ps -Mdir $(POOL_BENCH_DIR)/obj -o cre_pool_tb \
		$(POOL_BENCH_DIR)/icg.sv $(POOL_BENCH_RTL) tb/cre_pool_tb.sv > $(POOL_BENCH_DIR)/compile.log 2>&1 \
		|| (tail -n 20 $(POOL_BENCH_DIR)/compile.log; false)
	$(POOL_BENCH_DIR)/obj/cre_pool_tb > $(POOL_BENCH_DIR)/pool_bench.log 2>&1 || true
	@grep -v '^- ' $(POOL_BENCH_DIR)/pool_bench.log
	@grep -q '^POOL BENCH PASS$$' $(POOL_BENCH_DIR)/pool_bench.log
