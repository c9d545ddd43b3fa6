# configuration pins against the register block without cfg_stale, whose gate opened in every cycle
# without a hold; the reference is the RTL with eco/rsu_regs.patch taken back out

PINS_BUILD := $(BUILD)/config_pins
PINS_PASS := configuration pins test passed

# reference copy of rsu_regs in $(1): $(2) taken back out, or none, then $(3) applied, or none
define pins_reference
	rm -rf $(1)
	mkdir -p $(1)
	cp rtl/spine/rsu_regs.sv $(1)/rsu_regs.sv
	patch --batch --reverse --fuzz=0 --no-backup-if-mismatch --reject-file=- $(1)/rsu_regs.sv $(CURDIR)/$(ECO_PATCH) > $(1)/patch.log 2>&1 \
	  || (cat $(1)/patch.log; echo "$(ECO_PATCH) does not come back out of rtl/spine/rsu_regs.sv"; exit 1)
	! grep -qi "offset\|fuzz" $(1)/patch.log || (cat $(1)/patch.log; echo "$(ECO_PATCH) comes out only with an offset or fuzz"; exit 1)
endef

# the test in $(2), with $(1) as the block under test and the reference renamed beside it
define pins_build
	sed 's/^module rsu_regs (/module rsu_regs_base (/' $(PINS_BUILD)/reference/rsu_regs.sv > $(2)/rsu_regs_base.sv
	grep -q "^module rsu_regs_base (" $(2)/rsu_regs_base.sv || (echo "rsu_regs was not renamed"; exit 1)
	verilator --binary --timing -j 2 --timescale 1ps/1ps --top-module tb_configuration_pins -Mdir $(2)/obj \
	  $(filter-out rtl/spine/rsu_regs.sv,$(call eco_regs_sources,rtl)) $(1) $(2)/rsu_regs_base.sv $(ECO_BENCH) \
	  > $(2)/build.log 2>&1 || (cat $(2)/build.log; exit 1)
endef

.PHONY: test-configuration-pins test-configuration-pins-first

test-configuration-pins:
	$(call pins_reference,$(PINS_BUILD)/reference)
	mkdir -p $(PINS_BUILD)/test
	$(call pins_build,rtl/spine/rsu_regs.sv,$(PINS_BUILD)/test)
	$(PINS_BUILD)/test/obj/Vtb_configuration_pins +seed=$(ECO_SEED) > $(PINS_BUILD)/test/test.log 2>&1; status=$$?; \
	  cat $(PINS_BUILD)/test/test.log; exit $$status
	grep -q "$(PINS_PASS)" $(PINS_BUILD)/test/test.log

# passes only when the test rejects the first version of the change, whose gate opened on the write strobe
test-configuration-pins-first:
	$(call pins_reference,$(PINS_BUILD)/reference)
	mkdir -p $(PINS_BUILD)/first
	cp $(PINS_BUILD)/reference/rsu_regs.sv $(PINS_BUILD)/first/rsu_regs.sv
	patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- $(PINS_BUILD)/first/rsu_regs.sv $(CURDIR)/$(ECO_FIRST_PATCH) \
	  > $(PINS_BUILD)/first/patch.log 2>&1 || (cat $(PINS_BUILD)/first/patch.log; exit 1)
	! grep -qi "offset\|fuzz" $(PINS_BUILD)/first/patch.log || (cat $(PINS_BUILD)/first/patch.log; exit 1)
	$(call pins_build,$(PINS_BUILD)/first/rsu_regs.sv,$(PINS_BUILD)/first)
	$(PINS_BUILD)/first/obj/Vtb_configuration_pins +seed=$(ECO_SEED) > $(PINS_BUILD)/first/test.log 2>&1; status=$$?; \
	  cat $(PINS_BUILD)/first/test.log; \
	  if [ $$status -eq 0 ] || grep -q "$(PINS_PASS)" $(PINS_BUILD)/first/test.log; then \
	    echo "ERROR: the configuration pins test passed $(ECO_FIRST_PATCH), which it must reject"; exit 1; fi
	grep -q "pin mismatch" $(PINS_BUILD)/first/test.log || (echo "ERROR: the test stopped on $(ECO_FIRST_PATCH) without a pin mismatch"; exit 1)
	@echo "first version rejected as expected: $$(grep -m1 'pin mismatch' $(PINS_BUILD)/first/test.log)"
