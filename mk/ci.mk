# continuous integration: function checks, the flow as far as it reaches, early sign-off, floorplan
# targets, the flow gate and equivalence

CI_OUT := $(BUILD)/ci
CI_FLOW_TARGETS ?= flow
CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-function ci-flow ci-early ci-floorplan ci-gate

ci: ci-function ci-flow ci-early ci-floorplan ci-gate ci-equiv

# the configuration pins' unit test runs on the register block and on the first version of its gate, and
# the image-space sums' bound check on the residual unit and on a deliberate fault
ci-function:
	signoff run signoff/rsu_slice.toml --only $(CI_CHECKS) -j $(THREADS) --out $(CI_OUT)/rsu_slice.function
	signoff run signoff/rsu.toml --only $(CI_CHECKS) -j $(THREADS) --out $(CI_OUT)/rsu.function
	$(MAKE) test-configuration-pins test-configuration-pins-first test-sums-bound test-sums-bound-fault

ci-flow:
	$(MAKE) $(CI_FLOW_TARGETS) SLICE_THREADS=$(THREADS) TOP_THREADS=$(THREADS)

ci-early: ci-flow
	signoff run signoff/rsu_slice.toml --early $(BUILD)/flow/rsu_slice/3_1_spares.def --out $(CI_OUT)/rsu_slice.early
	signoff run signoff/rsu.toml --early $(BUILD)/flow/rsu/3_1_spares.def --out $(CI_OUT)/rsu.early

ci-floorplan: ci-flow
	$(MAKE) check-floorplan-slice check-floorplan-top

ci-gate: ci-flow
	python3 scripts/flow_gate.py rsu_slice rsu

check-floorplan-top: $(BUILD)/flow/rsu/3_1_spares.odb
	openroad -python -exit scripts/check_floorplan.py --level top --def $(BUILD)/flow/rsu/3_1_spares.def \
	  --settings flow/rsu/setup.tcl --lef $(TOP_SLICE_LEF)
