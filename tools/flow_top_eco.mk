# metal-only ECO of the top: patched RTL synthesized by gatesyn, spares connected by laypnr on the
# base's final database, pictures by openroad, GDS by KLayout, proof by eqcheck
# The layouts of commit b54745a are its base. Later layouts carry the change in their RTL, so these
# targets are outside make flow and CI, and run at that commit.

ECO_DIR := $(BUILD)/flow/rsu_eco
ECO_RTL_DIR := $(BUILD)/eco/rtl
ECO_TOP_RTL = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(TOP_RTL))

.PHONY: synth-eco eco-layout gds-eco equiv-eco

define eco_logged
	@mkdir -p $(ECO_DIR)/logs
	@rm -f $(ECO_DIR)/reports/$(1).gate
	/usr/bin/time -f '$(1) %e s, %M kB' -o $(ECO_DIR)/logs/$(1).time $(2) > $(ECO_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/$(1).log; exit 1; }
	@cat $(ECO_DIR)/logs/$(1).time
endef

# synthesis of the patched RTL, the reference of the ECO's equivalence
$(ECO_DIR)/stamps/synth: $(ECO_RTL_DIR)/spine/rsu_regs.sv $(TOP_SLICE_PORTS) FORCE
	$(call stamp,$(ECO_TOP_RTL) $(TOP_SLICE_PORTS) tools/synth.tcl flow/common/kit.tcl constraints/rsu.sdc /opt/signoff/sdc.tcl,$(SYNTH_EFFORT) $(shell gatesyn --version | head -1))

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/stamps/synth
	@mkdir -p $(ECO_DIR)/reports
	$(call eco_logged,1_synth,env SYNTH_TOP=rsu SYNTH_OUT=$(ECO_DIR) SYNTH_SDC=constraints/rsu.sdc \
	  SYNTH_FILES="$(ECO_TOP_RTL) $(TOP_SLICE_PORTS)" SYNTH_BLACKBOXES=rsu_slice SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  THREADS=$(TOP_THREADS) SDC_MODE=merged gatesyn tools/synth.tcl)

synth-eco: $(ECO_DIR)/1_synth.v

# Spares are connected on the base's final database (laypnr). Every other net's wire is then held
# as special wire (openroad), the changed nets are routed alone (laypnr) and their routes are put
# into the connected layout, which is timed and saved (laypnr).
ECO_SCRIPTS := flow/rsu/spare_eco.tcl scripts/hold_wires.py flow/rsu/eco_route.tcl scripts/splice_nets.py \
  flow/rsu/eco_finish.tcl
ECO_ENV = $(TOP_ENV) FLOW_OUT=$(ECO_DIR) ECO_BASE=$(TOP_DIR) ECO_HELD_DEF=$(ECO_DIR)/eco_held.def \
  ECO_ROUTED_DEF=$(ECO_DIR)/eco_routed.def ECO_SPLICED_DEF=$(ECO_DIR)/eco_spliced.def

$(ECO_DIR)/stamps/eco: $(TOP_DIR)/final.odb FORCE
	$(call stamp,$(TOP_DIR)/final.def $(TOP_DIR)/reports/3_place.scan.rpt $(TOP_SETUP) $(ECO_SCRIPTS),$(TOP_THREADS) $(shell laypnr -version))

$(ECO_DIR)/final.odb: $(ECO_DIR)/stamps/eco
	@mkdir -p $(ECO_DIR)/reports
	@rm -f $(ECO_DIR)/eco_held.def $(ECO_DIR)/eco_routed.def $(ECO_DIR)/eco_spliced.def
	$(call eco_logged,eco,env $(ECO_ENV) laypnr -threads $(TOP_THREADS) -exit flow/rsu/spare_eco.tcl)
	@grep '^eco:' $(ECO_DIR)/logs/eco.log
	$(call eco_logged,eco_hold,openroad -python -exit scripts/hold_wires.py --def $(ECO_DIR)/eco_connected.def \
	  --lef $(TOP_SLICE_LEF) --routed $(ECO_DIR)/reports/eco.nets.rpt --out $(ECO_DIR)/eco_held.def)
	@grep '^hold:' $(ECO_DIR)/logs/eco_hold.log
	$(call eco_logged,eco_route,env $(ECO_ENV) laypnr -threads $(TOP_THREADS) -exit flow/rsu/eco_route.tcl)
	$(call eco_logged,eco_splice,python3 scripts/splice_nets.py --into $(ECO_DIR)/eco_connected.def \
	  --routed $(ECO_DIR)/eco_routed.def --nets $(ECO_DIR)/reports/eco.nets.rpt --out $(ECO_DIR)/eco_spliced.def)
	@cat $(ECO_DIR)/logs/eco_splice.log
	$(call eco_logged,eco_finish,env $(ECO_ENV) laypnr -threads $(TOP_THREADS) -exit flow/rsu/eco_finish.tcl)

eco-layout: $(ECO_DIR)/final.odb $(ECO_DIR)/1_synth.v
	@cat $(ECO_DIR)/reports/eco.slack.rpt $(ECO_DIR)/reports/eco.gate

# merged GDS and pictures of the ECO'd unit
$(ECO_DIR)/stamps/gds: $(ECO_DIR)/final.odb $(SLICE_DIR)/final.gds FORCE
	$(call stamp,$(ECO_DIR)/final.def $(SLICE_DIR)/final.gds $(TOP_SLICE_LEF) flow/common/gds.py,$(shell klayout -v))

$(ECO_DIR)/final.gds: $(ECO_DIR)/stamps/gds
	$(call stream,eco_logged,final_gds,$(ECO_DIR)/final.def,$@,$(KIT_LEFS) $(TOP_SLICE_LEF),$(KIT_GDS),$(SLICE_DIR)/final.gds)

$(ECO_DIR)/final.png: $(ECO_DIR)/stamps/gds flow/rsu/picture.tcl
	$(call eco_logged,final_picture,env QT_QPA_PLATFORM=offscreen SLICE_LEF=$(TOP_SLICE_LEF) \
	  PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_PNG=$@ PICTURE_ZOOM="" \
	  openroad -threads $(TOP_THREADS) -no_splash -gui -exit flow/rsu/picture.tcl)

gds-eco: $(ECO_DIR)/final.gds $(ECO_DIR)/final.png

# the ECO'd netlist against the patched RTL
equiv-eco: $(ECO_DIR)/final.odb $(ECO_RTL_DIR)/spine/rsu_regs.sv
	tools/eqcheck/run.sh --top rsu --flow $(ECO_DIR) --stage final --pairs $(ECO_DIR)/reports/eco.registers.txt \
	  --out $(EQUIV_DIR)/rsu_eco --clocks "clk pclk" \
	  --blackbox rsu_slice $(EQUIV_OPTIONS) $(ECO_TOP_RTL) $(TOP_SLICE_PORTS)
