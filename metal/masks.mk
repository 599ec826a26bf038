# MASK CHECK
# A metal layout against the spare layout of its grade: the GDS layers that
# differ, which are the masks to remake, and the special nets of both DEFs.
MASK_GRADE ?= 850
MASK_METAL_DEF ?= build/metal/$(MASK_GRADE)/layout/final.def
MASK_METAL_GDS ?= build/metal/$(MASK_GRADE)/layout/final.gds
MASK_SPARE_DEF ?= $(call spare_layout,$(MASK_GRADE))/final.def
MASK_SPARE_GDS ?= $(call spare_layout,$(MASK_GRADE))/final.gds
MASK_REPORT ?= build/metal/$(MASK_GRADE)/masks.txt
MASK_LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt
MASK_TECH_LEF = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef
# M1 is listed where it differs. Set this to fail on it as well.
MASK_FAIL_ON_M1 ?=

.PHONY: mask-check mask-check-cases

mask-check:
	@python3 checks/masks.py --metal-def $(MASK_METAL_DEF) --metal-gds $(MASK_METAL_GDS) \
	  --spare-def $(MASK_SPARE_DEF) --spare-gds $(MASK_SPARE_GDS) --tech-lef $(MASK_TECH_LEF) \
	  --layer-map $(MASK_LAYER_MAP) --flow-config flow/config.mk --threads $(THREADS) \
	  --report $(MASK_REPORT) $(if $(MASK_FAIL_ON_M1),--fail-on-m1)

# BAD INPUTS
# Written from the spare layout and checked against it, so that they do not
# wait for the metal layout. Each must fail with its own fault.
MASK_CASES_DIR ?= build/metal/$(MASK_GRADE)/mask_cases

mask-check-cases:
	@python3 tests/cases/mask_cases.py $(MASK_SPARE_DEF) $(MASK_SPARE_GDS) $(MASK_LAYER_MAP) $(MASK_CASES_DIR)
	@failed_as_expected=0; passed_wrongly=""; \
	for entry in "moved_spare:below M1 differs" "strap_removed:special net [A-Z]* differs"; do \
	  case=$${entry%%:*}; expect=$${entry#*:}; \
	  echo "=== mask-check on $$case"; \
	  output="$$($(MAKE) --no-print-directory mask-check MASK_METAL_DEF=$(MASK_CASES_DIR)/$$case/final.def \
	    MASK_METAL_GDS=$(MASK_CASES_DIR)/$$case/final.gds MASK_SPARE_DEF=$(MASK_SPARE_DEF) \
	    MASK_SPARE_GDS=$(MASK_SPARE_GDS) MASK_REPORT=$(MASK_CASES_DIR)/$$case/masks.txt 2>&1)"; \
	  status=$$?; echo "$$output" | grep -v '^make' | grep -v '^masks:  ' | tail -4; \
	  if [ $$status -ne 0 ] && echo "$$output" | grep -q -- "$$expect"; then \
	    failed_as_expected=$$((failed_as_expected + 1)); \
	  else \
	    passed_wrongly="$$passed_wrongly $$case"; \
	  fi; \
	done; \
	echo "mask-check-cases: $$failed_as_expected of 2 cases failed on their bad input$${passed_wrongly:+; not as expected:}$$passed_wrongly"; \
	test -z "$$passed_wrongly"
