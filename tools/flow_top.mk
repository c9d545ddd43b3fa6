# top level rsu: synthesis by gatesyn, layout by laypnr, pictures by openroad

TOP_DIR := $(BUILD)/flow/rsu
TOP_RTL ?= rtl/rsu_pkg.sv $(filter-out rtl/common/rsu_sram_%,$(wildcard rtl/common/*.sv)) \
  $(wildcard rtl/spine/*.sv) rtl/rsu.sv
# Every stage times through the slice's abstract and views, so each stage's stamp holds them.
TOP_SETUP = flow/rsu/setup.tcl $(FLOW_COMMON) constraints/rsu.sdc /opt/signoff/sdc.tcl $(TOP_SLICE_LEF) \
  $(TOP_SLICE_SLOW) $(TOP_SLICE_FAST)

.PHONY: slice-views-top synth-top floorplan-top place-top spares-top cts-top global-route-top route-top eco-top vt-top finish-top gds-top

define top_logged
	@mkdir -p $(TOP_DIR)/logs
	@rm -f $(TOP_DIR)/reports/$(1).gate
	/usr/bin/time -f '$(1) %e s, %M kB' -o $(TOP_DIR)/logs/$(1).time $(2) > $(TOP_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/$(1).log; exit 1; }
	@cat $(TOP_DIR)/logs/$(1).time
endef

# slice views
# The slice flow's abstract and timing views are used once it writes them. Until then a stand-in
# abstract, view and port declaration are made from its floorplan.
SLICE_ABSTRACT ?= $(SLICE_DIR)/rsu_slice.lef
SLICE_VIEW_SLOW ?= $(SLICE_DIR)/rsu_slice_slow.lib
SLICE_VIEW_FAST ?= $(SLICE_DIR)/rsu_slice_fast.lib
ifneq ($(wildcard $(SLICE_ABSTRACT) $(SLICE_VIEW_SLOW) $(SLICE_VIEW_FAST)),)
TOP_SLICE_LEF := $(SLICE_ABSTRACT)
TOP_SLICE_SLOW := $(SLICE_VIEW_SLOW)
TOP_SLICE_FAST := $(SLICE_VIEW_FAST)
TOP_SLICE_TYPICAL := $(SLICE_DIR)/rsu_slice_typical.lib
else
TOP_SLICE_LEF := $(TOP_DIR)/slice/rsu_slice.lef
TOP_SLICE_SLOW := $(TOP_DIR)/slice/rsu_slice.lib
TOP_SLICE_FAST := $(TOP_DIR)/slice/rsu_slice.lib
TOP_SLICE_TYPICAL := $(TOP_DIR)/slice/rsu_slice.lib
endif
ifneq ($(wildcard rtl/slice/rsu_slice.sv),)
TOP_SLICE_PORTS := rtl/slice/rsu_slice.sv
else
TOP_SLICE_PORTS := $(TOP_DIR)/slice/rsu_slice.sv
endif

$(TOP_DIR)/stamps/slice-views: $(SLICE_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(SLICE_DIR)/2_floorplan.def flow/rsu/slice_standin.tcl flow/common/kit.tcl,$(shell laypnr -version))

$(TOP_DIR)/slice/rsu_slice.lef $(TOP_DIR)/slice/rsu_slice.lib $(TOP_DIR)/slice/rsu_slice.sv &: $(TOP_DIR)/stamps/slice-views
	@mkdir -p $(TOP_DIR)/slice
	$(call top_logged,slice_standin,env SLICE_DEF=$(SLICE_DIR)/2_floorplan.def SLICE_LEF=$(TOP_DIR)/slice/rsu_slice.lef \
	  SLICE_LIB=$(TOP_DIR)/slice/rsu_slice.lib SLICE_STUB=$(TOP_DIR)/slice/rsu_slice.sv \
	  laypnr -threads $(TOP_THREADS) -exit flow/rsu/slice_standin.tcl)

slice-views-top: $(TOP_SLICE_LEF) $(TOP_SLICE_SLOW) $(TOP_SLICE_FAST) $(TOP_SLICE_PORTS)

TOP_VIEWS := $(TOP_SLICE_LEF) $(TOP_SLICE_SLOW) $(TOP_SLICE_FAST)
TOP_ENV := FLOW_OUT=$(TOP_DIR) SDC_MODE=merged TREE_SKEW_OPTION=-max_skew SLICE_LEF=$(TOP_SLICE_LEF) \
  SLICE_LIB_SLOW=$(TOP_SLICE_SLOW) SLICE_LIB_FAST=$(TOP_SLICE_FAST) SLICE_LIB_TYPICAL=$(TOP_SLICE_TYPICAL)

# synthesis, with the slices as black boxes
$(TOP_DIR)/stamps/synth: $(TOP_SLICE_PORTS) FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SLICE_PORTS) tools/synth.tcl flow/common/kit.tcl constraints/rsu.sdc /opt/signoff/sdc.tcl,$(SYNTH_EFFORT) $(shell gatesyn --version | head -1))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/stamps/synth
	@mkdir -p $(TOP_DIR)/reports
	$(call top_logged,1_synth,env SYNTH_TOP=rsu SYNTH_OUT=$(TOP_DIR) SYNTH_SDC=constraints/rsu.sdc \
	  SYNTH_FILES="$(TOP_RTL) $(TOP_SLICE_PORTS)" SYNTH_BLACKBOXES=rsu_slice SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  THREADS=$(TOP_THREADS) SDC_MODE=merged gatesyn tools/synth.tcl)
	@cat $(TOP_DIR)/reports/synth_mix.rpt

synth-top: $(TOP_DIR)/1_synth.v

# floorplan, slices, power grid, pins and scan flops
$(TOP_DIR)/stamps/floorplan: $(TOP_DIR)/1_synth.v $(TOP_VIEWS) FORCE
	$(call stamp,$< $(TOP_VIEWS) $(TOP_SETUP) flow/rsu/floorplan.tcl flow/rsu/pdn.tcl,$(TOP_THREADS) $(shell laypnr -version))

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/stamps/floorplan
	$(call top_logged,2_floorplan,env $(TOP_ENV) laypnr -threads $(TOP_THREADS) -exit flow/rsu/floorplan.tcl)

floorplan-top: $(TOP_DIR)/2_floorplan.odb

# placement of the spine, scan chains and timing repair
$(TOP_DIR)/stamps/place: $(TOP_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(TOP_DIR)/2_floorplan.def $(TOP_SETUP) flow/rsu/scan.tcl flow/rsu/place.tcl,$(TOP_THREADS) $(shell laypnr -version))

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/stamps/place
	$(call top_logged,3_place,env $(TOP_ENV) laypnr -threads $(TOP_THREADS) -exit flow/rsu/place.tcl)

$(TOP_DIR)/3_place.png: $(TOP_DIR)/3_place.odb flow/rsu/picture.tcl
	$(call top_logged,3_place_picture,env QT_QPA_PLATFORM=offscreen SLICE_LEF=$(TOP_SLICE_LEF) \
	  PICTURE_DEF=$(TOP_DIR)/3_place.def PICTURE_PNG=$@ PICTURE_ZOOM="140 0 240 40" \
	  openroad -threads $(TOP_THREADS) -no_splash -gui -exit flow/rsu/picture.tcl)

place-top: $(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.png
	@cat $(TOP_DIR)/reports/3_place.slack.rpt $(TOP_DIR)/reports/3_place.utilization.rpt \
	  $(TOP_DIR)/reports/3_place.cells.rpt

# spare-cell islands along the spine and in the port bands, fixed in place before the tree
$(TOP_DIR)/stamps/spares: $(TOP_DIR)/3_place.odb FORCE
	$(call stamp,$(TOP_DIR)/3_place.def $(TOP_SETUP) flow/common/spares.tcl flow/rsu/spares.tcl,$(TOP_THREADS) $(shell laypnr -version))

$(TOP_DIR)/3_1_spares.odb: $(TOP_DIR)/stamps/spares
	$(call top_logged,3_1_spares,env $(TOP_ENV) laypnr -threads $(TOP_THREADS) -exit flow/rsu/spares.tcl)

spares-top: $(TOP_DIR)/3_1_spares.odb
	@cat $(TOP_DIR)/reports/3_1_spares.rpt | tail -2

# trunk, leaf trees and pclk tree, then repair against the tree
$(TOP_DIR)/stamps/cts: $(TOP_DIR)/3_1_spares.odb FORCE
	$(call stamp,$(TOP_DIR)/3_1_spares.def $(TOP_SETUP) flow/rsu/cts.tcl,$(TOP_THREADS) $(shell laypnr -version))

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/stamps/cts
	$(call top_logged,4_cts,env $(TOP_ENV) laypnr -threads $(TOP_THREADS) -exit flow/rsu/cts.tcl)

cts-top: $(TOP_DIR)/4_cts.odb
	@cat $(TOP_DIR)/reports/4_cts.slack.rpt $(TOP_DIR)/reports/4_cts.gate

# global route, with repair on its parasitics
$(TOP_DIR)/stamps/global-route: $(TOP_DIR)/4_cts.odb FORCE
	$(call stamp,$(TOP_DIR)/4_cts.def $(TOP_SETUP) flow/rsu/global_route.tcl,$(TOP_THREADS) $(shell laypnr -version))

$(TOP_DIR)/5_1_global_route.odb: $(TOP_DIR)/stamps/global-route
	$(call top_logged,5_1_global_route,env $(TOP_ENV) laypnr -threads $(TOP_THREADS) -exit flow/rsu/global_route.tcl)

global-route-top: $(TOP_DIR)/5_1_global_route.odb
	@cat $(TOP_DIR)/reports/5_1_global_route.slack.rpt $(TOP_DIR)/reports/5_1_global_route.gate

# detailed route
$(TOP_DIR)/stamps/route: $(TOP_DIR)/5_1_global_route.odb FORCE
	$(call stamp,$(TOP_DIR)/5_1_global_route.def $(TOP_SETUP) flow/rsu/route.tcl,$(TOP_THREADS) $(shell laypnr -version))

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/stamps/route
	$(call top_logged,5_route,env $(TOP_ENV) laypnr -threads $(TOP_THREADS) -exit flow/rsu/route.tcl)

route-top: $(TOP_DIR)/5_route.odb
	@cat $(TOP_DIR)/reports/5_route.slack.rpt $(TOP_DIR)/reports/5_route.gate

# repair on the extracted wires of the routed unit, and routing of the nets that it touches
$(TOP_DIR)/stamps/eco: $(TOP_DIR)/5_route.odb FORCE
	$(call stamp,$(TOP_DIR)/5_route.def $(TOP_DIR)/5_route.spef $(TOP_SETUP) flow/rsu/eco.tcl,$(TOP_THREADS) $(shell laypnr -version))

$(TOP_DIR)/5_2_eco.odb: $(TOP_DIR)/stamps/eco
	$(call top_logged,5_2_eco,env $(TOP_ENV) laypnr -threads $(TOP_THREADS) -exit flow/rsu/eco.tcl)

eco-top: $(TOP_DIR)/5_2_eco.odb
	@cat $(TOP_DIR)/reports/5_2_eco.slack.rpt $(TOP_DIR)/reports/5_2_eco.gate

# fillers, final database and extracted timing
# threshold-voltage recovery on the routed database
$(TOP_DIR)/stamps/vt: $(TOP_DIR)/5_2_eco.odb FORCE
	$(call stamp,$(TOP_DIR)/5_2_eco.def $(TOP_SETUP) $(TOP_SLICE_TYPICAL) flow/rsu/vt_recovery.tcl,$(TOP_THREADS) $(shell laypnr -version))

$(TOP_DIR)/5_3_vt.odb: $(TOP_DIR)/stamps/vt
	$(call top_logged,5_3_vt,env $(TOP_ENV) laypnr -threads $(TOP_THREADS) -exit flow/rsu/vt_recovery.tcl)

vt-top: $(TOP_DIR)/5_3_vt.odb
	@cat $(TOP_DIR)/reports/5_3_vt.rpt $(TOP_DIR)/reports/5_3_vt.gate

$(TOP_DIR)/stamps/finish: $(TOP_DIR)/5_3_vt.odb FORCE
	$(call stamp,$(TOP_DIR)/5_3_vt.def $(TOP_SETUP) flow/rsu/finish.tcl,$(TOP_THREADS) $(shell laypnr -version))

$(TOP_DIR)/final.odb: $(TOP_DIR)/stamps/finish
	$(call top_logged,6_final,env $(TOP_ENV) laypnr -threads $(TOP_THREADS) -exit flow/rsu/finish.tcl)

finish-top: $(TOP_DIR)/final.odb
	@cat $(TOP_DIR)/reports/6_final.slack.rpt $(TOP_DIR)/reports/6_final.gate

# GDS with the slice GDS merged in, and pictures
$(TOP_DIR)/stamps/gds: $(TOP_DIR)/final.odb $(SLICE_DIR)/final.gds FORCE
	$(call stamp,$(TOP_DIR)/final.def $(SLICE_DIR)/final.gds $(TOP_SLICE_LEF) flow/common/gds.py,$(shell klayout -v))

$(TOP_DIR)/final.gds: $(TOP_DIR)/stamps/gds
	$(call stream,top_logged,final_gds,$(TOP_DIR)/final.def,$@,$(KIT_LEFS) $(TOP_SLICE_LEF),$(KIT_GDS),$(SLICE_DIR)/final.gds)

$(TOP_DIR)/final.png: $(TOP_DIR)/stamps/gds flow/rsu/picture.tcl
	$(call top_logged,final_picture,env QT_QPA_PLATFORM=offscreen SLICE_LEF=$(TOP_SLICE_LEF) \
	  PICTURE_DEF=$(TOP_DIR)/final.def PICTURE_PNG=$@ PICTURE_ZOOM="" \
	  openroad -threads $(TOP_THREADS) -no_splash -gui -exit flow/rsu/picture.tcl)

# the unit drawn from its merged GDS by KLayout, with the SRAM outlines from their LEF
$(TOP_DIR)/final_gds.png: $(TOP_DIR)/final.gds flow/common/gds_picture.py
	$(call top_logged,final_gds_picture,klayout -zz -r flow/common/gds_picture.py -rd gds=$(TOP_DIR)/final.gds \
	  -rd png=$@ -rd width=640 -rd lefs="$(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_64x256,$(KIT)/lef/$(macro).lef)")

gds-top: $(TOP_DIR)/final.gds $(TOP_DIR)/final.png $(TOP_DIR)/final_gds.png

# Both levels as far as they go. The top is made by a second call, which finds the slice views that
# the first has written; the call fails if either part does.
flow:
	@$(MAKE) -k views-slice gds-slice; status=$$?; $(MAKE) gds-top || status=1; exit $$status
