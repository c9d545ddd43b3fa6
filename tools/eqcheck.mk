# equivalence of the last layout netlist with the RTL, by eqcheck

EQUIV_DIR = $(BUILD)/checks/equiv
EQUIV_THREADS ?= $(THREADS)
EQUIV_WALL ?= 3600
EQUIV_STAGE ?=
EQUIV_NETLIST ?=

EQUIV_OPTIONS = --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL) $(if $(EQUIV_STAGE),--stage $(EQUIV_STAGE)) \
  $(if $(EQUIV_NETLIST),--netlist $(EQUIV_NETLIST))

.PHONY: equiv-slice equiv-top ci-equiv

# slice, with its SRAMs compared at their pins
equiv-slice:
	tools/eqcheck/run.sh --top rsu_slice --flow $(SLICE_DIR) --out $(EQUIV_DIR)/rsu_slice --clocks clk \
	  $(EQUIV_OPTIONS) $(SLICE_RTL)

# top, with the four slices compared at their pins
equiv-top:
	tools/eqcheck/run.sh --top rsu --flow $(TOP_DIR) --out $(EQUIV_DIR)/rsu --clocks "clk pclk" \
	  --blackbox rsu_slice $(EQUIV_OPTIONS) $(TOP_RTL) $(TOP_SLICE_PORTS)

# both levels run even when the first fails, so that one report shows both
ci-equiv: ci-flow
	@status=0; \
	$(MAKE) --no-print-directory equiv-slice || status=1; \
	$(MAKE) --no-print-directory equiv-top || status=1; \
	exit $$status
