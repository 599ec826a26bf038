# TOP TIMED WITH THE MODELS
MODEL_CORNERS := SS TT FF
MODEL_MODES := func shift
# A port figure may differ by 2% of its clock period or 5 ps, whichever is larger.
MODEL_LIMIT_PCT := 2
MODEL_LIMIT_PS := 5
MODEL_WORK := $(VIEW_WORK)/model
MODEL_REPORT := $(VIEW_WORK)/model_check.txt

MODEL_RUNS := $(foreach corner,$(MODEL_CORNERS),$(foreach mode,$(MODEL_MODES),$(corner)_$(mode)))
model_lib = $(or $(MODEL_LIB_$(1)),$(VIEWS_DIR)/$(TOP)_$(1).lib)
model_corner = $(word 1,$(subst _, ,$*))
model_mode = $(word 2,$(subst _, ,$*))

# The flat block takes each mode's SDC without its driving cells, as the models
# were written.
MODEL_SDC_func := $(VIEW_WORK)/func_model.sdc
MODEL_SDC_shift := $(MODEL_WORK)/shift_model.sdc

.PHONY: model-check model-check-case

model-check: $(foreach run,$(MODEL_RUNS),$(MODEL_WORK)/flat_$(run).tsv $(MODEL_WORK)/top_$(run).tsv) views/model_compare.py
	@python3 views/model_compare.py --work $(MODEL_WORK) --corners $(MODEL_CORNERS) --modes $(MODEL_MODES) \
	  --limit-pct $(MODEL_LIMIT_PCT) --limit-ps $(MODEL_LIMIT_PS) --report $(MODEL_REPORT)

$(MODEL_WORK)/shift_model.sdc: $(VIEW_MODE_SDC_shift)
	@mkdir -p $(MODEL_WORK)
	@grep -v '^set_driving_cell' $< > $@

# FLAT BLOCK
$(MODEL_WORK)/flat_%.tsv: $(VIEW_NETLIST) $(VIEW_SPEFS) $(MODEL_SDC_func) $(MODEL_SDC_shift) $(MACRO_LIBS) \
  views/model_flat.tcl views/model_ports.tcl
	@mkdir -p $(MODEL_WORK)
	@MODEL_LEFS="$(VIEW_LEFS)" MODEL_KIT_LIBS="$(call view_libs,$(model_corner))" MODEL_NETLIST=$(VIEW_NETLIST) \
	  MODEL_SPEF=$(VIEWS_DIR)/$(TOP)_$(model_corner).spef MODEL_MODE=$(model_mode) MODEL_SDC=$(MODEL_SDC_$(model_mode)) \
	  MODEL_FIGURES=$@.part $(PNR_RUN) views/model_flat.tcl > $(MODEL_WORK)/flat_$*.log 2>&1 && mv $@.part $@ || \
	  { tail -5 $(MODEL_WORK)/flat_$*.log; echo "views: model FAIL, flat timing $* did not run, see $(MODEL_WORK)/flat_$*.log"; exit 1; }

# TOP WITH THE MODEL
$(MODEL_WORK)/top_%.tsv: $(VIEW_LEF) $(VIEW_SDCS) $(foreach corner,$(MODEL_CORNERS),$(call model_lib,$(corner))) \
  views/model_top.tcl views/model_ports.tcl
	@mkdir -p $(MODEL_WORK)
	@MODEL_LEFS="$(firstword $(VIEW_LEFS)) $(VIEW_LEF)" MODEL_LIB=$(call model_lib,$(model_corner)) MODEL_MODE=$(model_mode) \
	  MODEL_BLOCK_SDC=$(VIEWS_DIR)/$(TOP)_$(model_mode).sdc MODEL_TOP_NETLIST=$(MODEL_WORK)/top_$*.v \
	  MODEL_TOP_SDC=$(MODEL_WORK)/top_$*.sdc MODEL_FIGURES=$@.part \
	  $(PNR_RUN) views/model_top.tcl > $(MODEL_WORK)/top_$*.log 2>&1 && mv $@.part $@ || \
	  { tail -5 $(MODEL_WORK)/top_$*.log; echo "views: model FAIL, top timing $* did not run, see $(MODEL_WORK)/top_$*.log"; exit 1; }

# BAD INPUT
# The slow model loses every arc of smp_trig and gets a tenth more delay on
# cor_data[5]. The comparison must fail on both.
MODEL_CASE_DIR := $(VIEW_WORK)/model_case
MODEL_CASE_LIB := $(MODEL_CASE_DIR)/$(TOP)_SS_damaged.lib

$(MODEL_CASE_LIB): $(VIEWS_DIR)/$(TOP)_SS.lib tests/cases/model_damage.awk
	@mkdir -p $(MODEL_CASE_DIR)
	@awk -f tests/cases/model_damage.awk $< > $@

model-check-case: $(MODEL_CASE_LIB)
	@echo "=== model-check on a damaged slow model"
	@output="$$($(MAKE) --no-print-directory model-check MODEL_WORK=$(MODEL_CASE_DIR) MODEL_CORNERS=SS MODEL_MODES=func \
	  MODEL_LIB_SS=$(MODEL_CASE_LIB) MODEL_REPORT=$(MODEL_CASE_DIR)/model_check.txt 2>&1)"; \
	status=$$?; \
	echo "$$output" | grep '^views: model FAIL' | head -4; \
	if [ $$status -ne 0 ] && echo "$$output" | grep -q 'smp_trig has no setup arc' && \
	  echo "$$output" | grep -q 'cor_data\[5\] clock-to-output max'; then \
	  echo "model-check-case: the damaged model failed as it must"; \
	else \
	  echo "model-check-case: FAIL, the damaged model was not caught"; \
	  exit 1; \
	fi
