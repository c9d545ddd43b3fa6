BACKEND_BUILD := $(BUILD)/backend
BACKEND_LANE_COUNTS ?= 1 2 4

BACKEND_RTL := \
  rtl/rsu_pkg.sv \
  rtl/macro_models/fakeram_256x64.sv \
  rtl/common/rsu_sram_256x64.sv \
  rtl/common/rsu_clock_gate.sv \
  rtl/cell_models/ICGx1_ASAP7_75t_R.sv \
  rtl/slice/rsu_fp_mul.sv \
  rtl/slice/rsu_fp_add.sv \
  rtl/slice/rsu_fp_recip.sv \
  rtl/slice/rsu_lane.sv \
  rtl/slice/rsu_acc.sv \
  rtl/slice/rsu_be_opfile.sv \
  rtl/slice/rsu_be_point.sv \
  rtl/slice/rsu_seq_rom.sv \
  rtl/slice/rsu_seq_expand.sv \
  rtl/slice/rsu_seq_schur.sv \
  rtl/slice/rsu_out_fifo.sv \
  rtl/slice/rsu_out_packet.sv \
  rtl/slice/rsu_backend.sv

BACKEND_TESTS := basic throughput exact

.PHONY: test-backend backend-rom-check

# the committed program tables must match their generator
backend-rom-check:
	mkdir -p $(BACKEND_BUILD)/rom
	python3 rtl/slice/gen/gen_seq_rom.py --out $(BACKEND_BUILD)/rom
	diff -q $(BACKEND_BUILD)/rom/rsu_seq_rom.sv rtl/slice/rsu_seq_rom.sv

$(BACKEND_BUILD)/lanes%/Vtb_backend: $(BACKEND_RTL) tests/backend/tb_backend.sv
	mkdir -p $(dir $@)
	verilator --binary --timing -j 2 -Wno-fatal --assert --x-initial unique \
	  -GLANES=$* --top-module tb_backend --Mdir $(dir $@) \
	  $(BACKEND_RTL) tests/backend/tb_backend.sv

$(BACKEND_BUILD)/stim_%.txt: tests/backend/gen_vectors.py
	python3 tests/backend/gen_vectors.py --test $* --out $(BACKEND_BUILD)

# every lane count runs every test, the exact one compared bit for bit
test-backend: backend-rom-check $(BACKEND_LANE_COUNTS:%=$(BACKEND_BUILD)/lanes%/Vtb_backend) $(BACKEND_TESTS:%=$(BACKEND_BUILD)/stim_%.txt)
	set -e; for lanes in $(BACKEND_LANE_COUNTS); do \
	  $(BACKEND_BUILD)/lanes$$lanes/Vtb_backend +stim=$(BACKEND_BUILD)/stim_basic.txt \
	    +expect=$(BACKEND_BUILD)/expect_basic.txt +backpressure=1 +verilator+rand+reset+2; \
	  $(BACKEND_BUILD)/lanes$$lanes/Vtb_backend +stim=$(BACKEND_BUILD)/stim_throughput.txt \
	    +expect=$(BACKEND_BUILD)/expect_throughput.txt +verilator+rand+reset+2; \
	  $(BACKEND_BUILD)/lanes$$lanes/Vtb_backend +stim=$(BACKEND_BUILD)/stim_exact.txt \
	    +expect=$(BACKEND_BUILD)/expect_exact.txt +backpressure=1 +verilator+rand+reset+2; \
	done
