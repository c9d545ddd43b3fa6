# chip context of the hand-off views: chip netlist by script, layout and timing by laypnr

CHIP_DIR = $(BUILD)/chip-context
CHIP_THREADS ?= 4
CHIP_VIEWS = $(HANDOFF_DIR)
CHIP_LEF ?= $(CHIP_VIEWS)/rsu.lef
CHIP_SLOW_VIEW ?= $(CHIP_VIEWS)/rsu_slow.lib
CHIP_FAST_VIEW ?= $(CHIP_VIEWS)/rsu_fast.lib
CHIP_BUDGETS ?= $(CHIP_VIEWS)/rsu_budgets.csv
CHIP_ENV = CHIP_OUT=$(CHIP_DIR) CHIP_NETLIST=$(CHIP_DIR)/rsu_chip.v

.PHONY: check-chip-context check-chip-context-bad

define chip_session
	/usr/bin/time -f '$(1) %e s, %M kB' -o $(CHIP_DIR)/logs/$(1).time env $(CHIP_ENV) $(2) \
	  laypnr -threads $(CHIP_THREADS) -exit $(3) > $(CHIP_DIR)/logs/$(1).log 2>&1; \
	code=$$?; echo "--exit $(1)=$$code" >> $(CHIP_DIR)/exits; \
	[ $$code -eq 0 ] || tail -20 $(CHIP_DIR)/logs/$(1).log; \
	cat $(CHIP_DIR)/logs/$(1).time 2>/dev/null
endef

# The views are read where make handoff left them and are no prerequisites, so that this target
# never rebuilds the layout flow.
check-chip-context:
	@for view in $(CHIP_LEF) $(CHIP_SLOW_VIEW) $(CHIP_FAST_VIEW) $(CHIP_BUDGETS); do \
	  if [ ! -s $$view ]; then \
	    echo "chip context: $$view is missing, make handoff writes the views"; \
	    echo "CHIP CONTEXT FAIL: $$view is missing"; exit 1; \
	  fi; \
	done
	@mkdir -p $(CHIP_DIR)/logs
	@rm -f $(CHIP_DIR)/*.txt $(CHIP_DIR)/*.rpt $(CHIP_DIR)/rsu_chip.* $(CHIP_DIR)/exits $(CHIP_DIR)/logs/*
	@for view in $(CHIP_LEF) $(CHIP_SLOW_VIEW) $(CHIP_FAST_VIEW) $(CHIP_BUDGETS); do \
	  echo "$$view $$(date -r $$view '+%F %T') $$(sha256sum $$view | cut -c1-16)"; \
	done > $(CHIP_DIR)/inputs.txt
	@python3 scripts/chip_context.py netlist --lef $(CHIP_LEF) --lib $(CHIP_SLOW_VIEW) --lib $(CHIP_FAST_VIEW) \
	  --budgets $(CHIP_BUDGETS) --chip-port scan_en --out $(CHIP_DIR)/rsu_chip.v \
	  || { echo "CHIP CONTEXT FAIL: no chip netlist"; exit 1; }
	@$(call chip_session,layout,CHIP_UNIT_LEF=$(CHIP_LEF) CHIP_UNIT_VIEW=$(CHIP_SLOW_VIEW),flow/chip/context.tcl)
	@$(call chip_session,setup,CHIP_CORNER=slow CHIP_CHECK=setup CHIP_UNIT_VIEW=$(CHIP_SLOW_VIEW) \
	  CHIP_SPEF=$(CHIP_DIR)/rsu_chip.spef,flow/chip/timing.tcl)
	@$(call chip_session,hold,CHIP_CORNER=fast CHIP_CHECK=hold CHIP_UNIT_VIEW=$(CHIP_FAST_VIEW) \
	  CHIP_SPEF=$(CHIP_DIR)/rsu_chip.spef,flow/chip/timing.tcl)
	@grep -h '^chip context' $(CHIP_DIR)/logs/layout.log $(CHIP_DIR)/logs/setup.log $(CHIP_DIR)/logs/hold.log || true
	@python3 scripts/chip_context.py report --layout $(CHIP_DIR)/layout.txt --setup $(CHIP_DIR)/setup_slow.txt \
	  --hold $(CHIP_DIR)/hold_fast.txt $$(cat $(CHIP_DIR)/exits) > $(CHIP_DIR)/report.txt; \
	status=$$?; cat $(CHIP_DIR)/report.txt; exit $$status

# Each bad input must fail the check, and for its own reason.
CHIP_BAD_DIR = $(CHIP_DIR)/bad

check-chip-context-bad:
	@mkdir -p $(CHIP_BAD_DIR)
	tests/cases/chip_context/buried_pin.sh $(CHIP_LEF) $(CHIP_BAD_DIR)/rsu_buried_pin.lef
	@if $(MAKE) --no-print-directory check-chip-context CHIP_DIR=$(CHIP_BAD_DIR)/buried_pin \
	  CHIP_LEF=$(CHIP_BAD_DIR)/rsu_buried_pin.lef > $(CHIP_BAD_DIR)/buried_pin.out 2>&1; then \
	  echo "chip context: the buried pin passed"; exit 1; \
	fi
	@grep -E ' apb_psel$$' $(CHIP_BAD_DIR)/buried_pin/unit_pins.rpt \
	  || { echo "chip context: the buried pin apb_psel was not found unreached or shorted"; exit 1; }
	@grep '^CHIP CONTEXT' $(CHIP_BAD_DIR)/buried_pin.out
	@if $(MAKE) --no-print-directory check-chip-context CHIP_DIR=$(CHIP_BAD_DIR)/slow_hold \
	  CHIP_FAST_VIEW=$(CHIP_SLOW_VIEW) > $(CHIP_BAD_DIR)/slow_hold.out 2>&1; then \
	  echo "chip context: the slow view passed the hold session"; exit 1; \
	fi
	@grep -E '^hold +view_corner .* FAIL' $(CHIP_BAD_DIR)/slow_hold/report.txt \
	  || { echo "chip context: the slow view was not refused by the hold session"; exit 1; }
	@grep '^CHIP CONTEXT' $(CHIP_BAD_DIR)/slow_hold.out
	@echo "chip context: both bad inputs failed as expected"
