SPINE_BUILD := $(BUILD)/spine
SPINE_RTL ?= rtl/rsu_pkg.sv rtl/common/rsu_sync2.sv rtl/common/rsu_clock_gate.sv \
  $(wildcard rtl/cell_models/*.sv) $(wildcard rtl/spine/*.sv)
SPINE_BENCH := tests/spine/spine_cache_model.sv tests/spine/tb_spine.sv

.PHONY: test-spine lint-spine

test-spine:
	mkdir -p $(SPINE_BUILD)
	verilator --binary --timing -j 2 --timescale 1ps/1ps --top-module tb_spine -Mdir $(SPINE_BUILD)/obj $(SPINE_RTL) $(SPINE_BENCH) > $(SPINE_BUILD)/build.log 2>&1 || (cat $(SPINE_BUILD)/build.log; exit 1)
	$(SPINE_BUILD)/obj/Vtb_spine | tee $(SPINE_BUILD)/test.log
	grep -q "spine test passed" $(SPINE_BUILD)/test.log

lint-spine:
	verilator --lint-only -Wall --top-module rsu_spine tests/spine/lint.vlt $(SPINE_RTL)
