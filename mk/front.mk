# slice front end: unit test and lint

FRONT_BUILD ?= $(BUILD)/front
FRONT_SEED ?= 1
FRONT_POINTS ?= 60
FRONT_SOURCES ?= rtl/rsu_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/macro_models/*.sv) $(wildcard rtl/cell_models/*.sv) \
  $(wildcard rtl/slice/*.sv)
FRONT_VERILATOR ?= verilator
FRONT_THREADS ?= 2

.PHONY: test-front lint-front

$(FRONT_BUILD)/vectors/counts.hex: tests/front/gen_front.py
	python3 tests/front/gen_front.py --out $(FRONT_BUILD)/vectors --seed $(FRONT_SEED) --points $(FRONT_POINTS)

$(FRONT_BUILD)/obj/Vfront_tb: tests/front/front_tb.sv $(FRONT_SOURCES)
	mkdir -p $(FRONT_BUILD)/obj
	$(FRONT_VERILATOR) --binary --timing --timescale 1ns/1ps -j $(FRONT_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module front_tb -Mdir $(FRONT_BUILD)/obj -o Vfront_tb $(FRONT_SOURCES) tests/front/front_tb.sv

test-front: $(FRONT_BUILD)/obj/Vfront_tb $(FRONT_BUILD)/vectors/counts.hex
	$(FRONT_BUILD)/obj/Vfront_tb +vectors=$(FRONT_BUILD)/vectors

lint-front:
	$(FRONT_VERILATOR) --lint-only -Wall --top-module rsu_slice $(FRONT_SOURCES)
