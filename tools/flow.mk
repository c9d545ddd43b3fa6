# synthesis by gatesyn, layout by laypnr, pictures by openroad, GDS by KLayout

THREADS ?= 4
# each level has its own count, so that a run of one level never redoes the other
SLICE_THREADS ?= $(THREADS)
TOP_THREADS ?= $(THREADS)
SYNTH_EFFORT ?= medium
SLICE_DIR := $(BUILD)/flow/rsu_slice
SLICE_RTL ?= rtl/rsu_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv)
SLICE_SDC := constraints/rsu_slice.sdc constraints/rsu_slice_views.sdc constraints/rsu_slice_shift.sdc
FLOW_COMMON := $(wildcard flow/common/*.tcl)
SLICE_SETUP := flow/rsu_slice/setup.tcl $(FLOW_COMMON) $(SLICE_SDC) /opt/signoff/sdc.tcl

.PHONY: flow synth-slice floorplan-slice place-slice spares-slice cts-slice global-route-slice route-slice eco-slice vt-slice finish-slice views-slice gds-slice check-floorplan-slice early-slice clone-trial-slice FORCE

# A stage reruns when the hash of its input files and settings changes, not their dates: the stamp
# is rewritten only then.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# Runs a tool with its log and run time under logs/. A stage's old gate report goes first, so that
# a run that fails never leaves one behind.
define logged
	@mkdir -p $(SLICE_DIR)/logs
	@rm -f $(SLICE_DIR)/reports/$(1).gate
	/usr/bin/time -f '$(1) %e s, %M kB' -o $(SLICE_DIR)/logs/$(1).time $(2) > $(SLICE_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/logs/$(1).log; exit 1; }
	@cat $(SLICE_DIR)/logs/$(1).time
endef

# laypnr's tree builder spends skew on timing unless its own -max_skew bounds it
LAYPNR_ENV := FLOW_OUT=$(SLICE_DIR) SDC_MODE=merged TREE_SKEW_OPTION=-max_skew

# synthesis
$(SLICE_DIR)/stamps/synth: FORCE
	$(call stamp,$(SLICE_RTL) tools/synth.tcl flow/common/kit.tcl $(SLICE_SDC) /opt/signoff/sdc.tcl,$(SYNTH_EFFORT) $(shell gatesyn --version | head -1))

$(SLICE_DIR)/1_synth.v: $(SLICE_DIR)/stamps/synth
	@mkdir -p $(SLICE_DIR)/reports
	$(call logged,1_synth,env SYNTH_TOP=rsu_slice SYNTH_OUT=$(SLICE_DIR) SYNTH_SDC=constraints/rsu_slice.sdc \
	  SYNTH_FILES="$(SLICE_RTL)" SYNTH_EFFORT=$(SYNTH_EFFORT) THREADS=$(SLICE_THREADS) SDC_MODE=merged gatesyn tools/synth.tcl)
	@cat $(SLICE_DIR)/reports/synth_mix.rpt

synth-slice: $(SLICE_DIR)/1_synth.v

# floorplan, power grid, pins and scan flops
$(SLICE_DIR)/stamps/floorplan: $(SLICE_DIR)/1_synth.v FORCE
	$(call stamp,$< $(SLICE_SETUP) flow/rsu_slice/floorplan.tcl flow/rsu_slice/pdn.tcl,$(SLICE_THREADS) $(shell laypnr -version))

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/stamps/floorplan
	$(call logged,2_floorplan,env $(LAYPNR_ENV) laypnr -threads $(SLICE_THREADS) -exit flow/rsu_slice/floorplan.tcl)

floorplan-slice: $(SLICE_DIR)/2_floorplan.odb

# placement, scan chains and timing repair
$(SLICE_DIR)/stamps/place: $(SLICE_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(SLICE_DIR)/2_floorplan.def $(SLICE_SETUP) flow/rsu_slice/place.tcl,$(SLICE_THREADS) $(shell laypnr -version))

$(SLICE_DIR)/3_place.odb: $(SLICE_DIR)/stamps/place
	$(call logged,3_place,env $(LAYPNR_ENV) laypnr -threads $(SLICE_THREADS) -exit flow/rsu_slice/place.tcl)

$(SLICE_DIR)/3_place.png: $(SLICE_DIR)/3_place.odb flow/common/picture.tcl
	$(call logged,3_place_picture,env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE_DIR)/3_place.def PICTURE_PNG=$@ \
	  openroad -threads $(SLICE_THREADS) -exit flow/common/picture.tcl)

place-slice: $(SLICE_DIR)/3_place.odb $(SLICE_DIR)/3_place.png
	@cat $(SLICE_DIR)/reports/3_place.slack.rpt $(SLICE_DIR)/reports/3_place.cells.rpt

# spare-cell islands, fixed in place before the tree
$(SLICE_DIR)/stamps/spares: $(SLICE_DIR)/3_place.odb FORCE
	$(call stamp,$(SLICE_DIR)/3_place.def $(SLICE_SETUP) flow/common/spares.tcl flow/rsu_slice/spares.tcl,$(SLICE_THREADS) $(shell laypnr -version))

$(SLICE_DIR)/3_1_spares.odb: $(SLICE_DIR)/stamps/spares
	$(call logged,3_1_spares,env $(LAYPNR_ENV) laypnr -threads $(SLICE_THREADS) -exit flow/rsu_slice/spares.tcl)

spares-slice: $(SLICE_DIR)/3_1_spares.odb
	@cat $(SLICE_DIR)/reports/3_1_spares.rpt | tail -2

# clock tree, with a leaf buffer of its own for each SRAM, then repair against the tree
$(SLICE_DIR)/stamps/cts: $(SLICE_DIR)/3_1_spares.odb FORCE
	$(call stamp,$(SLICE_DIR)/3_1_spares.def $(SLICE_SETUP) flow/rsu_slice/cts.tcl,$(SLICE_THREADS) $(shell laypnr -version))

$(SLICE_DIR)/4_cts.odb: $(SLICE_DIR)/stamps/cts
	$(call logged,4_cts,env $(LAYPNR_ENV) laypnr -threads $(SLICE_THREADS) -exit flow/rsu_slice/cts.tcl)

cts-slice: $(SLICE_DIR)/4_cts.odb
	@cat $(SLICE_DIR)/reports/4_cts.slack.rpt $(SLICE_DIR)/reports/4_cts.gate

# global route, with repair on its parasitics
$(SLICE_DIR)/stamps/global-route: $(SLICE_DIR)/4_cts.odb FORCE
	$(call stamp,$(SLICE_DIR)/4_cts.def $(SLICE_SETUP) flow/rsu_slice/global_route.tcl,$(SLICE_THREADS) $(shell laypnr -version))

$(SLICE_DIR)/5_1_global_route.odb: $(SLICE_DIR)/stamps/global-route
	$(call logged,5_1_global_route,env $(LAYPNR_ENV) laypnr -threads $(SLICE_THREADS) -exit flow/rsu_slice/global_route.tcl)

global-route-slice: $(SLICE_DIR)/5_1_global_route.odb
	@cat $(SLICE_DIR)/reports/5_1_global_route.slack.rpt $(SLICE_DIR)/reports/5_1_global_route.gate

# detailed route
$(SLICE_DIR)/stamps/route: $(SLICE_DIR)/5_1_global_route.odb FORCE
	$(call stamp,$(SLICE_DIR)/5_1_global_route.def $(SLICE_SETUP) flow/rsu_slice/route.tcl,$(SLICE_THREADS) $(shell laypnr -version))

$(SLICE_DIR)/5_route.odb: $(SLICE_DIR)/stamps/route
	$(call logged,5_route,env $(LAYPNR_ENV) laypnr -threads $(SLICE_THREADS) -exit flow/rsu_slice/route.tcl)

route-slice: $(SLICE_DIR)/5_route.odb
	@cat $(SLICE_DIR)/reports/5_route.slack.rpt $(SLICE_DIR)/reports/5_route.gate

# hold repair on the routed database's extracted wires, and the touched nets routed again
$(SLICE_DIR)/stamps/eco: $(SLICE_DIR)/5_route.odb FORCE
	$(call stamp,$(SLICE_DIR)/5_route.def $(SLICE_DIR)/5_route.spef $(SLICE_SETUP) flow/rsu_slice/eco.tcl,$(SLICE_THREADS) $(shell laypnr -version))

$(SLICE_DIR)/5_2_eco.odb: $(SLICE_DIR)/stamps/eco
	$(call logged,5_2_eco,env $(LAYPNR_ENV) laypnr -threads $(SLICE_THREADS) -exit flow/rsu_slice/eco.tcl)

eco-slice: $(SLICE_DIR)/5_2_eco.odb
	@cat $(SLICE_DIR)/reports/5_2_eco.slack.rpt $(SLICE_DIR)/reports/5_2_eco.gate

# threshold-voltage recovery on the repaired database
$(SLICE_DIR)/stamps/vt: $(SLICE_DIR)/5_2_eco.odb FORCE
	$(call stamp,$(SLICE_DIR)/5_2_eco.def $(SLICE_SETUP) flow/rsu_slice/vt_recovery.tcl,$(SLICE_THREADS) $(shell laypnr -version))

$(SLICE_DIR)/5_3_vt.odb: $(SLICE_DIR)/stamps/vt
	$(call logged,5_3_vt,env $(LAYPNR_ENV) laypnr -threads $(SLICE_THREADS) -exit flow/rsu_slice/vt_recovery.tcl)

vt-slice: $(SLICE_DIR)/5_3_vt.odb
	@cat $(SLICE_DIR)/reports/5_3_vt.rpt $(SLICE_DIR)/reports/5_3_vt.gate

# fillers, final database and extracted timing
$(SLICE_DIR)/stamps/finish: $(SLICE_DIR)/5_3_vt.odb FORCE
	$(call stamp,$(SLICE_DIR)/5_3_vt.def $(SLICE_SETUP) flow/rsu_slice/finish.tcl,$(SLICE_THREADS) $(shell laypnr -version))

$(SLICE_DIR)/final.odb: $(SLICE_DIR)/stamps/finish
	$(call logged,6_final,env $(LAYPNR_ENV) laypnr -threads $(SLICE_THREADS) -exit flow/rsu_slice/finish.tcl)

finish-slice: $(SLICE_DIR)/final.odb
	@cat $(SLICE_DIR)/reports/6_final.slack.rpt $(SLICE_DIR)/reports/6_final.gate

# abstract and timing views for the top, one corner a session
$(SLICE_DIR)/stamps/views: $(SLICE_DIR)/final.odb FORCE
	$(call stamp,$(SLICE_DIR)/final.def $(SLICE_DIR)/final.spef $(SLICE_SETUP) flow/rsu_slice/views.tcl,$(shell laypnr -version))

$(SLICE_DIR)/rsu_slice_slow.lib $(SLICE_DIR)/rsu_slice.lef &: $(SLICE_DIR)/stamps/views
	$(call logged,views_slow,env $(LAYPNR_ENV) VIEW_CORNER=slow laypnr -threads $(SLICE_THREADS) -exit flow/rsu_slice/views.tcl)

$(SLICE_DIR)/rsu_slice_fast.lib: $(SLICE_DIR)/stamps/views
	$(call logged,views_fast,env $(LAYPNR_ENV) VIEW_CORNER=fast laypnr -threads $(SLICE_THREADS) -exit flow/rsu_slice/views.tcl)

# the top's sign-off also times the typical corner
$(SLICE_DIR)/rsu_slice_typical.lib: $(SLICE_DIR)/stamps/views
	$(call logged,views_typical,env $(LAYPNR_ENV) VIEW_CORNER=typical laypnr -threads $(SLICE_THREADS) -exit flow/rsu_slice/views.tcl)

views-slice: $(SLICE_DIR)/rsu_slice.lef $(SLICE_DIR)/rsu_slice_slow.lib $(SLICE_DIR)/rsu_slice_fast.lib \
  $(SLICE_DIR)/rsu_slice_typical.lib

# GDS by KLayout, with the cells kept as instances; the SRAMs have no layout in the kit
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_64x256,$(KIT)/lef/$(macro).lef)
KIT_GDS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
define stream
	$(call $(1),$(2),klayout -zz -r flow/common/gds.py -rd design=$(3) -rd output=$(4) \
	  -rd tech=$(KIT)/KLayout/asap7.lyt -rd lefs="$(5)" -rd layouts="$(6)" -rd blocks="$(7)" -rd empty='^fakeram')
endef

$(SLICE_DIR)/stamps/gds: $(SLICE_DIR)/final.odb FORCE
	$(call stamp,$(SLICE_DIR)/final.def flow/common/gds.py,$(shell klayout -v))

$(SLICE_DIR)/final.gds: $(SLICE_DIR)/stamps/gds
	$(call stream,logged,final_gds,$(SLICE_DIR)/final.def,$@,$(KIT_LEFS),$(KIT_GDS))

$(SLICE_DIR)/final.png: $(SLICE_DIR)/stamps/gds
	$(call logged,final_picture,env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE_DIR)/final.def PICTURE_PNG=$@ \
	  openroad -threads $(SLICE_THREADS) -exit flow/common/picture.tcl)

gds-slice: $(SLICE_DIR)/final.gds $(SLICE_DIR)/final.png

check-floorplan-slice: $(SLICE_DIR)/3_1_spares.odb
	openroad -python -exit scripts/check_floorplan.py --level slice --def $(SLICE_DIR)/3_1_spares.def \
	  --settings flow/rsu_slice/setup.tcl --synth $(SLICE_DIR)/1_synth.v

early-slice: $(SLICE_DIR)/3_1_spares.odb
	signoff run signoff/rsu_slice.toml --early $(SLICE_DIR)/3_1_spares.def

# Trial, outside the flow: register gates cloned by placement cluster after the slice's placement,
# then the slice's tree stage on the result, in a folder of its own.
CLONE_TRIAL_SPAN ?= 50
CLONE_TRIAL_DIR = $(BUILD)/trials/clone$(CLONE_TRIAL_SPAN)

clone-trial-slice: $(SLICE_DIR)/3_place.odb
	@mkdir -p $(CLONE_TRIAL_DIR)/reports $(CLONE_TRIAL_DIR)/logs
	cp $(SLICE_DIR)/reports/3_place.* $(CLONE_TRIAL_DIR)/reports/
	env FLOW_OUT=$(CLONE_TRIAL_DIR) TRIAL_PLACE=$(SLICE_DIR)/3_place.odb TRIAL_SPAN=$(CLONE_TRIAL_SPAN) \
	  laypnr -threads $(SLICE_THREADS) -exit flow/rsu_slice/clone_trial.tcl > $(CLONE_TRIAL_DIR)/logs/3_place.log 2>&1 \
	  || { tail -20 $(CLONE_TRIAL_DIR)/logs/3_place.log; exit 1; }
	@grep '^trial:' $(CLONE_TRIAL_DIR)/logs/3_place.log
	env $(LAYPNR_ENV) FLOW_OUT=$(CLONE_TRIAL_DIR) laypnr -threads $(SLICE_THREADS) -exit flow/rsu_slice/cts.tcl \
	  > $(CLONE_TRIAL_DIR)/logs/4_cts.log 2>&1 || { tail -20 $(CLONE_TRIAL_DIR)/logs/4_cts.log; exit 1; }
	@cat $(CLONE_TRIAL_DIR)/reports/4_cts.slack.rpt
	@grep -E '^corner|skew$$' $(CLONE_TRIAL_DIR)/reports/4_cts.clock.rpt
