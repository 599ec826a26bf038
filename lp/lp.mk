# RELEASE 1.5: LOW-POWER REVISION OF THE 850 MHZ GRADE
# The 1.4 function laid out again in the released slot at 850 MHz, with its
# power recovered. The flow, checks and views are those of the other layouts,
# run by make with the revision's netlist, flow configuration and build folder
# on the make line. The baseline is the same flow with the 1.4 netlist and the
# 850 MHz settings; it sets the power estimate of each stage against
# sign-off, and every lever is judged against it.

# GRADES
# One set of rules serves the revision of each grade. LP_GRADE picks the
# grade of the lp-* targets, and make lp950-TARGET runs lp-TARGET at 950 MHz.
# The power patch's copy is shared; every window, dump, estimate and case
# folder lies under the grade's own folder.
LP_GRADE ?= 850
LP_GRADES := 850 950 850r 950r

lp_dir_850 := build/lp
lp_level_850 := ale_top_lp
lp_name_850 := lp
lp_sdc_850 := constraints/func.sdc
lp_shift_sdc_850 := constraints/shift.sdc
lp_limits_850 := signoff/ale_top.limits.toml
lp_base_design_850 := $(METAL_DESIGN)
lp_bench_args_850 :=
lp_clock_hz_850 := 850e6
lp_flow_config_850 := flow/config_lp.mk

lp_dir_950 := build/lp950
lp_level_950 := ale_top_950_lp
lp_name_950 := lp950
lp_sdc_950 := $(G950_SDC)
lp_shift_sdc_950 := $(G950_SHIFT_SDC)
lp_limits_950 := $(G950_LIMITS)
lp_base_design_950 := $(METAL_DESIGN_950)
lp_bench_args_950 := +period_ns=$(G950_PERIOD_NS)
lp_clock_hz_950 := 950e6
lp_flow_config_950 := flow/config_lp_950.mk

# The release 1.10 function, the LMS's fundamental canceller and the tone
# rule's fold guard, laid out with the same rules in each grade (make
# lp10-TARGET and lp10_950-TARGET).
lp_dir_850r := build/lp10
lp_level_850r := ale_top_lp10
lp_name_850r := lp10
lp_sdc_850r := constraints/func_lp10.sdc
lp_shift_sdc_850r := constraints/shift.sdc
lp_limits_850r := signoff/ale_top.limits.toml
lp_base_design_850r := $(METAL_DESIGN)
lp_bench_args_850r :=
lp_clock_hz_850r := 850e6
lp_flow_config_850r := flow/config_lp10.mk

lp_dir_950r := build/lp10_950
lp_level_950r := ale_top_950_lp10
lp_name_950r := lp10_950
lp_sdc_950r := constraints/func_950_lp10.sdc
lp_shift_sdc_950r := $(G950_SHIFT_SDC)
lp_limits_950r := $(G950_LIMITS)
lp_base_design_950r := $(METAL_DESIGN_950)
lp_bench_args_950r := +period_ns=$(G950_PERIOD_NS)
lp_clock_hz_950r := 950e6
lp_flow_config_950r := flow/config_lp10_950.mk

LP_DIR := $(lp_dir_$(LP_GRADE))
LP_NAME := $(lp_name_$(LP_GRADE))
LP_LEVEL := $(lp_level_$(LP_GRADE))
LP_SDC := $(lp_sdc_$(LP_GRADE))
LP_SHIFT_SDC := $(lp_shift_sdc_$(LP_GRADE))
LP_LIMITS := $(lp_limits_$(LP_GRADE))
LP_BASE_DESIGN := $(lp_base_design_$(LP_GRADE))
LP_FLOW_CONFIG := $(lp_flow_config_$(LP_GRADE))
LP_SIGNOFF_CONFIG := signoff/$(LP_LEVEL).toml
LP_FROZEN_DIE = $(shell sed -n 's/^export DIE_AREA = //p' $(G950_OUTLINE))
LP_POWER_WINDOW := $(LP_DIR)/power/window.txt
LP_PORTS_VCD := $(LP_DIR)/power/ports.vcd

lp950-%:
	@$(MAKE) --no-print-directory LP_GRADE=950 lp-$*

lp10-%:
	@$(MAKE) --no-print-directory LP_GRADE=850r lp-$*

lp10_950-%:
	@$(MAKE) --no-print-directory LP_GRADE=950r lp-$*

# SOURCES
# The power patch follows the 1.1 and 1.4 patches on a copy of the released
# RTL and testbench. It adds clock gates to registers that the RTL already
# writes with an enable, and changes no register's value in any cycle.
LP_SRC := build/lp/src
LP_SOURCE_DESIGN := build/lp/design.json
LP_DESIGN := $(LP_DIR)/design.json
LP_POWER_PATCH := eco/rtl_1_5.patch
LP_PATCHES := $(METAL_PATCHES) $(LP_POWER_PATCH)
lp_src_850 := $(LP_SRC)
lp_src_950 := $(LP_SRC)
lp_src_850r := build/lp10/src
lp_src_950r := build/lp10/src
LP_RTL_FILES = $(addprefix $(lp_src_$(LP_GRADE))/,$(RTL_FILES))

.PHONY: lp-src

lp-src: $(LP_SOURCE_DESIGN) $(lp_dir_950)/design.json

$(LP_SOURCE_DESIGN): design.json $(RTL_FILES) $(wildcard tb/*) $(wildcard $(LP_PATCHES)) eco/design_copy.py
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r rtl tb design.json $(LP_SRC)/
	for patch in $(LP_PATCHES); do patch -s -d $(LP_SRC) -p1 < $$patch || exit 1; done
	python3 eco/design_copy.py $(LP_SRC)/design.json $(LP_SRC) $@

# The 950 MHz revision's design file describes the same copy with the
# grade's clock and bench period.
$(lp_dir_950)/design.json: $(LP_SOURCE_DESIGN) g950/design_grade.py
	@mkdir -p $(dir $@)
	python3 g950/design_grade.py $< $@ $(G950_PERIOD_NS) $(lp_flow_config_950) $(G950_SDC)

# $(call lp_vars,FOLDER,RTL FILES,FLOW CONFIGURATION) names the build of one layout.
lp_vars = SYNTH_DIR=$(1)/synth SYNTH_NETLIST=$(1)/synth/ale_top.v SYNTH_STAGES=$(1)/synth/stages RTL_FILES="$(2)" \
  SYNTH_SDC=$(LP_SDC) SHIFT_SDC=$(LP_SHIFT_SDC) ROUTE_GATE=route-gate \
  PNR_DIR=$(1)/pnr FLOW_CONFIG=$(3) OUTLINE_FIXED=$(G950_OUTLINE) \
  EQUIV_DIR=$(1)/equivalence PLACEMENT_IMAGE=$(1)/pnr/ale_top/placement.png \
  LAYOUT_IMAGE=$(1)/pnr/ale_top/layout.png CONGESTION_IMAGE=$(1)/pnr/ale_top/congestion.png

# BASELINE
LP_BASE_DIR := $(LP_DIR)/base
LP_BASE_MAKE = $(MAKE) --no-print-directory -f Makefile \
  $(call lp_vars,$(LP_BASE_DIR),$(METAL_RTL_FILES),flow/config_lp_base.mk)

.PHONY: lp-base-synth lp-base-global-place lp-base-place lp-base-cts lp-base-route lp-base-final

lp-base-synth lp-base-global-place lp-base-place lp-base-cts lp-base-route lp-base-final: lp-base-%: $(LP_BASE_DESIGN) $(MACRO_LIBS)
	@$(LP_BASE_MAKE) $*

# The baseline's routed layout through the whole sign-off, with the
# revision's limits and the 1.4 design file, for its power figure.
.PHONY: lp-base-signoff

lp-base-signoff: lp-base-final
	signoff run $(LP_SIGNOFF_CONFIG) -D layout=$(LP_BASE_DIR)/pnr/ale_top -D netlist=$(LP_BASE_DIR)/synth \
	  -D design=$(LP_BASE_DESIGN) --out build/signoff/$(LP_NAME)_base $(SIGNOFF_ARGS)

# REVISION
# The power patch's netlist with every lever of the flow. The levers of the
# flow alone, on the 1.4 netlist, are a variant of their own, so that their
# gain is read apart from the patch's.
LP_REV_DIR := $(LP_DIR)/rev
LP_REV_MAKE = $(MAKE) --no-print-directory -f Makefile $(call lp_vars,$(LP_REV_DIR),$(LP_RTL_FILES),$(LP_FLOW_CONFIG)) \
  POWER_RECOVERY=1 SYNTH_POWER_ACTIVITY=$(LP_PORTS_VCD) ROUTE_GATE="route-gate route-power-gate" \
  ROUTE_POWER_MAX=$(LP_ROUTE_POWER_MAX) ROUTE_POWER_REPORT=$(LP_ROUTE_POWER_REPORT)
LP_LEVERS_DIR := $(LP_DIR)/levers
LP_LEVERS_MAKE = $(MAKE) --no-print-directory -f Makefile $(call lp_vars,$(LP_LEVERS_DIR),$(METAL_RTL_FILES),$(LP_FLOW_CONFIG)) \
  POWER_RECOVERY=1
LP_STAGES := synth floorplan global-place place cts route final placed-timing routed-timing

.PHONY: $(addprefix lp-rev-,$(LP_STAGES)) $(addprefix lp-levers-,$(LP_STAGES))

$(addprefix lp-rev-,$(LP_STAGES)): lp-rev-%: $(LP_DESIGN) $(MACRO_LIBS) $(LP_PORTS_VCD)
	@$(LP_REV_MAKE) $*

$(addprefix lp-levers-,$(LP_STAGES)): lp-levers-%: $(METAL_DESIGN) $(MACRO_LIBS)
	@$(LP_LEVERS_MAKE) $*

# SYNTHESIS WITH A WEIGHT ON POWER
# The revision's synthesis prices switching by a run of the ports from the
# reset to the end of the workload's window, at the grade's clock.
define lp_ports_rules
$(lp_dir_$(1))/power/ports.vcd: $(lp_dir_$(1))/power/window.txt
	read from until < $$<; \
	THREADS=$$(THREADS) $$(SIM_CHECK) ale_tb,power_window $$(call lp_sim_incs,$(1)) --timescale 1ns/1ps $$(MACRO_MODELS) \
	  $$(addprefix -v ,$$(CELL_MODEL_FILES)) $$(call lp_sim_rtl,$(1)) $$(call lp_sim_bench,$(1)) flow/power_window.sv \
	  +test=workload $(lp_bench_args_$(1)) +power_vcd=$$@ +power_from_ns=0 +power_until_ns=$$$$until \
	  > $(lp_dir_$(1))/power/ports.log 2>&1
endef

$(foreach grade,$(LP_GRADES),$(eval $(call lp_ports_rules,$(grade))))

# POWER ESTIMATE AT EACH STAGE
# Typical corner and wires, the SRAMs at their fixed estimates, and the
# activity of the workload's peak window from a simulation of the stage's own
# netlist under the 1.4 bench. The window is the one that the bench reports on
# the RTL. Each grade's folder fixes its clock, window, constraints and SRAM
# sum, so an estimate made without the make line still reads at its grade.
LP_POWER_LIBS = $(foreach vt,LVT RVT SLVT,$(call asap7_lib,$(vt),TT)) $(abspath $(MACRO_LIBS))
LP_BENCH_FILES = $(shell python3 -c 'import json; d = json.load(open("$(METAL_DESIGN)")); print(" ".join(d["bench"]["files"]))')
LP_BENCH_INCS = $(shell python3 -c 'import json; d = json.load(open("$(METAL_DESIGN)")); print(" ".join("-I" + i for i in d["bench"]["inc"] + d["inc"]))')
# The copy whose RTL and bench each grade's window, port dump and stage
# estimates simulate: the 1.4 copy for the revisions of releases 1.5 and 1.7,
# the 1.10 copy for those of release 1.10, whose first update waits for the
# windows that step the canceller alone.
lp_sim_src_850 = $(METAL_SRC)
lp_sim_src_950 = $(METAL_SRC)
lp_sim_src_850r = build/lp10/src
lp_sim_src_950r = build/lp10/src
lp_sim_design = $(lp_sim_src_$(1))/../design.json
lp_sim_rtl = $(addprefix $(lp_sim_src_$(1))/,$(RTL_FILES))
lp_sim_bench = $(shell python3 -c 'import json; d = json.load(open("$(call lp_sim_design,$(1))")); print(" ".join(d["bench"]["files"]))')
lp_sim_incs = $(shell python3 -c 'import json; d = json.load(open("$(call lp_sim_design,$(1))")); print(" ".join("-I" + i for i in d["bench"]["inc"] + d["inc"]))')
# The route stage reads the database that the timing gate reads; the finish
# changes no cell and no wire of it.
LP_POWER_STAGES := place cts grt route
lp_stage_odb_place := 3_place.odb
lp_stage_odb_cts := 4_cts.odb
lp_stage_odb_grt := 5_1_grt.odb
lp_stage_odb_route := 5_route.odb

# The fixed SRAM estimates of a grade's limits, for the eight capture and two
# coefficient SRAMs.
sram_total_mw = $(shell python3 -c 'import tomllib; m = tomllib.load(open("$(1)", "rb"))["power"]["macro_mw"]; \
  print(round(8 * m["fakeram_256x64"] + 2 * m["fakeram7_64x256"], 3))')
SRAM_TOTAL_MW = $(call sram_total_mw,$(LP_LIMITS))

define lp_window_rules
$(lp_dir_$(1))/power/window.txt: $(lp_base_design_$(1)) $(call lp_sim_design,$(1)) $$(CELL_MODELS) $$(MACRO_MODELS)
	@mkdir -p $$(dir $$@)
	THREADS=$$(THREADS) $$(SIM_CHECK) ale_tb $$(call lp_sim_incs,$(1)) --timescale 1ns/1ps $$(MACRO_MODELS) \
	  $$(addprefix -v ,$$(CELL_MODEL_FILES)) $$(call lp_sim_rtl,$(1)) $$(call lp_sim_bench,$(1)) +test=workload \
	  $(lp_bench_args_$(1)) > $$(dir $$@)/window.log 2>&1
	@sed -n 's/^FIGURE peak_start_ns //p' $$(dir $$@)/window.log > $$@.start
	@sed -n 's/^FIGURE peak_end_ns //p' $$(dir $$@)/window.log > $$@.end
	@test -s $$@.start && test -s $$@.end || { echo "power: no peak window in $$(dir $$@)/window.log"; exit 1; }
	@echo "$$$$(cat $$@.start) $$$$(cat $$@.end)" > $$@
	@rm -f $$@.start $$@.end
	@echo "power: workload peak window $$$$(cat $$@) ns"
endef

$(foreach grade,$(LP_GRADES),$(eval $(call lp_window_rules,$(grade))))

# $(call lp_power_rules,FOLDER,STAGE,GRADE) estimates one stage of the layout in FOLDER.
define lp_power_rules
$(1)/power/$(2).vcd: $(1)/pnr/results/asap7/ale_top/base/$(lp_stage_odb_$(2)) $(lp_dir_$(3))/power/window.txt \
  flow/power_netlist.tcl flow/power_window.sv $(CELL_MODELS)
	@mkdir -p $(1)/power
	POWER_ODB=$$< POWER_NETLIST=$(1)/power/$(2).v $$(PNR_RUN) flow/power_netlist.tcl > $(1)/power/$(2)_netlist.log 2>&1
	read from until < $(lp_dir_$(3))/power/window.txt; \
	THREADS=$$(THREADS) $$(SIM_CHECK) ale_tb,power_window $$(call lp_sim_incs,$(3)) --timescale 1ns/1ps $$(MACRO_MODELS) \
	  $$(addprefix -v ,$$(CELL_MODEL_FILES)) $(lp_sim_src_$(3))/rtl/ale_pkg.sv $(1)/power/$(2).v $$(call lp_sim_bench,$(3)) \
	  flow/power_window.sv +test=workload $(lp_bench_args_$(3)) +power_vcd=$$@ +power_from_ns=$$$$from \
	  +power_until_ns=$$$$until > $(1)/power/$(2)_sim.log 2>&1

$(1)/power/$(2).txt: $(1)/power/$(2).vcd flow/power_estimate.tcl
	read from until < $(lp_dir_$(3))/power/window.txt; \
	POWER_LIBS="$$(LP_POWER_LIBS)" POWER_ODB=$(1)/pnr/results/asap7/ale_top/base/$(lp_stage_odb_$(2)) \
	  POWER_SDC=$(lp_sdc_$(3)) POWER_STAGE=$(2) PLATFORM_DIR=$$(PLATFORM_DIR) POWER_SCOPE=ale_tb/dut POWER_VCD=$$< \
	  POWER_FROM_PS=$$$$(python3 -c "print(round($$$$from * 1000))") POWER_UNTIL_PS=$$$$(python3 -c "print(round($$$$until * 1000))") \
	  POWER_OUT=$$@ POWER_SRAM_MW=$$(call sram_total_mw,$(lp_limits_$(3))) $$(PNR_RUN) flow/power_estimate.tcl \
	  > $(1)/power/$(2).log 2>&1 || { tail -5 $(1)/power/$(2).log; exit 1; }
	rm -f $$@.spef
	@cat $$@
endef

# LP_TRIAL names one more folder beside rev, a copy of it in which a trial of
# the flow's settings runs (make lp10-rev-final LP_REV_DIR=build/lp10/NAME
# LP_TRIAL=NAME), with its own estimates and power gate.
LP_TRIAL ?=
$(foreach grade,$(LP_GRADES),$(foreach dir,base levers rev $(LP_TRIAL),$(foreach stage,$(LP_POWER_STAGES),\
  $(eval $(call lp_power_rules,$(lp_dir_$(grade))/$(dir),$(stage),$(grade))))))

# POWER GATE
# The revision keeps 0.117 mW in hand under its 27.2 mW goal at sign-off, and
# sign-off has read 0.21 mW of logic under the route estimate (P-7, P-9). With
# ROUTE_POWER_MAX set, the flow stops after the timing gate when the route
# estimate's logic power is over it: 11.80 mW foretells 27.19 mW at sign-off.
# At 950 MHz the limit is the goal's 13.56 mW of logic plus the offset of the
# grade's baseline less 0.01 mW: B-1 read 15.420 mW on the route estimate and
# 15.188 mW at sign-off.
lp_route_power_max_850 := 11.80
lp_route_power_max_950 := 13.78
lp_route_power_max_850r := $(lp_route_power_max_850)
lp_route_power_max_950r := $(lp_route_power_max_950)
LP_ROUTE_POWER_REPORT := $(lp_route_power_report_$(LP_GRADE))
LP_ROUTE_POWER_MAX := $(lp_route_power_max_$(LP_GRADE))
ROUTE_POWER_MAX ?=
# A level whose power miss stands listed after three attempts sets
# ROUTE_POWER_REPORT=1 in its flow configuration, and the gate reports it.
ROUTE_POWER_REPORT ?=
ROUTE_POWER_TXT = $(patsubst %/pnr,%,$(PNR_DIR))/power/route.txt

.PHONY: route-power-gate route-power-check

# The flow runs this gate in the revision's own make, whose command line
# gives the revision's RTL, folders and settings. The estimate is made by the
# rules of the top make, with none of those, as make lp-rev-power makes it.
route-power-gate: route-gate
	@MAKEFLAGS= MAKEOVERRIDES= $(MAKE) --no-print-directory -f Makefile $(ROUTE_POWER_TXT)
	@$(MAKE) --no-print-directory -f Makefile route-power-check

route-power-check:
	@test -n "$(ROUTE_POWER_MAX)" || { echo "gate: FAIL, no ROUTE_POWER_MAX given"; exit 1; }
	@logic=$$(sed -n 's/^stage route logic_mw \([0-9.]*\) .*/\1/p' $(ROUTE_POWER_TXT)); \
	test -n "$$logic" || { echo "gate: FAIL, no route estimate in $(ROUTE_POWER_TXT)"; exit 1; }; \
	if python3 -c "import sys; sys.exit(0 if $$logic <= $(ROUTE_POWER_MAX) else 1)"; then \
	  echo "gate: route estimate $$logic mW of logic (limit $(ROUTE_POWER_MAX)), ok"; \
	elif [ "$(ROUTE_POWER_REPORT)" = "1" ]; then \
	  echo "gate: route estimate $$logic mW of logic (limit $(ROUTE_POWER_MAX)), over, reported alone (ROUTE_POWER_REPORT)"; \
	else \
	  echo "gate: route estimate $$logic mW of logic (limit $(ROUTE_POWER_MAX)), FAIL"; exit 1; \
	fi

.PHONY: lp-base-power lp-levers-power lp-rev-power

lp-base-power lp-levers-power lp-rev-power: lp-%-power:
	@$(MAKE) --no-print-directory $(foreach stage,$(LP_POWER_STAGES),$(LP_DIR)/$*/power/$(stage).txt)
	@cat $(foreach stage,$(LP_POWER_STAGES),$(LP_DIR)/$*/power/$(stage).txt)

include lp/patch.mk

# SIGN-OFF
# The whole sign-off of the revision's layout, then every own script on it,
# the spare check included, with the revision's RTL, chains and the
# parasitics and workload power of that run. The own IR check reads its SRAM
# estimates from the grade's limits, which the revision's limits include.
LP_LAYOUT := $(LP_REV_DIR)/pnr/ale_top
LP_SIGNOFF_DIR := build/signoff/$(LP_NAME)
LP_OWN_DIR := build/own_$(LP_NAME)
LP_CHECK_VARS = OWN_DIR=$(LP_OWN_DIR) CHECK_RTL="$(LP_RTL_FILES)" CHECK_LIMITS=$(LP_LIMITS) \
  SYNTH_SDC=$(LP_SDC) SHIFT_SDC=$(LP_SHIFT_SDC) CHECK_NETLIST=$(LP_LAYOUT)/final.v CHECK_DEF=$(LP_LAYOUT)/final.def CHECK_CHAINS=$(LP_LAYOUT)/scan_chains.txt

.PHONY: lp-signoff lp-own-checks lp-own-cases lp-early lp-equivalence lp-equivalence-synth lp-check-floorplan \
  lp-check-floorplan-case lp-gate-case lp-gate-port-case lp-gate-power-case

# In the whole sign-off the routed layout that [frozen] compares with (1.0 at
# 850 MHz, the grade's 1.2 layout at 950 MHz) comes from the grade's chain
# beside this one, so the run waits for it.
lp_frozen_start_850 := $(FINAL_DEF)
lp_frozen_start_950 := $(G950_FINAL_DEF)
lp_frozen_start_850r := $(FINAL_DEF)
lp_frozen_start_950r := $(G950_FINAL_DEF)
LP_FROZEN_START := $(lp_frozen_start_$(LP_GRADE))

lp-signoff: lp-rev-final $(LP_DESIGN)
	@for wait in $$(seq 360); do \
	  size=$$(stat -c %s $(LP_FROZEN_START) 2>/dev/null); sleep 10; \
	  [ -n "$$size" ] && [ "$$size" = "$$(stat -c %s $(LP_FROZEN_START) 2>/dev/null)" ] && break; \
	done; \
	test -s $(LP_FROZEN_START) || { echo "lp-signoff: FAIL, no routed start layout $(LP_FROZEN_START) after an hour"; exit 1; }
	@status=0; \
	signoff run $(LP_SIGNOFF_CONFIG) --out $(LP_SIGNOFF_DIR) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory lp-own-checks || status=1; \
	exit $$status

# Without a sign-off run (its verdict ERROR, say) port-clock times on wires
# estimated from placement and ir-peak finds no power table; both then fail,
# and the line below says why.
lp-own-checks: $(LP_DESIGN)
	@slow_spef=$$(ls $(LP_SIGNOFF_DIR)/parasitics/*SS*.spef 2>/dev/null | head -1); \
	test -n "$$slow_spef" -a -s $(LP_SIGNOFF_DIR)/power/instances.tsv || \
	  echo "lp-own-checks: no sign-off parasitics or power table in $(LP_SIGNOFF_DIR): port-clock times on the placement estimate and ir-peak fails"; \
	$(MAKE) --no-print-directory own-checks $(LP_CHECK_VARS) OWN_CHECKS="$(OWN_CHECKS) spare-check" SCAN_SPARES="spare_*" \
	  CHECK_SPEF=$$slow_spef CHECK_POWER=$(LP_SIGNOFF_DIR)/power/instances.tsv \
	  UTILIZATION_DEF=$(LP_LAYOUT)/final.def UTILIZATION_FROZEN="$(LP_FROZEN_DIE)" \
	  SPARE_CHECK_DEF=$(LP_LAYOUT)/final.def SPARE_CHECK_NETLIST=$(LP_LAYOUT)/final.v

# Every own script on its bad inputs from the revision's layout, then the
# spare check on its own bad inputs.
lp-own-cases: $(LP_DESIGN)
	@status=0; \
	$(MAKE) --no-print-directory own-cases $(LP_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory spare-check-cases SPARE_CASES_DIR=$(LP_DIR)/cases/spare \
	  SPARE_CHECK_DEF=$(LP_LAYOUT)/final.def SPARE_CHECK_NETLIST=$(LP_LAYOUT)/final.v || status=1; \
	exit $$status

lp-early: $(LP_DESIGN)
	signoff run $(LP_SIGNOFF_CONFIG) --early $(LP_REV_DIR)/pnr/ale_top/placed.def --out build/signoff/$(LP_NAME)_early

# FLOORPLAN CHECKS
# The revision is held to the frozen outline and to the pin places of the
# routed 1.0 layout, as the 950 MHz grade is, and the grown outline of that
# grade's case must fail on its placement too.
lp-check-floorplan: $(LP_DESIGN)
	@$(LP_REV_MAKE) check-floorplan CHECK_FLOORPLAN_ARGS="$(G950_FLOORPLAN_ARGS)"

lp-check-floorplan-case:
	@$(MAKE) --no-print-directory g950-check-floorplan-case G950_PLACED_DEF=$(LP_REV_DIR)/pnr/ale_top/placed.def \
	  G950_PNR_OUT=$(LP_REV_DIR)/pnr/ale_top G950_DIR=$(LP_DIR)

# EQUIVALENCE
# The revision's synthesis against its RTL, and the final netlist, scan held
# off, against that synthesis. CI proves the placed netlist against the RTL.
lp-equivalence-synth: $(LP_DESIGN)
	@$(LP_REV_MAKE) equivalence-synth

lp-equivalence: lp-equivalence-synth
	@$(call equiv_netlist_run,$(LP_REV_DIR)/equivalence_final,$(abspath $(LP_REV_DIR)/synth/ale_top.v)) $(LP_LAYOUT)/final.v

lp-equivalence-placed: $(LP_DESIGN)
	@$(LP_REV_MAKE) equivalence

# TIMING GATE ON A BAD INPUT
# The routed design with four hold buffers behind a handshake register, as a
# shift-mode hold repair could leave it, must stop the flow at the gate in
# functional mode. The buffers are not routed, so extraction takes the open
# nets, and the logs go apart from the layout's own.
lp-gate-case: $(LP_DESIGN)
	@$(LP_REV_MAKE) route
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(LP_FLOW_CONFIG)) \
	  WORK_HOME=$(abspath $(LP_REV_DIR)/pnr) NUM_CORES=$(THREADS) $(ORFS_TOOLS) FLOW_CLOSING=1 \
	  OUTLINE_MK=$(abspath $(LP_LAYOUT)/outline.mk) PNR_OUT_DIR=$(abspath $(LP_LAYOUT)) \
	  SYNTH_NETLIST_FILES=$(abspath $(LP_REV_DIR)/synth/ale_top.v) \
	  run RUN_SCRIPT=$(abspath tests/cases/gate_crossing_delay.tcl) RUN_LOG_NAME_STEM=5_5_gate_case > $(LP_DIR)/gate_case.log 2>&1 || \
	  { tail -5 $(LP_DIR)/gate_case.log; exit 1; }
	@output="$$($(LP_REV_MAKE) route-gate GATE_IN=5_route_gate_case.odb GATE_LOG=_case GATE_ALLOW_FAULTS=1 2>&1)"; status=$$?; \
	echo "$$output" | grep '^gate: '; \
	if [ $$status -ne 0 ] && echo "$$output" | grep -q 'gate: func at slow.*FAIL'; then \
	  echo "$(LP_NAME)-gate-case: the delayed crossing stopped the flow, as it must"; \
	else \
	  echo "$(LP_NAME)-gate-case: FAIL, the delayed crossing passed the gate"; exit 1; \
	fi

# The routed design with two delay cells ahead of a west port register's
# clock pin must stop the flow at the gate's port-register timing.
lp-gate-port-case: $(LP_DESIGN)
	@$(LP_REV_MAKE) route
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(LP_FLOW_CONFIG)) \
	  WORK_HOME=$(abspath $(LP_REV_DIR)/pnr) NUM_CORES=$(THREADS) $(ORFS_TOOLS) FLOW_CLOSING=1 \
	  OUTLINE_MK=$(abspath $(LP_LAYOUT)/outline.mk) PNR_OUT_DIR=$(abspath $(LP_LAYOUT)) \
	  SYNTH_NETLIST_FILES=$(abspath $(LP_REV_DIR)/synth/ale_top.v) \
	  run RUN_SCRIPT=$(abspath tests/cases/gate_port_clock_delay.tcl) RUN_LOG_NAME_STEM=5_5_gate_port_case \
	  > $(LP_DIR)/gate_port_case.log 2>&1 || { tail -5 $(LP_DIR)/gate_port_case.log; exit 1; }
	@output="$$($(LP_REV_MAKE) route-gate GATE_IN=5_route_gate_port_case.odb GATE_LOG=_port_case GATE_ALLOW_FAULTS=1 2>&1)"; \
	status=$$?; echo "$$output" | grep '^gate: '; \
	if [ $$status -ne 0 ] && echo "$$output" | grep -q 'gate: port registers.*FAIL'; then \
	  echo "$(LP_NAME)-gate-port-case: the late port register stopped the flow, as it must"; \
	else \
	  echo "$(LP_NAME)-gate-port-case: FAIL, the late port register passed the gate"; exit 1; \
	fi

# The baseline's routed layout, which keeps none of the power levers, must
# stop the revision's power gate on its route estimate.
lp-gate-power-case: $(LP_BASE_DESIGN) $(MACRO_LIBS)
	@$(LP_BASE_MAKE) route
	@$(MAKE) --no-print-directory $(LP_BASE_DIR)/power/route.txt
	@output="$$($(MAKE) --no-print-directory route-power-check ROUTE_POWER_TXT=$(LP_BASE_DIR)/power/route.txt \
	  ROUTE_POWER_MAX=$(LP_ROUTE_POWER_MAX) 2>&1)"; status=$$?; echo "$$output" | grep '^gate: '; \
	if [ $$status -ne 0 ] && echo "$$output" | grep -q 'gate: route estimate.*FAIL'; then \
	  echo "$(LP_NAME)-gate-power-case: the baseline's route estimate stopped the flow, as it must"; \
	else \
	  echo "$(LP_NAME)-gate-power-case: FAIL, the baseline's route estimate passed the power gate"; exit 1; \
	fi

# POWER BREAKDOWN
# Power by class, unit and register activity from sign-off's per-instance
# power of the 1.4 product and of the revision.
LP_BREAKDOWN_DIR := $(LP_DIR)/breakdown
lp_breakdown_runs_850 := metal_850:build/signoff/metal_850 lp:build/signoff/lp
lp_breakdown_runs_950 := metal_950:build/signoff/metal_950 base:build/signoff/lp950_base lp950:build/signoff/lp950
LP_BREAKDOWN_RUNS := $(lp_breakdown_runs_$(LP_GRADE))

.PHONY: lp-breakdown

lp-breakdown:
	@mkdir -p $(LP_BREAKDOWN_DIR)
	@for entry in $(LP_BREAKDOWN_RUNS); do \
	  name=$${entry%%:*}; run=$${entry#*:}; \
	  python3 flow/power_breakdown.py --instances $$run/power/instances.tsv --activity $$run/activity/activity.tcl \
	    --netlist $$run/layout/final.v --sram-mw $(SRAM_TOTAL_MW) --clock-hz $(lp_clock_hz_$(LP_GRADE)) \
	    --registers $(LP_BREAKDOWN_DIR)/registers_$$name.tsv --group-registers $(LP_BREAKDOWN_DIR)/groups_$$name.tsv \
	    > $(LP_BREAKDOWN_DIR)/breakdown_$$name.md || exit 1; \
	  echo "=== $$name: $$(head -1 $(LP_BREAKDOWN_DIR)/breakdown_$$name.md)"; \
	done


# CLOCK PATHS
# The clock paths of the revision's latest port register and latest register,
# each gate's branch and the west port registers' levels, on sign-off's
# extraction at SS (make lp-clock-paths) or on any layout and SPEF given.
CLOCK_PATHS_DEF ?= $(LP_LAYOUT)/final.def
CLOCK_PATHS_SPEF ?= $(LP_SIGNOFF_DIR)/parasitics/SS.spef
CLOCK_PATHS_OUT ?= $(LP_DIR)/clock_paths.txt

.PHONY: lp-clock-paths

lp-clock-paths: $(MACRO_LIBS)
	@test -s $(CLOCK_PATHS_SPEF) || { echo "lp-clock-paths: FAIL, no SPEF $(CLOCK_PATHS_SPEF)"; exit 1; }
	@LEFS="$(CHECK_LEFS)" LIBS="$(call CHECK_LIBS,SS)" DEF=$(CLOCK_PATHS_DEF) SPEF=$(CLOCK_PATHS_SPEF) \
	  SDC=$(LP_SDC) WEST_PORTS="smp_valid smp_data[*] smp_trig" EAST_PORTS="cor_valid cor_data[*]" \
	  $(PNR_RUN) flow/clock_paths.tcl > $(CLOCK_PATHS_OUT).log 2>&1 || { tail -5 $(CLOCK_PATHS_OUT).log; exit 1; }
	@grep '^clock-paths' $(CLOCK_PATHS_OUT).log > $(CLOCK_PATHS_OUT)
	@grep -c . $(CLOCK_PATHS_OUT)

# SPARE MAP
# The revision's clusters over its macros and logic density, for the physical
# design note (doc/spare_map_lp.png at 850 MHz, doc/spare_map_lp950.png at
# 950 MHz, written here).
.PHONY: lp-spare-map

lp-spare-map:
	python3 flow/spare_map.py $(LP_LAYOUT)/final.def $(ASAP7_LEF_DIR) $(LP_DIR)/spare_map.svg
	convert -font DejaVu-Sans $(LP_DIR)/spare_map.svg -colors 32 png8:doc/spare_map_$(LP_NAME).png

# LAYOUT PICTURE
# The level's routed layout (doc/layout_lp.png, doc/layout_lp950.png and
# doc/layout_lp10_950.png, written here).
.PHONY: lp-layout-image

lp-layout-image:
	@$(LP_REV_MAKE) layout-image
	cp $(LP_LAYOUT)/layout.png doc/layout_$(LP_NAME).png

# TRUNK DETOUR ON A BAD INPUT
# The revision's global route with the trunk's guides taken round the
# capture bank must stop the flow at the trunk check, before detailed
# routing. The logs go apart from the layout's own.
.PHONY: lp-trunk-case

lp-trunk-case: $(LP_DESIGN)
	@$(LP_REV_MAKE) $(LP_REV_DIR)/pnr/results/asap7/ale_top/base/5_1_grt.odb
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(LP_FLOW_CONFIG)) \
	  WORK_HOME=$(abspath $(LP_REV_DIR)/pnr) NUM_CORES=$(THREADS) $(ORFS_TOOLS) FLOW_CLOSING=1 \
	  OUTLINE_MK=$(abspath $(LP_LAYOUT)/outline.mk) PNR_OUT_DIR=$(abspath $(LP_LAYOUT)) \
	  SYNTH_NETLIST_FILES=$(abspath $(LP_REV_DIR)/synth/ale_top.v) \
	  run RUN_SCRIPT=$(abspath tests/cases/trunk_detour.tcl) RUN_LOG_NAME_STEM=5_1_trunk_case \
	  > $(LP_DIR)/trunk_case.log 2>&1; status=$$?; \
	grep '^trunk-route: ' $(LP_DIR)/trunk_case.log; \
	if [ $$status -ne 0 ] && grep -q '^trunk-route: .* FAIL' $(LP_DIR)/trunk_case.log; then \
	  echo "$(LP_NAME)-trunk-case: the detoured trunk stopped the flow before detailed routing, as it must"; \
	else \
	  echo "$(LP_NAME)-trunk-case: FAIL, the detoured trunk passed the trunk check"; exit 1; \
	fi
