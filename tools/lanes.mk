# lane-count trial: the whole slice synthesized by gatesyn with the flow's own script and settings,
# the back end's throughput test and the testbench's workload run, at each lane count

LANE_TRIAL_COUNTS ?= 1 2 3 4 5
LANE_DIR := $(BUILD)/lanes

.PHONY: lane-trial
.PRECIOUS: $(LANE_DIR)/%/rsu_pkg.sv $(LANE_DIR)/%/obj/rsu_tb

# mk/ is read after this file, so the lists that its rules use are spelled out here
LANE_BENCH_RTL := $(filter-out rtl/rsu_pkg.sv,$(SLICE_RTL)) $(wildcard rtl/spine/*.sv) rtl/rsu.sv \
  $(wildcard rtl/macro_models/*.sv) $(wildcard rtl/cell_models/*.sv)

$(LANE_DIR)/%/rsu_pkg.sv: rtl/rsu_pkg.sv
	mkdir -p $(@D)
	sed 's/localparam int SLICE_LANES = [0-9];/localparam int SLICE_LANES = $*;/' $< > $@
	grep -q 'SLICE_LANES = $*;' $@

$(LANE_DIR)/%/1_synth.v: $(LANE_DIR)/%/rsu_pkg.sv $(SLICE_RTL) tools/synth.tcl flow/common/kit.tcl $(SLICE_SDC)
	mkdir -p $(@D)/reports
	env SYNTH_TOP=rsu_slice SYNTH_OUT=$(@D) SYNTH_SDC=constraints/rsu_slice.sdc \
	  SYNTH_FILES="$< $(filter-out rtl/rsu_pkg.sv,$(SLICE_RTL))" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  THREADS=$(SLICE_THREADS) SDC_MODE=merged gatesyn tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

$(LANE_DIR)/%/obj/rsu_tb: $(LANE_DIR)/%/rsu_pkg.sv tb/rsu_tb.sv $(LANE_BENCH_RTL)
	mkdir -p $(@D)
	verilator --binary --timing -j 2 -Wno-fatal --top-module rsu_tb -Mdir $(@D) -o rsu_tb \
	  $< $(LANE_BENCH_RTL) tb/rsu_tb.sv > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

$(LANE_DIR)/%/workload.log: $(LANE_DIR)/%/obj/rsu_tb $(wildcard tb/vectors/*.hex)
	$< +test=workload > $@ 2>&1 || { tail -20 $@; exit 1; }
	grep -q '^BENCH PASS' $@

$(LANE_DIR)/%/throughput.log: $(BUILD)/backend/lanes%/Vtb_backend $(BUILD)/backend/stim_throughput.txt
	$< +stim=$(BUILD)/backend/stim_throughput.txt +expect=$(BUILD)/backend/expect_throughput.txt \
	  +verilator+rand+reset+2 > $@ 2>&1 || { tail -20 $@; exit 1; }
	grep -q '^TEST PASS' $@

lane-trial: $(foreach n,$(LANE_TRIAL_COUNTS),$(LANE_DIR)/$(n)/1_synth.v $(LANE_DIR)/$(n)/workload.log $(LANE_DIR)/$(n)/throughput.log)
	python3 scripts/lane_table.py $(foreach n,$(LANE_TRIAL_COUNTS),$(LANE_DIR)/$(n)) | tee $(LANE_DIR)/table.txt
