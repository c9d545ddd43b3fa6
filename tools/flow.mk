# synthesis by gatesyn, layout by laypnr, pictures by openroad

THREADS ?= 4
SYNTH_EFFORT ?= medium
SLICE_DIR := $(BUILD)/flow/rsu_slice
SLICE_RTL ?= rtl/rsu_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv)
SLICE_SDC := constraints/rsu_slice.sdc constraints/rsu_slice_views.sdc constraints/rsu_slice_shift.sdc
FLOW_COMMON := $(wildcard flow/common/*.tcl)
SLICE_SETUP := flow/rsu_slice/setup.tcl $(FLOW_COMMON) $(SLICE_SDC) /opt/signoff/sdc.tcl

.PHONY: flow synth-slice floorplan-slice place-slice check-floorplan-slice early-slice FORCE
flow: place-slice

# A stage reruns when the hash of its input files and settings changes, not their dates: the stamp
# is rewritten only then.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# runs a tool with its log and run time under logs/
define logged
	@mkdir -p $(SLICE_DIR)/logs
	/usr/bin/time -f '$(1) %e s, %M kB' -o $(SLICE_DIR)/logs/$(1).time $(2) > $(SLICE_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/logs/$(1).log; exit 1; }
	@cat $(SLICE_DIR)/logs/$(1).time
endef

LAYPNR_ENV := FLOW_OUT=$(SLICE_DIR) SDC_MODE=merged

# synthesis
$(SLICE_DIR)/stamps/synth: FORCE
	$(call stamp,$(SLICE_RTL) tools/synth.tcl flow/common/kit.tcl $(SLICE_SDC) /opt/signoff/sdc.tcl,$(SYNTH_EFFORT) $(shell gatesyn --version | head -1))

$(SLICE_DIR)/1_synth.v: $(SLICE_DIR)/stamps/synth
	@mkdir -p $(SLICE_DIR)/reports
	$(call logged,1_synth,env SYNTH_TOP=rsu_slice SYNTH_OUT=$(SLICE_DIR) SYNTH_SDC=constraints/rsu_slice.sdc \
	  SYNTH_FILES="$(SLICE_RTL)" SYNTH_EFFORT=$(SYNTH_EFFORT) THREADS=$(THREADS) SDC_MODE=merged gatesyn tools/synth.tcl)
	@cat $(SLICE_DIR)/reports/synth_mix.rpt

synth-slice: $(SLICE_DIR)/1_synth.v

# floorplan, power grid, pins and scan flops
$(SLICE_DIR)/stamps/floorplan: $(SLICE_DIR)/1_synth.v FORCE
	$(call stamp,$< $(SLICE_SETUP) flow/rsu_slice/floorplan.tcl flow/rsu_slice/pdn.tcl,$(THREADS) $(shell laypnr -version))

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/stamps/floorplan
	$(call logged,2_floorplan,env $(LAYPNR_ENV) laypnr -threads $(THREADS) -exit flow/rsu_slice/floorplan.tcl)

floorplan-slice: $(SLICE_DIR)/2_floorplan.odb

# placement, scan chains and timing repair
$(SLICE_DIR)/stamps/place: $(SLICE_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(SLICE_DIR)/2_floorplan.def $(SLICE_SETUP) flow/rsu_slice/place.tcl,$(THREADS) $(shell laypnr -version))

$(SLICE_DIR)/3_place.odb: $(SLICE_DIR)/stamps/place
	$(call logged,3_place,env $(LAYPNR_ENV) laypnr -threads $(THREADS) -exit flow/rsu_slice/place.tcl)

$(SLICE_DIR)/3_place.png: $(SLICE_DIR)/3_place.odb flow/common/picture.tcl
	$(call logged,3_place_picture,env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE_DIR)/3_place.def PICTURE_PNG=$@ \
	  openroad -threads $(THREADS) -exit flow/common/picture.tcl)

place-slice: $(SLICE_DIR)/3_place.odb $(SLICE_DIR)/3_place.png
	@cat $(SLICE_DIR)/reports/3_place.slack.rpt $(SLICE_DIR)/reports/3_place.cells.rpt

check-floorplan-slice: $(SLICE_DIR)/3_place.odb
	openroad -python -exit scripts/check_floorplan.py --level slice --def $(SLICE_DIR)/3_place.def \
	  --settings flow/rsu_slice/setup.tcl

early-slice: $(SLICE_DIR)/3_place.odb
	signoff run signoff/rsu_slice.toml --early $(SLICE_DIR)/3_place.def
