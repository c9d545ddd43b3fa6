# idle activity of the whole unit at gate level, slices as netlists
# The window opens at 544.5 ns, just after the falling edge before cycle 600 of idle_tb, and is
# given to poppy in ticks of 100 fs, the design's finest precision. Registers without a reset
# start at random values, so that none is unknown in the window.
POWER_IDLE_FROM_TICKS = 5445000
POWER_IDLE_SEED ?= 1

define power_idle_sim
	poppy sim --threads $(POWER_THREADS) --seed $(POWER_IDLE_SEED) --top idle_tb -nospecify \
	  -initreg random:$(POWER_IDLE_SEED) --x-initial 0 tests/idle/idle_tb.sv $(POWER_CELL_MODELS) \
	  $(POWER_MACRO_MODELS) $(POWER_IDLE_NETLISTS) +idle_cycles=$(POWER_IDLE_CYCLES) \
	  --activity $@ --activity-from $(POWER_IDLE_FROM_TICKS) > $(dir $@)sim.log 2>&1 \
	  || { grep -E 'error|idle:' $(dir $@)sim.log | head -20; rm -f $@; exit 1; }
	@grep '^idle:' $(dir $@)sim.log
endef
