# BAD VIEWS
# The abstract and GDS checks each run once on an input from tests/cases that
# they must fail. The bad abstracts are edited copies of the written one.
VIEW_CASES := $(VIEW_WORK)/cases

.PHONY: views-cases

views-cases: $(VIEW_FILES) $(MACRO_LIBS)
	@rm -rf $(VIEW_CASES) && mkdir -p $(VIEW_CASES)
	@awk -f tests/cases/abstract_vdd_edge_stub.awk $(VIEW_LEF) > $(VIEW_CASES)/vdd_edge_stub.lef
	@awk -f tests/cases/abstract_vss_strap_off_column.awk $(VIEW_LEF) > $(VIEW_CASES)/vss_strap_off_column.lef
	@python3 tests/cases/gds_past_north.py $(VIEW_CASES)/past_north.gds $(TOP) $(VIEW_DIE)
	@awk -f tests/cases/edges_strap_at_south_edge.awk $(VIEW_SOURCE_DEF) > $(VIEW_CASES)/strap_at_south_edge.def
	@failed_as_expected=0; passed_wrongly=""; \
	run_case() { \
	  label=$$1; expected=$$2; shift 2; \
	  echo "=== $$label"; \
	  output="$$("$$@" 2>&1)"; \
	  status=$$?; \
	  echo "$$output" | grep 'FAIL' | head -4; \
	  if [ $$status -ne 0 ] && echo "$$output" | grep -q -- "$$expected"; then \
	    failed_as_expected=$$((failed_as_expected + 1)); \
	  else \
	    passed_wrongly="$$passed_wrongly $$label;"; \
	  fi; \
	}; \
	run_case "abstract with a VDD stub on M1 at the west edge" "VDD pin shape on M1" \
	  env $(VIEW_CHECK_ENV) VIEW_LEF=$(VIEW_CASES)/vdd_edge_stub.lef \
	  openroad -no_init -no_splash -exit views/check_views.tcl; \
	run_case "abstract with a VSS strap out of its landing" "VSS pin shape on M9 at (46.350" \
	  env $(VIEW_CHECK_ENV) VIEW_LEF=$(VIEW_CASES)/vss_strap_off_column.lef \
	  openroad -no_init -no_splash -exit views/check_views.tcl; \
	run_case "GDS 23 nm past the north edge" "M5 (50/0) reaches 23 nm past the north edge" \
	  $(VIEW_GDS_CHECK) $(VIEW_CASES)/past_north.gds; \
	run_case "M8 strap 40 nm above the south edge" "M8 shape at (.*, 0.040)" \
	  $(VIEW_EDGE_CHECK) --def $(VIEW_CASES)/strap_at_south_edge.def; \
	echo "views-cases: $$failed_as_expected of 4 bad views failed$${passed_wrongly:+; not as expected:}$$passed_wrongly"; \
	test -z "$$passed_wrongly"
