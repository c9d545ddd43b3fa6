# spare-cell islands of the finished layout: count, area, leakage and distance to the registers
# islands are placed for 25 um, and legalization moves their cells a few um
SPARE_MAX_DISTANCE ?= 28

.PHONY: spare-report-slice spare-report-top

spare-report-slice:
	openroad -python -exit scripts/spare_report.py --level slice --def $(BUILD)/flow/rsu_slice/final.def \
	  --islands $(BUILD)/flow/rsu_slice/reports/3_1_spares.rpt --max-distance $(SPARE_MAX_DISTANCE) \
	  --out $(BUILD)/flow/rsu_slice/reports/spares.rpt

spare-report-top:
	openroad -python -exit scripts/spare_report.py --level top --def $(BUILD)/flow/rsu/final.def \
	  --islands $(BUILD)/flow/rsu/reports/3_1_spares.rpt --lef $(BUILD)/flow/rsu_slice/rsu_slice.lef \
	  --max-distance $(SPARE_MAX_DISTANCE) --out $(BUILD)/flow/rsu/reports/spares.rpt
