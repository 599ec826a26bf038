# THREADS
# Pinned so that every run repeats, whatever machine it lands on.
THREADS := 4

# PLATFORM
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
ASAP7_LEF_DIR := $(PLATFORM_DIR)/lef

# LIBERTY
# Each cell group of the kit carries its own release date in the file name.
ASAP7_GROUPS := AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120
asap7_lib = $(foreach group,$(ASAP7_GROUPS),$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(word 1,$(subst _, ,$(group)))_$(1)_$(2)_nldm_$(word 2,$(subst _, ,$(group))).lib*))

# The first threshold named gives the flops and the clock buffers.
SYNTH_VT := LVT RVT
MACROS := fakeram_256x64 fakeram7_64x256
MACRO_LIBS := $(foreach macro,$(MACROS),build/macros/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(ASAP7_LEF_DIR)/$(macro).lef)

SLOW_LIBS = $(foreach vt,$(SYNTH_VT),$(call asap7_lib,$(vt),SS)) $(abspath $(MACRO_LIBS))
FAST_LIBS = $(foreach vt,$(SYNTH_VT),$(call asap7_lib,$(vt),FF)) $(abspath $(MACRO_LIBS))

# SYNTHESIS
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/ale_top.v
SYNTH_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SYNTH_STAGES := $(SYNTH_DIR)/stages
SYNTH_SCRIPT := tools/synth.tcl

# $(call synth_run,FOLDER,RTL FILES) writes FOLDER/ale_top.v with its stages.
# SYNTH_POWER_ACTIVITY names a dump of the ports from the reset on, and a
# weight on power is then set beside area and speed.
SYNTH_POWER_ACTIVITY ?=
SYNTH_POWER_WEIGHT ?= 1
synth_run = gatesyn --run-record $(1)/run.json $(SYNTH_SCRIPT) \
  top=$(TOP) out=$(1)/ale_top.v stages=$(1)/stages sdc=$(SYNTH_SDC) threads=$(THREADS) \
  libs="$(SLOW_LIBS)" rtl="$(2)" \
  $(if $(SYNTH_POWER_ACTIVITY),power=$(SYNTH_POWER_WEIGHT) activity=$(abspath $(SYNTH_POWER_ACTIVITY)) activity_scope=ale_tb/dut)
SYNTH_RUN = $(call synth_run,$(SYNTH_DIR),$(RTL_FILES))

SYNTH_COUNT_DIR := $(SYNTH_DIR)/count
SYNTH_COUNT_RUN = gatesyn $(SYNTH_SCRIPT) \
  top=$(TOP) out=$(SYNTH_COUNT_DIR)/ale_top.v sdc=$(SYNTH_SDC) threads=$(THREADS) hierarchy=keep \
  libs="$(SLOW_LIBS)" rtl="$(RTL_FILES)"

# LAYOUT
# The stock flow runs on the team's router, which takes OpenROAD's commands and
# variables, and starts from the synthesized netlist instead of its own synthesis.
PNR_EXE := /usr/local/bin/laypnr
ORFS_TOOLS = OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST))
PNR_RUN = $(PNR_EXE) -no_init -no_splash -exit -threads $(THREADS)

# The router's hold repair also pads endpoints that already meet the margin,
# unless told otherwise. Left on, it took 98 buffers for 7 failing endpoints
# in a post-route repair, against 3 without it. Another router takes an empty
# value here.
export HOLD_REPAIR_OPTIONS := -hold_missed_only

# The tree builder's option that builds a latency set on register clock pins
# as skew and then takes the setting away (PORT_CLOCK_EARLY in the flow).
export CTS_LATENCY_AS_SKEW := -latency_as_skew

# SIMULATION
SIM_RUN := poppy sim
SIM_VERILATE := poppy verilate
SIM_CHECK := tools/sim_check.sh
# $(call sim_random_start,SEED,MODULE): options of a SIM_CHECK run that holds
# every instance of MODULE in two states, from a start state drawn with SEED.
sim_random_start = --two-state=random:$(1) --two-state-module $(2)

# EQUIVALENCE
# $(call equiv_run,FOLDER,RTL FILES,SYNTHESIS STAGES) proves the netlist given
# after it against those RTL files.
EQUIV_DIR := build/equivalence
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(call asap7_lib,$(vt),SS)) $(abspath $(MACRO_LIBS))
equiv_run = RTL_FILES="$(2)" LIBS="$(EQUIV_LIBS)" STAGES=$(3) tools/eqcheck.sh $(TOP) $(1) $(THREADS)
EQUIV_RUN = $(call equiv_run,$(EQUIV_DIR),$(RTL_FILES),$(SYNTH_STAGES))
# $(call equiv_gated_run,FOLDER,RTL FILES,SYNTHESIS STAGES) is equiv_run for
# RTL without some of the netlist's clock gates: each such gate stands for the
# enable that the RTL writes its registers with.
equiv_gated_run = GATES_AS_ENABLES=1 $(call equiv_run,$(1),$(2),$(3))
# $(call equiv_netlist_run,FOLDER,REFERENCE NETLIST) proves the netlist given
# after it against a reference netlist.
equiv_netlist_run = GOLDEN_NETLIST=$(2) LIBS="$(EQUIV_LIBS)" tools/eqcheck.sh $(TOP) $(1) $(THREADS)

# TOOL CHECK
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck signoff openroad

.PHONY: check-tools
check-tools:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool >/dev/null || { echo "check-tools: $$tool is not installed" >&2; exit 1; }; \
	  printf '%-9s %s\n' $$tool "$$($$tool --version 2>&1 | head -1)"; \
	done
