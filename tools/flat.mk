# flat timing of both levels, by laypnr

FLAT_DIR = $(BUILD)/flat
FLAT_THREADS ?= $(THREADS)
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_SDC ?= constraints/rsu.sdc
FLAT_PENDING ?= signoff/pending
FLAT_SLICE_NETLIST ?= $(SLICE_DIR)/final.v
FLAT_SLICE_SPEF ?= $(SLICE_DIR)/final.spef
FLAT_SLICE_DB ?= $(SLICE_DIR)/final.odb
# The top's netlist and parasitics may be given. Otherwise the top flow's are used, or, where it
# wrote none after its last database, they are made from its latest routed database.
FLAT_TOP_NETLIST ?=
FLAT_TOP_SPEF ?=

# Physical-only cells have no pins, so they are dropped to save memory.
FLAT_PHYSICAL_CELLS = '^ +(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$'

.PHONY: flat-timing flat-inputs

flat-inputs:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/rsu_slice.v $(FLAT_DIR)/rsu.v $(FLAT_DIR)/rsu.spef $(FLAT_DIR)/inputs.txt $(FLAT_DIR)/report.txt
	@for file in $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF); do \
	  [ -f $$file ] || { echo "flat: $$file is missing"; exit 1; }; \
	done
	@if [ -f $(FLAT_SLICE_DB) ] && [ $(FLAT_SLICE_SPEF) -ot $(FLAT_SLICE_DB) ]; then \
	  echo "flat: $(FLAT_SLICE_SPEF) is older than $(FLAT_SLICE_DB)"; exit 1; \
	fi
	grep -vE $(FLAT_PHYSICAL_CELLS) $(FLAT_SLICE_NETLIST) > $(FLAT_DIR)/rsu_slice.v
	@echo "slice netlist $(FLAT_SLICE_NETLIST) $$(date -r $(FLAT_SLICE_NETLIST) '+%F %T')" >> $(FLAT_DIR)/inputs.txt
	@echo "slice parasitics $(FLAT_SLICE_SPEF) $$(date -r $(FLAT_SLICE_SPEF) '+%F %T')" >> $(FLAT_DIR)/inputs.txt
	@if [ -n "$(FLAT_TOP_NETLIST)$(FLAT_TOP_SPEF)" ]; then \
	  grep -vE $(FLAT_PHYSICAL_CELLS) $(FLAT_TOP_NETLIST) > $(FLAT_DIR)/rsu.v || exit 1; \
	  cp $(FLAT_TOP_SPEF) $(FLAT_DIR)/rsu.spef || exit 1; \
	  echo "top netlist $(FLAT_TOP_NETLIST) $$(date -r $(FLAT_TOP_NETLIST) '+%F %T')" >> $(FLAT_DIR)/inputs.txt; \
	  echo "top parasitics $(FLAT_TOP_SPEF) $$(date -r $(FLAT_TOP_SPEF) '+%F %T')" >> $(FLAT_DIR)/inputs.txt; \
	elif [ -f $(TOP_DIR)/final.spef ] && [ -f $(TOP_DIR)/final.v ] && ! [ $(TOP_DIR)/final.spef -ot $(TOP_DIR)/final.odb ]; then \
	  grep -vE $(FLAT_PHYSICAL_CELLS) $(TOP_DIR)/final.v > $(FLAT_DIR)/rsu.v || exit 1; \
	  cp $(TOP_DIR)/final.spef $(FLAT_DIR)/rsu.spef || exit 1; \
	  echo "top netlist $(TOP_DIR)/final.v $$(date -r $(TOP_DIR)/final.v '+%F %T')" >> $(FLAT_DIR)/inputs.txt; \
	  echo "top parasitics $(TOP_DIR)/final.spef $$(date -r $(TOP_DIR)/final.spef '+%F %T')" >> $(FLAT_DIR)/inputs.txt; \
	else \
	  stage=$$(scripts/last_stage.sh $(TOP_DIR)) || exit 1; \
	  case $$stage in final|5_route) ;; *) echo "flat: the top has no routed database ($$stage is the latest)"; exit 1;; esac; \
	  echo "flat: netlist and parasitics of the top from $(TOP_DIR)/$$stage.odb"; \
	  /usr/bin/time -f 'extract %e s, %M kB' -o $(FLAT_DIR)/extract.time \
	    env FLAT_DATABASE=$(TOP_DIR)/$$stage.odb FLAT_OUT=$(FLAT_DIR) FLAT_EXTRACT_OPTIONS=-allow_connection_faults \
	    laypnr -threads $(FLAT_THREADS) -exit scripts/flat_extract.tcl > $(FLAT_DIR)/extract.log 2>&1 \
	    || { tail -20 $(FLAT_DIR)/extract.log; exit 1; }; \
	  cat $(FLAT_DIR)/extract.time; \
	  echo "top netlist and parasitics $(TOP_DIR)/$$stage.odb $$(date -r $(TOP_DIR)/$$stage.odb '+%F %T')" >> $(FLAT_DIR)/inputs.txt; \
	  faults=$$(grep -c 'RCX-0572' $(FLAT_DIR)/extract.log); \
	  if [ "$$faults" -gt 0 ]; then \
	    echo "note: the top's parasitics are an estimate, $$faults nets touch metal of another net" \
	      | tee -a $(FLAT_DIR)/inputs.txt; \
	  fi; \
	fi

# one session for each mode and corner
flat-timing: flat-inputs
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    rm -rf $(FLAT_DIR)/$${mode}_$$corner; \
	    /usr/bin/time -f "$${mode} $$corner %e s, %M kB" -o $(FLAT_DIR)/$${mode}_$$corner.time \
	      env FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_DIR)/$${mode}_$$corner FLAT_SDC=$(FLAT_SDC) \
	      FLAT_SLICE_NETLIST=$(FLAT_DIR)/rsu_slice.v FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	      FLAT_TOP_NETLIST=$(FLAT_DIR)/rsu.v FLAT_TOP_SPEF=$(FLAT_DIR)/rsu.spef \
	      laypnr -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 \
	      || { tail -5 $(FLAT_DIR)/$${mode}_$$corner.log; status=1; }; \
	    cat $(FLAT_DIR)/$${mode}_$$corner.time; \
	  done; \
	done; \
	python3 scripts/flat_report.py --dir $(FLAT_DIR) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --pending $(FLAT_PENDING) --out $(FLAT_DIR)/report.txt || status=1; \
	exit $$status
