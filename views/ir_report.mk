# IR REPORT
# Written from the power and drop of a sign-off run, by default the whole one.
# That run must be newer than the routed layout of the views.
IR_REPORT_SIGNOFF ?= $(SIGNOFF_DIR)
IR_REPORT_LAYOUT ?= $(FINAL_DEF)
IR_REPORT := $(VIEWS_DIR)/$(TOP)_ir_report.rst
IR_REPORT_MAP := $(VIEWS_DIR)/$(TOP)_ir_map.png
IR_REPORT_PICTURE := runs/ir_report.png
IR_REPORT_SIZING := views/ir_sizing_grid.tsv
# The own ir-peak log, when given, adds its figures at 1.25 times as a second opinion.
IR_REPORT_OWN ?=
# Red at 3 mV at 1x. The routed layout drops at most 2.3 mV, and a scale at the
# limit (16.8 mV) would show the whole die in one colour.
IR_MAP_SCALE_MV := 3

IR_REPORT_RUN = python3 views/ir_report.py --config $(SIGNOFF_CONFIG) --pdn flow/pdn.tcl --flow-config flow/config.mk \
  --sizing $(IR_REPORT_SIZING) --scale $(IR_SCALE) --limit-pct $(IR_LIMIT_PCT) \
  --map $(notdir $(IR_REPORT_MAP)) --map-scale-mv $(IR_MAP_SCALE_MV) $(if $(IR_REPORT_OWN),--own-check $(IR_REPORT_OWN))

.PHONY: ir-report ir-report-picture ir-report-case

ir-report: views/ir_report.py $(IR_REPORT_SIZING)
	@mkdir -p $(VIEW_WORK)
	@python3 flow/ir_map.py --csv $(IR_REPORT_SIGNOFF)/ir/VDD.voltage.csv $(IR_REPORT_SIGNOFF)/ir/VSS.voltage.csv \
	  --die $(VIEW_DIE) --scale-mv $(IR_MAP_SCALE_MV) --out $(VIEW_WORK)/ir_map_full.png > $(VIEW_WORK)/ir_map.log 2>&1 || \
	  { tail -3 $(VIEW_WORK)/ir_map.log; echo "ir-report: FAIL, no drop map from $(IR_REPORT_SIGNOFF)/ir" >&2; exit 1; }
	@convert $(VIEW_WORK)/ir_map_full.png -colors 16 -depth 4 png8:$(IR_REPORT_MAP)
	@$(IR_REPORT_RUN) --signoff $(IR_REPORT_SIGNOFF) --layout $(IR_REPORT_LAYOUT) --out $(IR_REPORT)

# The committed copy of the map for the run record.
ir-report-picture: ir-report
	cp $(IR_REPORT_MAP) $(IR_REPORT_PICTURE)

# BAD INPUT
# A sign-off run without the ir check, as --only power leaves it, must fail the
# report. The rest of the run folder is the real one.
IR_REPORT_CASE := $(VIEW_WORK)/ir_case

ir-report-case: views/ir_report.py tests/cases/ir_report_without_drop.py
	@rm -rf $(IR_REPORT_CASE) && mkdir -p $(IR_REPORT_CASE)
	@for part in activity ir layout power; do ln -s $(abspath $(IR_REPORT_SIGNOFF))/$$part $(IR_REPORT_CASE)/$$part; done
	@python3 tests/cases/ir_report_without_drop.py $(IR_REPORT_SIGNOFF)/report.json $(IR_REPORT_CASE)/report.json
	@echo "=== ir-report on a sign-off run without the drop"
	@output="$$($(IR_REPORT_RUN) --signoff $(IR_REPORT_CASE) --out $(IR_REPORT_CASE)/report.rst 2>&1)"; \
	status=$$?; \
	echo "$$output"; \
	if [ $$status -ne 0 ] && echo "$$output" | grep -q "has no figure ir_drop_pct"; then \
	  echo "ir-report-case: failed on its bad input, as it must"; \
	else \
	  echo "ir-report-case: FAIL, the report did not fail on a run without the drop"; exit 1; \
	fi
