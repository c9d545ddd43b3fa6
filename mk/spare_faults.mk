.PHONY: test-spare-faults

# Spare flip-flops are set aside by name, so a real register that is left unclocked or out of the
# chains must still fail each check. Both faults are planted in a copy of the slice's final layout.
# No open items are read, so that a row of signoff/pending can't turn a miss into OPEN.
SPARE_FAULTS_DIR ?= $(BUILD)/spare-faults
SPARE_FAULTS_DEF ?= $(SLICE_DIR)/final.def
SPARE_FAULTS_THREADS ?= 4
SPARE_FLOORPLAN = openroad -python -exit scripts/check_floorplan.py --level slice --pending /dev/null \
  --settings flow/rsu_slice/setup.tcl --synth $(SLICE_DIR)/1_synth.v
SPARE_SCAN = python3 scripts/scan_chains.py --top rsu_slice --expect 8

define spare_clock_count
	@env FLOW_OUT=$(2)/gate/rsu_slice SDC_MODE=merged CLOCK_COUNT_DEF=$(1) \
	  openroad -threads $(SPARE_FAULTS_THREADS) -no_splash -exit tests/cases/spares/clock_count.tcl \
	  > $(2)/clock_count.log 2>&1 || { tail -20 $(2)/clock_count.log; exit 1; }
endef

test-spare-faults:
	@for file in $(SPARE_FAULTS_DEF) $(SLICE_DIR)/final.v $(SLICE_DIR)/1_synth.v; do \
	  [ -s $$file ] || { echo "spare faults: $$file is missing, the slice flow writes it"; exit 1; }; \
	done
	@mkdir -p $(SPARE_FAULTS_DIR)/clean

# planting
	@for fault in unclocked unchained; do \
	  mkdir -p $(SPARE_FAULTS_DIR)/$$fault; \
	  env PLANT_DEF=$(SPARE_FAULTS_DEF) PLANT_FAULT=$$fault PLANT_OUT=$(SPARE_FAULTS_DIR)/$$fault \
	    openroad -threads $(SPARE_FAULTS_THREADS) -no_splash -exit tests/cases/spares/plant.tcl \
	    > $(SPARE_FAULTS_DIR)/$$fault/plant.log 2>&1 || { tail -20 $(SPARE_FAULTS_DIR)/$$fault/plant.log; exit 1; }; \
	  grep '^plant: ' $(SPARE_FAULTS_DIR)/$$fault/plant.log || { echo "spare faults: nothing planted"; exit 1; }; \
	done

# floorplan check
# The check is written for the placed layout, so other items of the final one may fail. Only the
# chain item is judged.
	@$(SPARE_FLOORPLAN) --def $(SPARE_FAULTS_DEF) > $(SPARE_FAULTS_DIR)/clean/floorplan.out 2>&1; \
	grep -E '^PASS every scan flop in a chain: ' $(SPARE_FAULTS_DIR)/clean/floorplan.out \
	  || { echo "spare faults: the chain item does not pass on the clean layout"; exit 1; }
	@if $(SPARE_FLOORPLAN) --def $(SPARE_FAULTS_DIR)/unchained/planted.def \
	  > $(SPARE_FAULTS_DIR)/unchained/floorplan.out 2>&1; then \
	  echo "spare faults: the floorplan check passed the unchained register"; exit 1; \
	fi
	@grep -E '^FAIL every scan flop in a chain: ' $(SPARE_FAULTS_DIR)/unchained/floorplan.out \
	  || { echo "spare faults: the chain item did not find the unchained register"; exit 1; }

# scan chain tracer
# The unclocked register stays in a chain with clocked ones, so the chain is reported on two
# clocks, one of them None.
	@$(SPARE_SCAN) --netlist $(SLICE_DIR)/final.v --out $(SPARE_FAULTS_DIR)/clean/scan \
	  > $(SPARE_FAULTS_DIR)/clean/scan.out 2>&1 \
	  || { tail -5 $(SPARE_FAULTS_DIR)/clean/scan.out; echo "spare faults: the tracer fails the clean netlist"; exit 1; }
	@if $(SPARE_SCAN) --netlist $(SPARE_FAULTS_DIR)/unchained/planted.v --out $(SPARE_FAULTS_DIR)/unchained/scan \
	  > $(SPARE_FAULTS_DIR)/unchained/scan.out 2>&1; then \
	  echo "spare faults: the tracer passed the unchained register"; exit 1; \
	fi
	@grep -E '^scan rsu_slice: 1 scan flops are in no chain, ' $(SPARE_FAULTS_DIR)/unchained/scan.out \
	  || { echo "spare faults: the tracer did not find the unchained register"; exit 1; }
	@if $(SPARE_SCAN) --netlist $(SPARE_FAULTS_DIR)/unclocked/planted.v --out $(SPARE_FAULTS_DIR)/unclocked/scan \
	  > $(SPARE_FAULTS_DIR)/unclocked/scan.out 2>&1; then \
	  echo "spare faults: the tracer passed the unclocked register"; exit 1; \
	fi
	@grep -E '^scan rsu_slice: chain [0-9]+: flops on several clocks .*None' $(SPARE_FAULTS_DIR)/unclocked/scan.out \
	  || { echo "spare faults: the tracer did not find a chain without its clock"; exit 1; }

# clock pins without a clock
	$(call spare_clock_count,$(SPARE_FAULTS_DEF),$(SPARE_FAULTS_DIR)/clean)
	@grep -E '^registers_without_clock 0$$' $(SPARE_FAULTS_DIR)/clean/clock_count.log \
	  || { echo "spare faults: the clean layout has registers without a clock"; exit 1; }
	$(call spare_clock_count,$(SPARE_FAULTS_DIR)/unclocked/planted.def,$(SPARE_FAULTS_DIR)/unclocked)
	@grep -E '^registers_without_clock 1$$' $(SPARE_FAULTS_DIR)/unclocked/clock_count.log \
	  || { echo "spare faults: the unclocked register was not counted"; exit 1; }

# flow gate
# The session skips the router checks, so the gate fails their rows as not measured on the clean
# layout too. Only the unconstrained endpoints are judged.
	@python3 scripts/flow_gate.py --build $(SPARE_FAULTS_DIR)/clean/gate --pending /dev/null rsu_slice \
	  > $(SPARE_FAULTS_DIR)/clean/gate.out; \
	grep -E '^pass flow\.rsu_slice\.unconstrained_endpoints = 0$$' $(SPARE_FAULTS_DIR)/clean/gate.out \
	  || { echo "spare faults: the clean layout has unconstrained endpoints"; exit 1; }
	@if python3 scripts/flow_gate.py --build $(SPARE_FAULTS_DIR)/unclocked/gate --pending /dev/null rsu_slice \
	  > $(SPARE_FAULTS_DIR)/unclocked/gate.out; then \
	  echo "spare faults: the flow gate passed the unclocked register"; exit 1; \
	fi
	@grep -E '^FAIL flow\.rsu_slice\.unconstrained_endpoints = [1-9]' $(SPARE_FAULTS_DIR)/unclocked/gate.out \
	  || { echo "spare faults: the flow gate did not find unconstrained endpoints"; exit 1; }

# flat timing
	@if $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(SPARE_FAULTS_DIR)/flat \
	  FLAT_SLICE_NETLIST=$(SPARE_FAULTS_DIR)/unclocked/planted.v FLAT_MODES=func FLAT_CORNERS=SS \
	  FLAT_PENDING=/dev/null FLAT_THREADS=$(SPARE_FAULTS_THREADS) > $(SPARE_FAULTS_DIR)/flat.out 2>&1; then \
	  echo "spare faults: flat timing passed the unclocked register"; exit 1; \
	fi
	@grep -E '^unconstrained/func/SS [1-9][0-9.]* <=0 FAIL' $(SPARE_FAULTS_DIR)/flat/report.txt \
	  || { tail -20 $(SPARE_FAULTS_DIR)/flat.out; echo "spare faults: flat timing did not find unconstrained endpoints"; exit 1; }
	@echo "spare faults: both planted registers failed every check as expected"
