# four-state check that no control output of cre_top is unknown after reset

XCHECK_DIR ?= $(BUILD)/xcheck
XCHECK_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))
XCHECK_MODELS := $(wildcard tb/models/*.v) $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: xcheck

xcheck:
	mkdir -p $(XCHECK_DIR)
	iverilog -g2012 -o $(XCHECK_DIR)/xcheck.vvp -s cre_xcheck_tb $(XCHECK_MODELS) $(XCHECK_RTL) tb/cre_xcheck_tb.sv \
		2> $(XCHECK_DIR)/compile.log || (grep -v "^.*: sorry:" $(XCHECK_DIR)/compile.log; false)
	vvp -n $(XCHECK_DIR)/xcheck.vvp | tee $(XCHECK_DIR)/xcheck.log
	grep -q "^XCHECK PASS" $(XCHECK_DIR)/xcheck.log
