.PHONY: check-handoff check-handoff-bad

# release that the chip has placed
HANDOFF_REFERENCE_PINS ?= tests/cases/handoff/rsu_pins_1.0.csv
HANDOFF_REFERENCE_ABSTRACT ?= tests/cases/handoff/rsu_abstract_1.0.csv

# the fast view comes last, so that each view is held to be faster than the one before it
HANDOFF_CHECK = python3 scripts/check_handoff.py --lef $(HANDOFF_DIR)/rsu.lef --def $(UNIT_DIR)/final.def \
  --lib slow=$(HANDOFF_DIR)/rsu_slow.lib --lib typical=$(HANDOFF_DIR)/rsu_typical.lib \
  --lib fast=$(HANDOFF_DIR)/rsu_fast.lib --verilog $(HANDOFF_DIR)/rsu.v --pins $(HANDOFF_DIR)/rsu_pins.csv \
  $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(HANDOFF_DIR)/rsu_$(mode).sdc)

check-handoff: handoff
	$(HANDOFF_CHECK) --reference-pins $(HANDOFF_REFERENCE_PINS) --reference-abstract $(HANDOFF_REFERENCE_ABSTRACT)

# Each bad reference must fail its own items against the views as they are, which this rule does
# not rebuild. No open items are read, so that a row of signoff/pending can't turn a miss into OPEN.
HANDOFF_BAD_DIR ?= $(BUILD)/handoff-bad
HANDOFF_CHECKED = $(UNIT_DIR)/final.def $(addprefix $(HANDOFF_DIR)/,rsu.lef rsu.v rsu_pins.csv \
  $(HANDOFF_CORNERS:%=rsu_%.lib) $(HANDOFF_MODES:%=rsu_%.sdc))

check-handoff-bad:
	@for view in $(HANDOFF_CHECKED); do \
	  if [ ! -s $$view ]; then echo "handoff: $$view is missing, make handoff writes the views"; exit 1; fi; \
	done
	@mkdir -p $(HANDOFF_BAD_DIR)

	tests/cases/handoff/moved_pin.sh $(HANDOFF_REFERENCE_PINS) $(HANDOFF_REFERENCE_ABSTRACT) \
	  $(HANDOFF_BAD_DIR)/moved_pin_pins.csv $(HANDOFF_BAD_DIR)/moved_pin_abstract.csv
	@if $(HANDOFF_CHECK) --pending /dev/null --reference-pins $(HANDOFF_BAD_DIR)/moved_pin_pins.csv \
	  --reference-abstract $(HANDOFF_BAD_DIR)/moved_pin_abstract.csv > $(HANDOFF_BAD_DIR)/moved_pin.out 2>&1; then \
	  echo "handoff: the moved pin passed"; exit 1; \
	fi
	@grep -E '^FAIL pin map against reference: .* apb_psel ' $(HANDOFF_BAD_DIR)/moved_pin.out \
	  || { echo "handoff: the pin map item did not find apb_psel moved"; exit 1; }
	@grep -E '^FAIL abstract pins against reference: .* apb_psel ' $(HANDOFF_BAD_DIR)/moved_pin.out \
	  || { echo "handoff: the abstract pins item did not find apb_psel moved"; exit 1; }

	tests/cases/handoff/wide_outline.sh $(HANDOFF_REFERENCE_ABSTRACT) $(HANDOFF_BAD_DIR)/wide_outline_abstract.csv
	@if $(HANDOFF_CHECK) --pending /dev/null --reference-abstract $(HANDOFF_BAD_DIR)/wide_outline_abstract.csv \
	  > $(HANDOFF_BAD_DIR)/wide_outline.out 2>&1; then \
	  echo "handoff: the wide outline passed"; exit 1; \
	fi
	@grep -E '^FAIL abstract outline against reference: .* width_um ' $(HANDOFF_BAD_DIR)/wide_outline.out \
	  || { echo "handoff: the outline item did not find the width changed"; exit 1; }
	@grep -E '^FAIL abstract blockages against reference: ' $(HANDOFF_BAD_DIR)/wide_outline.out \
	  || { echo "handoff: the blockages item did not find the extent changed"; exit 1; }

	tests/cases/handoff/shifted_supply.sh $(HANDOFF_REFERENCE_ABSTRACT) $(HANDOFF_BAD_DIR)/shifted_supply_abstract.csv
	@if $(HANDOFF_CHECK) --pending /dev/null --reference-abstract $(HANDOFF_BAD_DIR)/shifted_supply_abstract.csv \
	  > $(HANDOFF_BAD_DIR)/shifted_supply.out 2>&1; then \
	  echo "handoff: the shifted supply shape passed"; exit 1; \
	fi
	@grep -E '^FAIL abstract supply pins against reference: .* VDD ' $(HANDOFF_BAD_DIR)/shifted_supply.out \
	  || { echo "handoff: the supply item did not find the VDD shape uncovered"; exit 1; }
	@echo "handoff: the three bad references failed as expected"
