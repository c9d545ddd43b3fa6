BENCH_DIR := $(BUILD)/bench
BENCH_RTL := rtl/rsu_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv) $(wildcard rtl/spine/*.sv) \
	rtl/rsu.sv $(wildcard rtl/macro_models/*.sv) $(wildcard rtl/cell_models/*.sv)
BENCH_TESTS := workload backpressure loads apb core_reset apb_reset reject window_pending drain_backpressure limits \
	packet_edges precision
BENCH_VECTORS := $(wildcard tb/vectors/*.hex)

.PHONY: bench vectors

$(BENCH_DIR)/obj/rsu_tb: tb/rsu_tb.sv $(BENCH_RTL)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 2 -Wno-fatal --top-module rsu_tb -Mdir $(BENCH_DIR)/obj -o rsu_tb \
		$(BENCH_RTL) tb/rsu_tb.sv > $(BENCH_DIR)/build.log 2>&1 || (tail -20 $(BENCH_DIR)/build.log; exit 1)

# every run is kept going so that one failure still reports the others
bench: $(BENCH_DIR)/obj/rsu_tb $(BENCH_VECTORS)
	@failed=0; : > $(BENCH_DIR)/times.txt; \
	for test in $(BENCH_TESTS); do \
		start=$$(date +%s.%N); \
		$(BENCH_DIR)/obj/rsu_tb +test=$$test > $(BENCH_DIR)/$$test.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$test.log | tail -1); \
		last=$$(grep -v '^- ' $(BENCH_DIR)/$$test.log | tail -1); \
		if [ "$$last" != "BENCH PASS" ]; then \
			failed=1; \
			verdict="$${verdict:-BENCH FAIL $$(grep -m1 'Error' $(BENCH_DIR)/$$test.log)}"; \
		fi; \
		printf '%-20s %6.2f s  %s\n' $$test $$seconds "$$verdict" | tee -a $(BENCH_DIR)/times.txt; \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/workload.log; \
	exit $$failed

vectors:
	python3 tb/gen_vectors.py --out tb/vectors
