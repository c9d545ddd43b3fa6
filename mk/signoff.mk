# the whole sign-off, from a clean checkout to GDS at both levels and the top's ECO, then the
# project's own checks

SIGNOFF_THREADS ?= 4
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-slice signoff-top signoff-own signoff-eco signoff-own-eco

signoff: signoff-slice signoff-top signoff-own signoff-eco signoff-own-eco

signoff-slice:
	$(MAKE) flow
	signoff run signoff/rsu_slice.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

signoff-top: signoff-slice
	signoff run signoff/rsu.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

# checks that the sign-off command does not make; each fails on a miss that signoff/pending does not list
# The base's hand-off views go to folders of their own, since the unit is handed over with its ECO.
signoff-own: signoff-top
	@status=0; \
	$(MAKE) -k flat-timing scan-sim xprop-sim check-floorplan-slice check-floorplan-top ir-top power-idle || status=1; \
	$(MAKE) -k check-handoff check-chip-context UNIT_DIR=$(TOP_DIR) HANDOFF_DIR=$(BUILD)/handoff-base \
	  CHIP_DIR=$(BUILD)/chip-context-base || status=1; \
	python3 scripts/flow_gate.py rsu_slice rsu rsu_eco || status=1; \
	exit $$status

signoff-eco: signoff-top
	$(MAKE) $(BUILD)/eco/design.json
	signoff run signoff/rsu_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

# the same own checks on the ECO'd unit, with the patched RTL where a check reads RTL
signoff-own-eco: signoff-eco
	@status=0; \
	$(MAKE) -k flat-timing FLAT_DIR=$(BUILD)/flat-eco FLAT_TOP_NETLIST=$(ECO_DIR)/final.v \
	  FLAT_TOP_SPEF=$(ECO_DIR)/final.spef || status=1; \
	$(MAKE) -k scan-sim xprop-sim CHECKS_DIR=$(BUILD)/checks-eco SCAN_TOP_DIR=$(ECO_DIR) SCAN_STAGE=final \
	  XPROP_REPLACE=$(BUILD)/eco/rtl/spine/rsu_regs.sv || status=1; \
	$(MAKE) -k test-eco test-eco-first check-handoff check-sdc-readback check-chip-context || status=1; \
	$(MAKE) power-idle POWER_TOP=rsu_eco POWER_BUILD=$(BUILD)/power-eco && $(MAKE) check-eco-idle || status=1; \
	exit $$status
