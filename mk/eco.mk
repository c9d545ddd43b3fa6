# functional ECO of the configuration pin gate: patched RTL tree, unit test and lint

ECO_BUILD := $(BUILD)/eco
ECO_PATCH ?= eco/rsu_regs.patch
ECO_FIRST_PATCH ?= eco/first_version.patch
ECO_SEED ?= 1
ECO_BENCH := eco/tb_configuration_pins.sv
ECO_PASS := configuration pins test passed

# sources of the test and of the spine lint, taken from a tree given as $(1)
eco_regs_sources = $(1)/rsu_pkg.sv $(1)/common/rsu_sync2.sv $(1)/common/rsu_clock_gate.sv \
  $(patsubst rtl/%,$(1)/%,$(wildcard rtl/cell_models/*.sv)) $(1)/spine/rsu_regs.sv
eco_spine_sources = $(1)/rsu_pkg.sv $(1)/common/rsu_sync2.sv $(1)/common/rsu_clock_gate.sv \
  $(patsubst rtl/%,$(1)/%,$(wildcard rtl/cell_models/*.sv) $(wildcard rtl/spine/*.sv))

# copy rtl/ to $(2)/rtl and apply patch $(1), failing on a rejected hunk, fuzz or an offset
define eco_apply
	rm -rf $(2)/rtl
	mkdir -p $(2)
	cp -r rtl $(2)/rtl
	patch -d $(2) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -i $(CURDIR)/$(1) > $(2)/patch.log 2>&1 || (cat $(2)/patch.log; echo "$(1) does not apply to rtl/"; exit 1)
	cat $(2)/patch.log
	! grep -qi "offset\|fuzz" $(2)/patch.log || (echo "$(1) applies only with an offset or fuzz"; exit 1)
endef

# build the test in $(2) against the patched tree $(1), with the released rsu_regs renamed beside it
define eco_build
	mkdir -p $(2)
	sed 's/^module rsu_regs (/module rsu_regs_base (/' rtl/spine/rsu_regs.sv > $(2)/rsu_regs_base.sv
	grep -q "^module rsu_regs_base (" $(2)/rsu_regs_base.sv || (echo "rsu_regs was not renamed"; exit 1)
	verilator --binary --timing -j 2 --timescale 1ps/1ps --top-module tb_configuration_pins -Mdir $(2)/obj \
	  $(call eco_regs_sources,$(1)) $(2)/rsu_regs_base.sv $(ECO_BENCH) > $(2)/build.log 2>&1 || (cat $(2)/build.log; exit 1)
endef

.PHONY: eco-rtl lint-eco test-eco test-eco-first

eco-rtl:
	$(call eco_apply,$(ECO_PATCH),$(ECO_BUILD))

lint-eco: eco-rtl
	verilator --lint-only -Wall --top-module rsu_spine tests/spine/lint.vlt $(call eco_spine_sources,$(ECO_BUILD)/rtl)

test-eco: eco-rtl
	$(call eco_build,$(ECO_BUILD)/rtl,$(ECO_BUILD)/test)
	$(ECO_BUILD)/test/obj/Vtb_configuration_pins +seed=$(ECO_SEED) > $(ECO_BUILD)/test/test.log 2>&1; status=$$?; cat $(ECO_BUILD)/test/test.log; exit $$status
	grep -q "$(ECO_PASS)" $(ECO_BUILD)/test/test.log

# passes only when the test rejects the first version with a pin mismatch
test-eco-first:
	$(call eco_apply,$(ECO_FIRST_PATCH),$(ECO_BUILD)/first)
	$(call eco_build,$(ECO_BUILD)/first/rtl,$(ECO_BUILD)/first/test)
	$(ECO_BUILD)/first/test/obj/Vtb_configuration_pins +seed=$(ECO_SEED) > $(ECO_BUILD)/first/test/test.log 2>&1; status=$$?; cat $(ECO_BUILD)/first/test/test.log; \
	  if [ $$status -eq 0 ] || grep -q "$(ECO_PASS)" $(ECO_BUILD)/first/test/test.log; then \
	    echo "ERROR: the configuration pins test passed $(ECO_FIRST_PATCH), which it must reject"; exit 1; fi
	grep -q "pin mismatch" $(ECO_BUILD)/first/test/test.log || (echo "ERROR: the test stopped on $(ECO_FIRST_PATCH) without a pin mismatch"; exit 1)
	@echo "first version rejected as expected: $$(grep -m1 'pin mismatch' $(ECO_BUILD)/first/test/test.log)"

# patched copy of the RTL, made again whenever the patch or the RTL changes
$(ECO_BUILD)/rtl/spine/rsu_regs.sv: $(ECO_PATCH) $(TOP_RTL)
	$(call eco_apply,$(ECO_PATCH),$(ECO_BUILD))

# the released design description with the patched register block, for the ECO's sign-off
$(ECO_BUILD)/design.json: design.json $(ECO_BUILD)/rtl/spine/rsu_regs.sv
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  files = [f.replace("rtl/spine/rsu_regs.sv", sys.argv[1]) for f in design["files"]]; \
	  assert files != design["files"]; design["files"] = files; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_BUILD)/rtl/spine/rsu_regs.sv $@
