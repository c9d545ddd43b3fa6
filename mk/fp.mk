FP_BUILD ?= $(BUILD)/fp
FP_OBJ ?= $(FP_BUILD)/obj
FP_VECTORS ?= $(FP_BUILD)/vectors
FP_RTL ?= rtl/slice/rsu_fp_mul.sv rtl/slice/rsu_fp_add.sv rtl/slice/rsu_fp_recip.sv rtl/slice/rsu_fix_to_fp.sv
FP_THREADS ?= 2

# the reciprocal is built to round correctly, so it is held to zero units in the last place
.PHONY: test-fp
test-fp: $(FP_VECTORS)/done
	verilator --binary --timing -j $(FP_THREADS) --timescale 1ns/1ps \
	  --top-module fp_tb -Mdir $(FP_OBJ) -o fp_tb \
	  tests/fp/fp_tb.sv $(FP_RTL)
	$(FP_OBJ)/fp_tb +vectors=$(FP_VECTORS) +sweep +recip_ulps=0

$(FP_VECTORS)/done: tests/fp/gen_vectors.py
	python3 tests/fp/gen_vectors.py --out $(FP_VECTORS)
	touch $@
