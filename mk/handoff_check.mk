.PHONY: check-handoff

# the fast view comes last, so that each view is held to be faster than the one before it
check-handoff: handoff
	python3 scripts/check_handoff.py --lef $(HANDOFF_DIR)/rsu.lef --def $(TOP_DIR)/final.def \
	  --lib slow=$(HANDOFF_DIR)/rsu_slow.lib --lib typical=$(HANDOFF_DIR)/rsu_typical.lib \
	  --lib fast=$(HANDOFF_DIR)/rsu_fast.lib --verilog $(HANDOFF_DIR)/rsu.v --pins $(HANDOFF_DIR)/rsu_pins.csv \
	  $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(HANDOFF_DIR)/rsu_$(mode).sdc)
