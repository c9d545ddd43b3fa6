# power by unit and group, for the workload of the sign-off run and for idle
# The analysis reads what the sign-off's power check read: the layout, the typical parasitics, the
# ports' drivers and loads, and the TT Liberty of all three threshold voltages.
POWER_BUILD ?= $(BUILD)/power
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_FLOW ?= $(BUILD)/flow
POWER_THREADS ?= 2
POWER_KIT_LIBS ?= $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_TT_nldm_2*.lib*))
POWER_ALLOWANCE ?= signoff/rsu_slice.limits.toml
POWER_MACRO_MODELS ?= $(wildcard rtl/macro_models/*.sv)
POWER_CELL_MODELS ?= $(POWER_BUILD)/cells/asap7_cells.v
POWER_IDLE_CYCLES ?= 4000
POWER_IDLE_SLICE ?= u_slice0
# the top's flow folder and sign-off run: rsu for the base, rsu_eco for the unit with its ECO
POWER_TOP ?= rsu
POWER_IDLE_SAIF = $(POWER_BUILD)/idle/idle.saif
POWER_IDLE_NETLISTS = $(POWER_BUILD)/idle/rsu_slice.v $(POWER_BUILD)/idle/$(POWER_TOP).v

power_libs = $(POWER_KIT_LIBS) $(sort $(wildcard $(POWER_SIGNOFF)/$(1)/power/macro*.lib))

# one analysis: level, activity, output folder
define power_analysis
	@mkdir -p $(3)
	@test -n "$(POWER_KIT_LIBS)" || { echo "power: no TT Liberty under $(FLOW_HOME)"; exit 1; }
	env POWER_LIBS="$(call power_libs,$(1))" POWER_DB=$(POWER_SIGNOFF)/$(1)/layout/final.odb \
	  POWER_SPEF=$(POWER_SIGNOFF)/$(1)/parasitics/TT.spef POWER_SDC=$(POWER_SIGNOFF)/$(1)/power/ports.sdc \
	  POWER_ACTIVITY=$(2) POWER_OUT=$(3) \
	  openroad -no_splash -no_init -threads $(POWER_THREADS) -exit scripts/power_breakdown.tcl > $(3)/power.log 2>&1 \
	  || { grep -E '^(Error|power)' $(3)/power.log; exit 1; }
	@grep -q '^POWER FINISHED' $(3)/power.log || { echo "power: analysis of $(1) did not finish"; exit 1; }
	@grep '^power:' $(3)/power.log
endef

.PHONY: power-breakdown power-idle gate-spread

power-breakdown:
	$(call power_analysis,rsu_slice,$(POWER_SIGNOFF)/rsu_slice/activity/activity.tcl,$(POWER_BUILD)/workload/rsu_slice)
	$(call power_analysis,$(POWER_TOP),$(POWER_SIGNOFF)/$(POWER_TOP)/activity/activity.tcl,$(POWER_BUILD)/workload/rsu)
	python3 scripts/power_breakdown.py table --level slice --clock clk \
	  --cells $(POWER_BUILD)/workload/rsu_slice/cells.tsv --pins $(POWER_BUILD)/workload/rsu_slice/pins.tsv \
	  --allowance $(POWER_ALLOWANCE) --report $(POWER_SIGNOFF)/rsu_slice/report.json \
	  --title "Slice power, workload" --out $(POWER_BUILD)/workload/slice
	python3 scripts/power_breakdown.py table --level top --clock clk pclk --block rsu_slice \
	  --cells $(POWER_BUILD)/workload/rsu/cells.tsv --pins $(POWER_BUILD)/workload/rsu/pins.tsv \
	  --report $(POWER_SIGNOFF)/$(POWER_TOP)/report.json \
	  --title "Spine power, workload" --out $(POWER_BUILD)/workload/spine
	python3 scripts/power_breakdown.py unit --slice-table $(POWER_BUILD)/workload/slice.csv \
	  --top-table $(POWER_BUILD)/workload/spine.csv --title "Unit power, workload" --out $(POWER_BUILD)/workload/unit

$(POWER_CELL_MODELS): scripts/kit_cell_models.py
	python3 scripts/kit_cell_models.py --out $@

# the netlists without fillers and taps, which have no simulation model
$(POWER_BUILD)/idle/%.v: $(POWER_FLOW)/%/final.v
	@mkdir -p $(dir $@)
	grep -v '^ *[A-Za-z0-9_]* [^ ]* ();$$' $< > $@

$(POWER_IDLE_SAIF): tests/idle/idle_tb.sv $(POWER_CELL_MODELS) $(POWER_IDLE_NETLISTS)
	@mkdir -p $(dir $@)
	@rm -f $@
	$(power_idle_sim)

power-idle: $(POWER_IDLE_SAIF)
	python3 scripts/power_breakdown.py activity --saif $(POWER_IDLE_SAIF) --scope idle_tb/dut/$(POWER_IDLE_SLICE) \
	  --netlist $(POWER_BUILD)/idle/rsu_slice.v --cycles $(POWER_IDLE_CYCLES) --out $(POWER_BUILD)/idle/rsu_slice.activity
	python3 scripts/power_breakdown.py activity --saif $(POWER_IDLE_SAIF) --scope idle_tb/dut \
	  --netlist $(POWER_BUILD)/idle/$(POWER_TOP).v --cycles $(POWER_IDLE_CYCLES) --out $(POWER_BUILD)/idle/rsu.activity
	$(call power_analysis,rsu_slice,$(POWER_BUILD)/idle/rsu_slice.activity,$(POWER_BUILD)/idle/rsu_slice)
	$(call power_analysis,$(POWER_TOP),$(POWER_BUILD)/idle/rsu.activity,$(POWER_BUILD)/idle/rsu)
	python3 scripts/power_breakdown.py table --level slice --clock clk \
	  --cells $(POWER_BUILD)/idle/rsu_slice/cells.tsv --pins $(POWER_BUILD)/idle/rsu_slice/pins.tsv \
	  --allowance $(POWER_ALLOWANCE) --title "Slice power, idle" --out $(POWER_BUILD)/idle/slice
	python3 scripts/power_breakdown.py table --level top --clock clk pclk --block rsu_slice \
	  --cells $(POWER_BUILD)/idle/rsu/cells.tsv --pins $(POWER_BUILD)/idle/rsu/pins.tsv \
	  --title "Spine power, idle" --out $(POWER_BUILD)/idle/spine
	python3 scripts/power_breakdown.py unit --slice-table $(POWER_BUILD)/idle/slice.csv \
	  --top-table $(POWER_BUILD)/idle/spine.csv --title "Unit power, idle" --out $(POWER_BUILD)/idle/unit

# how far each clock gate's registers lie from it, through the tree behind the gate
define gate_spread
	@mkdir -p $(POWER_BUILD)/spread
	env SPREAD_DEF=$(POWER_FLOW)/$(1)/final.def SPREAD_OUT=$(POWER_BUILD)/spread/$(1).tsv $(2) \
	  openroad -no_splash -no_init -threads $(POWER_THREADS) -exit scripts/gate_spread.tcl > $(POWER_BUILD)/spread/$(1).log 2>&1 \
	  || { grep -E '^Error' $(POWER_BUILD)/spread/$(1).log; exit 1; }
	@grep -q '^SPREAD FINISHED' $(POWER_BUILD)/spread/$(1).log || { echo "spread: $(1) did not finish"; exit 1; }
	@awk -F'\t' 'NR > 1 { gates++; sinks += $$2; buffers += $$3; if ($$8 > 50) far++; if ($$8 > most) { most = $$8; name = $$1 } } \
	  END { printf "spread $(1): %d gates, %d sinks, %d tree buffers behind them, %d with a sink over 50 um away, farthest %.1f um (%s)\n", \
	  gates, sinks, buffers, far, most, name }' $(POWER_BUILD)/spread/$(1).tsv
endef

gate-spread:
	$(call gate_spread,rsu_slice,)
	$(call gate_spread,rsu,SPREAD_LEF=$(POWER_FLOW)/rsu_slice/rsu_slice.lef)

# The ECO's own targets at idle: the spine's register file at most 0.40 mW, and the unit below the
# base. Both breakdowns come from make power-idle, the ECO's with POWER_TOP=rsu_eco.
ECO_IDLE_BASE ?= $(BUILD)/power/idle
ECO_IDLE ?= $(BUILD)/power-eco/idle
ECO_IDLE_REGISTER_FILE_MW ?= 0.40

.PHONY: check-eco-idle
check-eco-idle:
	python3 scripts/check_eco_idle.py --base-unit $(ECO_IDLE_BASE)/unit.csv --unit $(ECO_IDLE)/unit.csv \
	  --spine $(ECO_IDLE)/spine.csv --register-file-mw $(ECO_IDLE_REGISTER_FILE_MW)

# the register file's idle target on the unit as built, whose configuration gate opens only after a write
.PHONY: check-idle-register-file
check-idle-register-file:
	python3 scripts/check_eco_idle.py --unit $(BUILD)/power/idle/unit.csv --spine $(BUILD)/power/idle/spine.csv \
	  --register-file-mw $(ECO_IDLE_REGISTER_FILE_MW)
