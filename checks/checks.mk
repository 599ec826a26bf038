# INPUTS
# Each defaults to the placed design. For the routed layout give CHECK_NETLIST,
# CHECK_DEF and CHECK_SPEF on the make line, and CHECK_POWER as the workload's
# power table of the sign-off run (power/instances.tsv).
CHECK_RTL ?= $(RTL_FILES)
CHECK_NETLIST ?= $(FLOW_NETLIST)
CHECK_DEF ?= $(PLACED_DEF)
CHECK_CHAINS ?= $(SCAN_DEF)
CHECK_SPEF ?=
CHECK_SDC_FUNC ?= $(SYNTH_SDC)
CHECK_SDC_SHIFT ?= $(SHIFT_SDC)
CHECK_POWER ?=
CHECK_ACTIVITY ?=
CHECK_ACTIVITY_SCOPE ?= ale_tb/dut
CHECK_BUMPS_VDD ?=

OWN_DIR := build/own
# Parent of each check's folder
CHECK_OUT = $(OWN_DIR)
SIM_CHECK ?= tools/sim_check.sh

# TARGETS
SCAN_CHAINS_REQUIRED := 8
SCAN_MAX_FLOPS := 700
SCAN_BALANCE_PCT := 5
SCAN_EXEMPT := u_core_rst.* u_apb_rst.*
# Spare flops, on the layouts that hold them, are left out of the chains.
SCAN_SPARES ?=
SLVT_MAX_PCT := 28
UTILIZATION_PCT := 54
UTILIZATION_BAND_PCT := 1
OUTLINE_ASPECT := 2
# The outline snaps to whole rows and sites, so its ratio is held to 1%, not exactly.
OUTLINE_ASPECT_TOLERANCE_PCT := 1
PORT_SKEW_PS := 30
PORT_INSERTION_PS := 300
IR_SCALE := 1.25
IR_LIMIT_PCT := 3
IR_SUPPLY_V := 0.7
BUMP_PITCH_UM := 50
BUMP_LANDING_UM := 16
# Each level's SRAM power estimates, as its sign-off limits give them.
CHECK_LIMITS ?= signoff/$(TOP).limits.toml
SRAM_MW = $(shell python3 checks/sram_estimates.py $(CHECK_LIMITS))

# VIEWS
CHECK_VT := RVT LVT SLVT
CELL_LEFS = $(foreach vt,R L SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_LEFS = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)
CHECK_LIBS = $(foreach vt,$(CHECK_VT),$(call asap7_lib,$(vt),$(1))) $(abspath $(MACRO_LIBS))
MACRO_MODELS := macros/fakeram_256x64.sv macros/fakeram7_64x256.sv
CELL_MODELS := $(OWN_DIR)/cells/written

$(CELL_MODELS): checks/cell_models.tcl
	@mkdir -p $(dir $@)
	tclsh checks/cell_models.tcl $(PLATFORM_DIR)/verilog/stdcell $(dir $@)
	@touch $@

CELL_MODEL_FILES = $(wildcard $(OWN_DIR)/cells/*.v)

OWN_CHECKS := reset-x scan-shift scan-balance slvt-share utilization port-clock ir-peak

.PHONY: own-checks own-cases $(OWN_CHECKS)

# RESET
reset-x: $(CELL_MODELS) $(MACRO_MODELS)
	@THREADS=$(THREADS) SIM_CHECK=$(SIM_CHECK) checks/reset_x.sh $(CHECK_OUT)/reset_x "$(CHECK_RTL)" "$(CHECK_NETLIST)" \
	  "$(MACRO_MODELS) $(CELL_MODEL_FILES)"

# SCAN
scan-shift: $(CELL_MODELS) $(MACRO_MODELS)
	@mkdir -p $(CHECK_OUT)/scan_shift
	@chains="$$(tclsh checks/scan_plusargs.tcl $(CHECK_CHAINS) $(CHECK_NETLIST))" || \
	  { echo "scan-shift: FAIL, cannot run: $(CHECK_CHAINS) does not match $(CHECK_NETLIST)"; exit 1; }; \
	THREADS=$(THREADS) $(SIM_CHECK) scan_shift_tb $(CHECK_NETLIST) $(MACRO_MODELS) $(CELL_MODEL_FILES) checks/scan_shift_tb.sv $$chains \
	  > $(CHECK_OUT)/scan_shift/sim.log 2>&1; \
	status=$$?; \
	grep -h '^scan-shift: chain' $(CHECK_OUT)/scan_shift/sim.log | head -8; \
	result="$$(grep -h '^scan-shift: \(PASS\|FAIL\)' $(CHECK_OUT)/scan_shift/sim.log)"; \
	echo "$${result:-scan-shift: FAIL, no result (exit $$status), see $(CHECK_OUT)/scan_shift/sim.log}"; \
	test $$status -eq 0 -a -n "$$result"

scan-balance:
	@tclsh checks/scan_balance.tcl $(CHECK_CHAINS) $(CHECK_NETLIST) $(SCAN_CHAINS_REQUIRED) $(SCAN_MAX_FLOPS) \
	  $(SCAN_BALANCE_PCT) "$(SCAN_EXEMPT)" "$(SCAN_SPARES)"

# THRESHOLD VOLTAGE
slvt-share:
	@tclsh checks/slvt_share.tcl $(CHECK_DEF) $(SLVT_MAX_PCT)

# OUTLINE
# Judged on the placed scan netlist, before the clock tree and repair add their buffers.
# A layout changed after RTL freeze gives the frozen die instead (x0 y0 x1 y1 in um).
UTILIZATION_DEF ?= $(PLACED_DEF)
UTILIZATION_FROZEN ?=
FROZEN_DIE = $(shell sed -n 's/^export DIE_AREA = //p' $(OUTLINE_MK))

utilization:
	@tclsh checks/utilization.tcl $(UTILIZATION_DEF) "$(CELL_LEFS) $(MACRO_LEFS)" $(UTILIZATION_PCT) $(UTILIZATION_BAND_PCT) $(OUTLINE_ASPECT) \
	  $(OUTLINE_ASPECT_TOLERANCE_PCT) "$(UTILIZATION_FROZEN)"

# CLOCK AT THE PORTS
port-clock: $(MACRO_LIBS)
	@PNR_RUN="$(PNR_RUN)" LEFS="$(CHECK_LEFS)" DEF=$(CHECK_DEF) SPEF="$(CHECK_SPEF)" \
	  RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl SLOW_LIBS="$(call CHECK_LIBS,SS)" FAST_LIBS="$(call CHECK_LIBS,FF)" \
	  SDC_FUNC="$(CHECK_SDC_FUNC)" SDC_SHIFT="$(CHECK_SDC_SHIFT)" \
	  WEST_PORTS="smp_valid smp_data[*] smp_trig" EAST_PORTS="cor_valid cor_data[*]" \
	  SKEW_PS=$(PORT_SKEW_PS) INSERTION_PS=$(PORT_INSERTION_PS) \
	  checks/port_clock.sh $(CHECK_OUT)/port_clock

# IR DROP AT PEAK
ir-peak: $(MACRO_LIBS)
	@mkdir -p $(CHECK_OUT)/ir_peak
	@test -n "$(SRAM_MW)" || { echo "ir-peak: FAIL, no SRAM estimates read from $(CHECK_LIMITS)"; exit 1; }
	@OUT_DIR=$(CHECK_OUT)/ir_peak LEFS="$(CHECK_LEFS)" LIBS="$(call CHECK_LIBS,TT)" DEF=$(CHECK_DEF) \
	  SPEF="$(CHECK_SPEF)" SDC="$(CHECK_SDC_FUNC)" RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl \
	  POWER="$(CHECK_POWER)" ACTIVITY="$(CHECK_ACTIVITY)" ACTIVITY_SCOPE=$(CHECK_ACTIVITY_SCOPE) MACRO_MW="$(SRAM_MW)" \
	  SCALE=$(IR_SCALE) LIMIT_PCT=$(IR_LIMIT_PCT) SUPPLY=$(IR_SUPPLY_V) \
	  BUMP_PITCH=$(BUMP_PITCH_UM) BUMP_SIZE=$(BUMP_LANDING_UM) BUMPS_VDD="$(CHECK_BUMPS_VDD)" \
	  $(PNR_RUN) checks/ir_peak.tcl > $(CHECK_OUT)/ir_peak/run.log 2>&1; \
	status=$$?; \
	grep -h '^ir-peak' $(CHECK_OUT)/ir_peak/run.log; \
	figures="$$(sed -n 's/^ir-peak figures: //p' $(CHECK_OUT)/ir_peak/run.log)"; \
	if [ $$status -eq 0 ] && [ -n "$$figures" ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "ir-peak: $$verdict, $${figures:-no result, see $(CHECK_OUT)/ir_peak/run.log} at $(IR_SCALE) times the power, limit $(IR_LIMIT_PCT)% a rail"; \
	test $$verdict = PASS

# ALL
# The summary and the sha256 of the layout checked go to own_checks.txt as well.
own-checks:
	@passed=0; failed=0; failed_checks=""; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failed_checks="$$failed_checks $$check"; \
	  fi; \
	done; \
	summary="own-checks: $$passed passed, $$failed failed$${failed_checks:+ (}$${failed_checks# }$${failed_checks:+)}"; \
	echo "$$summary"; \
	mkdir -p $(CHECK_OUT); \
	{ echo "$$summary"; echo "layout sha256 $$(sha256sum $(CHECK_DEF) | cut -d' ' -f1)"; } > $(CHECK_OUT)/own_checks.txt; \
	test $$failed -eq 0

# BAD INPUTS
# Each check runs once on an input from tests/cases that it must fail. The bad
# input is given on the check's make line, so that it wins over inputs given
# on the make line of own-cases itself. Each case writes its input and its
# check's folder under a folder of its own, because the views read the folders
# that own-checks writes.
CASES_DIR := $(OWN_DIR)/cases

own-cases: $(CELL_MODELS)
	@rm -rf $(CASES_DIR) && mkdir -p $(CASES_DIR)/reset_x_gate/rtl $(CASES_DIR)/scan_shift_bypass $(CASES_DIR)/scan_balance_chains
	@cp $(CHECK_RTL) $(CASES_DIR)/reset_x_gate/rtl/
	@patch -s -d $(CASES_DIR)/reset_x_gate -p1 < tests/cases/reset_x_gate_without_reset.patch
	@tclsh tests/cases/scan_shift_bypass.tcl $(CHECK_CHAINS) $(CHECK_NETLIST) $(CASES_DIR)/scan_shift_bypass/netlist.v
	@awk -f tests/cases/scan_balance_chains.awk $(CHECK_CHAINS) > $(CASES_DIR)/scan_balance_chains/scan_chains.txt
	@failed_as_expected=0; passed_wrongly=""; \
	run_case() { \
	  name=$$1; check=$$2; label=$$3; expected=$$4; shift 4; \
	  echo "=== $$check on $$label"; \
	  mkdir -p $(CASES_DIR)/$$name; \
	  output="$$($(MAKE) --no-print-directory $$check CHECK_OUT=$(CASES_DIR)/$$name "$$@" 2>&1)"; \
	  status=$$?; \
	  echo "$$output" | grep -v '^make' | tail -4; \
	  if [ $$status -ne 0 ] && echo "$$output" | grep -q -- "$$expected"; then \
	    failed_as_expected=$$((failed_as_expected + 1)); \
	  else \
	    passed_wrongly="$$passed_wrongly $$name"; \
	  fi; \
	}; \
	run_case reset_x_gate reset-x "a clock gate without its reset" "(rtl FAIL" \
	  CHECK_RTL="$(addprefix $(CASES_DIR)/reset_x_gate/rtl/,$(notdir $(CHECK_RTL)))"; \
	run_case scan_shift_bypass scan-shift "a bypassed flop" "scan-shift: chain 3 of" \
	  CHECK_NETLIST=$(CASES_DIR)/scan_shift_bypass/netlist.v; \
	run_case scan_balance_chains scan-balance "unbalanced chains without lockups" "no lockup latch" \
	  CHECK_CHAINS=$(CASES_DIR)/scan_balance_chains/scan_chains.txt; \
	run_case slvt_share_heavy slvt-share "a netlist of 30% SLVT" "slvt-share: FAIL, 30.0%" \
	  CHECK_DEF=tests/cases/slvt_share_heavy.v; \
	run_case utilization_square utilization "a square outline" "1.000:1" \
	  UTILIZATION_DEF=tests/cases/utilization_square.def UTILIZATION_FROZEN=; \
	run_case utilization_square_frozen utilization "a square outline against the frozen die" "not the frozen" \
	  UTILIZATION_DEF=tests/cases/utilization_square.def UTILIZATION_FROZEN="$(FROZEN_DIE)"; \
	run_case port_clock_slew_limit port-clock "a clock slew limit of 5 ps" "over the slew limit" \
	  CHECK_SDC_FUNC=tests/cases/port_clock_slew_limit.sdc; \
	run_case ir_peak_one_bump ir-peak "a single VDD bump" "ir-peak VDD: worst drop" \
	  CHECK_BUMPS_VDD=tests/cases/ir_peak_one_bump.csv; \
	echo "own-cases: $$failed_as_expected of 8 cases failed on their bad input$${passed_wrongly:+; not as expected:}$$passed_wrongly"; \
	test -z "$$passed_wrongly"
