# image-space sums of the front end against their exact values, and the same check on a deliberate fault

SUMS_BUILD ?= $(BUILD)/sums
SUMS_SEED ?= 7
SUMS_TARGETS ?= 400
SUMS_SOURCES ?= rtl/common/rsu_clock_gate.sv $(wildcard rtl/cell_models/*.sv) rtl/slice/rsu_fe_fifo.sv \
  rtl/slice/rsu_fe_huber.sv rtl/slice/rsu_fe_mul.sv rtl/slice/rsu_fe_sums.sv rtl/slice/rsu_fe_residual.sv
SUMS_VERILATOR ?= verilator
SUMS_THREADS ?= 2
SUMS_FAULT := $(SUMS_BUILD)/fault
SUMS_FAULT_PATCH := tests/cases/sums/short_fraction.patch
SUMS_BOUND_FAIL := sums beyond 2^-8

# the bench in $(2)/obj, built on the sources $(1)
define sums_build
	mkdir -p $(2)/obj
	$(SUMS_VERILATOR) --binary --timing --timescale 1ns/1ps -j $(SUMS_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module sums_tb -Mdir $(2)/obj -o Vsums_tb $(1) tests/sums/sums_tb.sv > $(2)/build.log 2>&1 \
	  || (cat $(2)/build.log; exit 1)
endef

# vectors, then the bench and the checker in $(1)
define sums_run
	python3 tests/sums/gen_sums.py --out $(1)/vectors --seed $(SUMS_SEED) --targets $(SUMS_TARGETS)
	rm -f $(1)/results.txt
	$(1)/obj/Vsums_tb +vectors=$(1)/vectors +results=$(1)/results.txt
endef

.PHONY: test-sums-bound test-sums-bound-fault

$(SUMS_BUILD)/obj/Vsums_tb: tests/sums/sums_tb.sv $(SUMS_SOURCES)
	$(call sums_build,$(SUMS_SOURCES),$(SUMS_BUILD))

test-sums-bound: $(SUMS_BUILD)/obj/Vsums_tb
	$(call sums_run,$(SUMS_BUILD))
	python3 tests/sums/check_sums.py --vectors $(SUMS_BUILD)/vectors --results $(SUMS_BUILD)/results.txt

$(SUMS_FAULT)/rsu_fe_sums.sv: rtl/slice/rsu_fe_sums.sv $(SUMS_FAULT_PATCH)
	mkdir -p $(SUMS_FAULT)
	cp rtl/slice/rsu_fe_sums.sv $(SUMS_FAULT)/patched.sv
	patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- $(SUMS_FAULT)/patched.sv $(SUMS_FAULT_PATCH) \
	  > $(SUMS_FAULT)/patch.log 2>&1 || (cat $(SUMS_FAULT)/patch.log; exit 1)
	! grep -qi "offset\|fuzz" $(SUMS_FAULT)/patch.log || (cat $(SUMS_FAULT)/patch.log; echo "$(SUMS_FAULT_PATCH) applies only with an offset or fuzz"; exit 1)
	mv $(SUMS_FAULT)/patched.sv $@

$(SUMS_FAULT)/obj/Vsums_tb: tests/sums/sums_tb.sv $(SUMS_SOURCES) $(SUMS_FAULT)/rsu_fe_sums.sv
	$(call sums_build,$(filter-out rtl/slice/rsu_fe_sums.sv,$(SUMS_SOURCES)) $(SUMS_FAULT)/rsu_fe_sums.sv,$(SUMS_FAULT))

# passes only when the bound check rejects the fault, and for the bound
test-sums-bound-fault: $(SUMS_FAULT)/obj/Vsums_tb
	$(call sums_run,$(SUMS_FAULT))
	python3 tests/sums/check_sums.py --vectors $(SUMS_FAULT)/vectors --results $(SUMS_FAULT)/results.txt \
	  > $(SUMS_FAULT)/check.log 2>&1; status=$$?; cat $(SUMS_FAULT)/check.log; \
	  if [ $$status -eq 0 ] || grep -q "SUMS PASS" $(SUMS_FAULT)/check.log; then \
	    echo "ERROR: the bound check passed $(SUMS_FAULT_PATCH), which it must reject"; exit 1; fi
	grep -qF "$(SUMS_BOUND_FAIL)" $(SUMS_FAULT)/check.log \
	  || (echo "ERROR: the bound check stopped on $(SUMS_FAULT_PATCH) without a sum beyond 2^-8"; exit 1)
	@echo "deliberate fault rejected as expected: $$(grep -m1 -F '$(SUMS_BOUND_FAIL)' $(SUMS_FAULT)/check.log)"
