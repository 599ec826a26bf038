# IR REPORT
# The specification's figure at 1.25 times comes from the own ir-peak check,
# run on the same layout with the power table of the sign-off run. The sign-off
# run gives the power, its own drop at 1x and the map, and must have judged the
# layout of the views.
IR_REPORT := $(VIEWS_DIR)/$(TOP)_ir_report.rst
IR_REPORT_MAP := $(VIEWS_DIR)/$(TOP)_ir_map.png
IR_REPORT_PICTURE_850 := runs/ir_report.png
IR_REPORT_PICTURE_950 := runs/ir_report_950.png
IR_REPORT_PICTURE = $(IR_REPORT_PICTURE_$(VIEW_GRADE))
IR_REPORT_SIZING := views/ir_sizing_grid.tsv
IR_REPORT_OWN ?= $(HANDOFF_OWN_$(VIEW_LEVEL))/ir_peak/run.log
# Red at 3 mV at 1x. The routed layout drops at most 2.3 mV, and a scale at the
# limit (16.8 mV) would show the whole die in one colour.
IR_MAP_SCALE_MV := 3

IR_REPORT_RUN = python3 views/ir_report.py --config $(VIEW_SIGNOFF_CONFIG) --pdn flow/pdn.tcl --flow-config flow/config.mk \
  --sizing $(IR_REPORT_SIZING) --scale $(IR_SCALE) --limit-pct $(IR_LIMIT_PCT) \
  --map $(notdir $(IR_REPORT_MAP)) --map-scale-mv $(IR_MAP_SCALE_MV)

.PHONY: ir-report ir-report-picture ir-report-case

ir-report: views/ir_report.py $(IR_REPORT_SIZING)
	@mkdir -p $(VIEW_WORK)
	@test -f $(IR_REPORT_OWN) || \
	  { echo "ir-report: FAIL, no own ir-peak log $(IR_REPORT_OWN) (the level's own checks write it)" >&2; exit 1; }
	@python3 flow/ir_map.py --csv $(VIEW_SIGNOFF_DIR)/ir/VDD.voltage.csv $(VIEW_SIGNOFF_DIR)/ir/VSS.voltage.csv \
	  --die $(VIEW_DIE) --scale-mv $(IR_MAP_SCALE_MV) --out $(VIEW_WORK)/ir_map_full.png > $(VIEW_WORK)/ir_map.log 2>&1 || \
	  { tail -3 $(VIEW_WORK)/ir_map.log; echo "ir-report: FAIL, no drop map from $(VIEW_SIGNOFF_DIR)/ir" >&2; exit 1; }
	@convert $(VIEW_WORK)/ir_map_full.png -colors 16 -depth 4 png8:$(IR_REPORT_MAP)
	@$(IR_REPORT_RUN) --signoff $(VIEW_SIGNOFF_DIR) --own-check $(IR_REPORT_OWN) --layout $(VIEW_SOURCE_DEF) --out $(IR_REPORT)

# The committed copy of the map for the run record.
ir-report-picture: ir-report
	cp $(IR_REPORT_MAP) $(IR_REPORT_PICTURE)

# BAD INPUTS
# A sign-off run without the ir check, as --only power leaves it, must fail the
# report, and so must an own ir-peak log of another load. The rest of the run
# folder and the log are the real ones.
IR_REPORT_CASE := $(VIEW_WORK)/ir_case

ir-report-case: views/ir_report.py tests/cases/ir_report_without_drop.py tests/cases/ir_report_own_other_load.awk
	@rm -rf $(IR_REPORT_CASE) && mkdir -p $(IR_REPORT_CASE)
	@test -f $(IR_REPORT_OWN) || \
	  { echo "ir-report-case: FAIL, no own ir-peak log $(IR_REPORT_OWN) (the level's own checks write it)" >&2; exit 1; }
	@for part in activity ir layout power; do ln -s $(abspath $(VIEW_SIGNOFF_DIR))/$$part $(IR_REPORT_CASE)/$$part; done
	@python3 tests/cases/ir_report_without_drop.py $(VIEW_SIGNOFF_DIR)/report.json $(IR_REPORT_CASE)/report.json
	@awk -f tests/cases/ir_report_own_other_load.awk $(IR_REPORT_OWN) > $(IR_REPORT_CASE)/own_other_load.log
	@failed_as_expected=0; passed_wrongly=""; \
	run_case() { \
	  label=$$1; expected=$$2; shift 2; \
	  echo "=== ir-report on $$label"; \
	  output="$$($(IR_REPORT_RUN) "$$@" 2>&1)"; \
	  status=$$?; \
	  echo "$$output"; \
	  if [ $$status -ne 0 ] && echo "$$output" | grep -q -- "$$expected"; then \
	    failed_as_expected=$$((failed_as_expected + 1)); \
	  else \
	    passed_wrongly="$$passed_wrongly $$label;"; \
	  fi; \
	}; \
	run_case "a sign-off run without the drop" "has no figure ir_drop_pct" \
	  --signoff $(IR_REPORT_CASE) --own-check $(IR_REPORT_OWN) --out $(IR_REPORT_CASE)/report.rst; \
	run_case "an own ir-peak log of the vectorless load" "the own ir-peak check solved another load" \
	  --signoff $(VIEW_SIGNOFF_DIR) --own-check $(IR_REPORT_CASE)/own_other_load.log --out $(IR_REPORT_CASE)/report.rst; \
	echo "ir-report-case: $$failed_as_expected of 2 bad inputs failed$${passed_wrongly:+; not as expected:}$$passed_wrongly"; \
	test -z "$$passed_wrongly"
