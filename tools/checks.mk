# scan shift and four-state reset simulations, by poppy

CHECKS_DIR = $(BUILD)/checks
CHECK_THREADS ?= $(THREADS)
CELL_MODELS = $(CHECKS_DIR)/cells/asap7_cells.v
MACRO_MODELS = $(wildcard rtl/macro_models/*.sv)

.PHONY: scan-sim scan-sim-slice scan-sim-top xprop-sim

$(CELL_MODELS): scripts/kit_cell_models.py
	python3 scripts/kit_cell_models.py --out $@

# scan shift
# The netlist comes from the furthest stage of the layout (SCAN_STAGE picks another), or is given
# whole as SCAN_NETLIST_SLICE or SCAN_NETLIST_TOP.
SCAN_STAGE ?=
SCAN_NETLIST_SLICE ?=
SCAN_NETLIST_TOP ?=
SCAN_TOP_DIR ?= $(TOP_DIR)

define scan_netlist
	@mkdir -p $(3)
	@if [ -n "$(2)" ]; then \
	  echo "scan: netlist $(2), given"; cp $(2) $(3)/netlist.v; \
	else \
	  stage=$(if $(SCAN_STAGE),$(SCAN_STAGE),$$(scripts/last_stage.sh $(1))) || exit 1; \
	  echo "scan: netlist of stage $$stage ($(1)/$$stage.odb)"; \
	  NETLIST_DB=$(1)/$$stage.odb NETLIST_OUT=$(3)/netlist.v \
	    laypnr -threads $(CHECK_THREADS) -exit scripts/netlist_from_db.tcl > $(3)/netlist.log 2>&1 \
	    || { tail -20 $(3)/netlist.log; exit 1; }; \
	fi
endef

define scan_run
	@start=$$(date +%s); \
	poppy sim -nospecify --threads $(CHECK_THREADS) -I $(1) --top scan_tb tests/scan/scan_tb.sv $(1)/scan_dut.sv \
	  $(2) $(CELL_MODELS) > $(1)/sim.log 2>&1; status=$$?; \
	grep -E '^(scan|ERROR|FATAL)' $(1)/sim.log | grep -v '^scan chain .* as shifted in' | head -20; \
	echo "scan: simulation exit $$status after $$(( $$(date +%s) - start )) s (log in $(1)/sim.log)"; \
	exit $$status
endef

scan-sim-slice: $(CELL_MODELS)
	$(call scan_netlist,$(SLICE_DIR),$(SCAN_NETLIST_SLICE),$(CHECKS_DIR)/scan/rsu_slice)
	python3 scripts/scan_chains.py --netlist $(CHECKS_DIR)/scan/rsu_slice/netlist.v --top rsu_slice --expect 8 \
	  --out $(CHECKS_DIR)/scan/rsu_slice
	$(call scan_run,$(CHECKS_DIR)/scan/rsu_slice,$(CHECKS_DIR)/scan/rsu_slice/netlist.v $(MACRO_MODELS))

# the slices at the top are stand-ins that pass each chain through as many flops as the slice has
scan-sim-top: $(CELL_MODELS) scan-sim-slice
	$(call scan_netlist,$(SCAN_TOP_DIR),$(SCAN_NETLIST_TOP),$(CHECKS_DIR)/scan/rsu)
	python3 scripts/scan_chains.py --netlist $(CHECKS_DIR)/scan/rsu/netlist.v --top rsu --expect 36 \
	  --block rsu_slice=$(CHECKS_DIR)/scan/rsu_slice/chains.json --out $(CHECKS_DIR)/scan/rsu
	$(call scan_run,$(CHECKS_DIR)/scan/rsu,$(CHECKS_DIR)/scan/rsu/netlist.v $(CHECKS_DIR)/scan/rsu/rsu_slice_standin.sv)

scan-sim: scan-sim-slice scan-sim-top

# four-state reset
# XPROP_REPLACE names edited copies of RTL files, which take the place of the files of the same name.
XPROP_RTL ?= rtl/rsu_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv) $(wildcard rtl/spine/*.sv) \
  rtl/rsu.sv $(MACRO_MODELS) $(wildcard rtl/cell_models/*.sv)
XPROP_REPLACE ?=
XPROP_SEED ?= 1
XPROP_SOURCES = $(filter-out $(addprefix %/,$(notdir $(XPROP_REPLACE))),$(XPROP_RTL)) $(XPROP_REPLACE)

xprop-sim:
	@mkdir -p $(CHECKS_DIR)/xprop
	@start=$$(date +%s); \
	poppy sim --threads $(CHECK_THREADS) --seed $(XPROP_SEED) --top xprop_tb tests/xprop/xprop_tb.sv \
	  $(XPROP_SOURCES) > $(CHECKS_DIR)/xprop/sim.log 2>&1; status=$$?; \
	grep -E '^(ERROR|FATAL)' $(CHECKS_DIR)/xprop/sim.log | sort | uniq -c | sort -rn | head -12; \
	grep '^xprop' $(CHECKS_DIR)/xprop/sim.log; \
	echo "xprop: simulation exit $$status after $$(( $$(date +%s) - start )) s (log in $(CHECKS_DIR)/xprop/sim.log)"; \
	exit $$status

# static IR drop of the top, by laypnr, with each slice's power spread over the vias that feed it
# The cell powers come from the top's sign-off run and the slice's power from the slice's own run,
# unless IR_SLICE_MW gives it. The analysis is at the typical corner's 0.7 V, as the sign-off's.
IR_DIR = $(CHECKS_DIR)/ir
IR_POWERS ?= $(BUILD)/signoff/rsu/power/instances.tsv
IR_SLICE_REPORT ?= $(BUILD)/signoff/rsu_slice/report.json
IR_SLICE_MW ?=

.PHONY: ir-top
ir-top:
	@mkdir -p $(IR_DIR)
	@rm -f $(IR_DIR)/report.txt
	@test -s $(IR_POWERS) || { echo "ir: no cell powers in $(IR_POWERS), run the top's sign-off first"; exit 1; }
	@slice_mw="$(IR_SLICE_MW)"; \
	if [ -z "$$slice_mw" ]; then \
	  slice_mw=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	    $(IR_SLICE_REPORT)) || { echo "ir: no slice power in $(IR_SLICE_REPORT)"; exit 1; }; \
	fi; \
	echo "ir: $$slice_mw mW a slice"; \
	env $(TOP_ENV) SDC_MODE=func IR_REPORT=$(IR_DIR)/report.txt IR_INSTANCE_POWERS=$(IR_POWERS) IR_SLICE_MW=$$slice_mw \
	  IR_VOLTS=0.7 IR_LIMIT_PCT=2 laypnr -threads $(CHECK_THREADS) -exit scripts/top_ir.tcl > $(IR_DIR)/ir.log 2>&1; \
	status=$$?; \
	cat $(IR_DIR)/report.txt 2>/dev/null; \
	test $$(grep -c '^drop/' $(IR_DIR)/report.txt 2>/dev/null || echo 0) -eq 2 || { tail -20 $(IR_DIR)/ir.log; echo "ir: no report"; exit 1; }; \
	exit $$status
