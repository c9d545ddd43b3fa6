# the whole sign-off, from a clean checkout to GDS at both levels, then the project's own checks
# The metal-only ECO of commit b54745a and its configuration (signoff/rsu_eco.toml) run at that commit.

SIGNOFF_THREADS ?= 4
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-slice signoff-top signoff-own

signoff: signoff-slice signoff-top signoff-own

signoff-slice:
	$(MAKE) flow
	signoff run signoff/rsu_slice.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

signoff-top: signoff-slice
	signoff run signoff/rsu.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

# checks that the sign-off command does not make; each fails on a miss that signoff/pending does not list
signoff-own: signoff-top
	@status=0; \
	$(MAKE) -k flat-timing scan-sim xprop-sim check-floorplan-slice check-floorplan-top ir-top || status=1; \
	$(MAKE) -k test-configuration-pins test-configuration-pins-first check-handoff check-sdc-readback \
	  check-chip-context || status=1; \
	$(MAKE) power-idle && $(MAKE) check-idle-register-file || status=1; \
	python3 scripts/flow_gate.py rsu_slice rsu || status=1; \
	exit $$status
