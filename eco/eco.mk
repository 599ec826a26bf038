# RELEASE 1.1 SOURCES
# The 1.1 change is kept as patches on the 1.0 RTL and testbench, which stay as
# released. The patched copy lives under build/ and is described by its own
# design file for sign-off.
ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-src

eco-src: $(ECO_DESIGN)

$(ECO_DESIGN): design.json $(RTL_FILES) $(wildcard tb/*) $(wildcard $(ECO_PATCHES)) eco/design_copy.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(wildcard $(ECO_PATCHES)); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	python3 eco/design_copy.py $(ECO_SRC)/design.json $(ECO_SRC) $@

# SYNTHESIS OF THE PATCHED RTL
# The reference netlist for the equivalence of the ECO layout. It is never
# placed: the ECO changes the routed 1.0 database instead.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/ale_top.v

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_DESIGN) $(SYNTH_SDC) $(SYNTH_SCRIPT) $(MACRO_LIBS)
	@mkdir -p $(ECO_SYNTH_DIR)
	@echo "eco-synth: patched RTL into $@, log in $(ECO_SYNTH_DIR)/synth.log"
	@$(call synth_run,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES)) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(Note|Warning|Error)|^(cells|registers|area) ' $(ECO_SYNTH_DIR)/synth.log

# ECO ON THE ROUTED 1.0 DATABASE
# The netlist change, then the post-route repair stage and routing of the
# changed nets, then the stock finish and GDS, in a work folder of their own.
ECO_PNR_WORK := $(abspath $(ECO_DIR)/pnr)
ECO_RESULTS := $(ECO_PNR_WORK)/results/asap7/ale_top/base
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_START_ODB := $(PNR_RESULTS)/6_final.odb
ECO_EDIT_ODB := $(ECO_RESULTS)/5_4_eco_edit.odb
ECO_ROUTE_ODB := $(ECO_RESULTS)/5_route.odb
ECO_CHAINS := $(ECO_LAYOUT)/scan_chains.txt
ECO_FINAL_DEF := $(ECO_LAYOUT)/final.def
ECO_FINAL_GDS := $(ECO_LAYOUT)/final.gds
ECO_FINAL_NETLIST := $(ECO_LAYOUT)/final.v

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ECO_PNR_WORK) NUM_CORES=8 \
  $(ORFS_TOOLS) FLOW_CLOSING=1 SHIFT_SDC_FILE=$(abspath $(SHIFT_SDC))

.PHONY: eco-netlist eco-route eco-final

eco-netlist: $(ECO_EDIT_ODB)

$(ECO_EDIT_ODB): $(ECO_START_ODB) $(SCAN_DEF) eco/netlist.tcl
	@mkdir -p $(ECO_RESULTS) $(ECO_LAYOUT)
	rm -f $(ECO_RESULTS)/5_* $(ECO_RESULTS)/6_*
	cp $(PNR_RESULTS)/1_2_yosys.sdc $(PNR_RESULTS)/5_route.sdc $(ECO_RESULTS)/
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/netlist.tcl) RUN_LOG_NAME_STEM=5_4_eco_netlist \
	  ECO_START=$(ECO_START_ODB) ECO_OUT=$(notdir $@) \
	  ECO_CHAINS_IN=$(abspath $(SCAN_DEF)) ECO_CHAINS_OUT=$(abspath $(ECO_CHAINS))

eco-route: $(ECO_ROUTE_ODB)

# Two rounds of repair and routing. The first repairs on wires estimated from
# the placement of the new cells, the second on the extraction of the routed
# change, as after any routing.
ECO_ROUND = \
  $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco_repair.tcl) RUN_LOG_NAME_STEM=5_4_eco_func$(1) \
    TIMING_MODE=func ECO_RELEASED=1 ECO_IN=$(2) ECO_OUT=5_4_eco_func$(1).odb && \
  $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco_repair.tcl) RUN_LOG_NAME_STEM=5_4_eco_shift$(1) \
    TIMING_MODE=shift ECO_RELEASED=1 ECO_IN=5_4_eco_func$(1).odb ECO_OUT=5_4_eco_shift$(1).odb && \
  $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=5_4_eco_route$(1) \
    ECO_IN=5_4_eco_shift$(1).odb ECO_OUT=$(3)

$(ECO_ROUTE_ODB): $(ECO_EDIT_ODB) flow/eco_repair.tcl flow/eco_route.tcl flow/via_resistance.tcl $(SHIFT_SDC)
	$(call ECO_ROUND,1,5_4_eco_edit.odb,5_4_eco_route1.odb)
	@echo "eco: first round, $$(cat $(ECO_RESULTS)/5_4_eco_status.txt)"
	$(call ECO_ROUND,2,5_4_eco_route1.odb,$(notdir $@))
	@echo "eco: second round, $$(cat $(ECO_RESULTS)/5_4_eco_status.txt)"

eco-final: $(ECO_ROUTE_ODB)
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds
	cmp -s $(ECO_RESULTS)/6_final.def $(ECO_FINAL_DEF) || cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL_DEF)
	cmp -s $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_GDS) || cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_GDS)
	cmp -s $(ECO_RESULTS)/6_final.v $(ECO_FINAL_NETLIST) || cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL_NETLIST)

# EQUIVALENCE OF THE ECO LAYOUT
# In two steps, as for any functional ECO: the synthesized patched copy against
# the patched RTL, then the ECO netlist, scan held off, against that reference
# netlist. The ECO netlist keeps the released netlist's structure, which the
# hints of the patched synthesis do not describe, so it is not compared with
# the RTL directly.
ECO_EQUIV_DIR := $(ECO_DIR)/equivalence
ECO_EQUIV_NETLIST ?= $(ECO_FINAL_NETLIST)

.PHONY: eco-equivalence eco-equivalence-synth

eco-equivalence-synth: $(ECO_SYNTH_NETLIST) $(MACRO_LIBS)
	@$(call equiv_run,$(ECO_EQUIV_DIR)/synth,$(ECO_RTL_FILES),$(ECO_SYNTH_DIR)/stages) $(ECO_SYNTH_NETLIST)

eco-equivalence: eco-equivalence-synth
	@$(call equiv_netlist_run,$(ECO_EQUIV_DIR)/layout,$(abspath $(ECO_SYNTH_NETLIST))) $(ECO_EQUIV_NETLIST)

# SIGN-OFF OF THE ECO
# The whole sign-off of the ECO layout, then the project's own scripts on it,
# with the patched RTL, the ECO's chains, and the parasitics and workload power
# of that run. Utilization is held to the die frozen at RTL freeze.
ECO_SIGNOFF_CONFIG := signoff/ale_top_eco1.toml
ECO_SIGNOFF_DIR := build/signoff/eco1
ECO_OWN_DIR := build/own_eco1

.PHONY: eco-signoff eco-own-checks eco-own-cases eco-bench eco-early

eco-signoff: eco-final eco-synth
	@status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(ECO_SIGNOFF_DIR) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

eco-own-checks: $(ECO_DESIGN)
	@slow_spef=$$(ls $(ECO_SIGNOFF_DIR)/parasitics/*SS*.spef 2>/dev/null | head -1); \
	$(MAKE) --no-print-directory own-checks OWN_DIR=$(ECO_OWN_DIR) CHECK_RTL="$(ECO_RTL_FILES)" \
	  CHECK_NETLIST=$(ECO_FINAL_NETLIST) CHECK_DEF=$(ECO_FINAL_DEF) CHECK_CHAINS=$(ECO_CHAINS) \
	  CHECK_SPEF=$$slow_spef CHECK_POWER=$(ECO_SIGNOFF_DIR)/power/instances.tsv \
	  UTILIZATION_DEF=$(ECO_FINAL_DEF) UTILIZATION_FROZEN="$(FROZEN_DIE)"

# The own scripts on their bad inputs, derived from the ECO layout and RTL.
eco-own-cases: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory own-cases OWN_DIR=$(ECO_OWN_DIR) CHECK_RTL="$(ECO_RTL_FILES)" \
	  CHECK_NETLIST=$(ECO_FINAL_NETLIST) CHECK_DEF=$(ECO_FINAL_DEF) CHECK_CHAINS=$(ECO_CHAINS)

# Bench checks of the patched copy, as CI runs them.
eco-bench: $(ECO_DESIGN)
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out build/signoff/eco1_bench

# The ECO level is not placed in CI, so its early check reads the patched
# synthesized netlist.
eco-early: $(ECO_SYNTH_NETLIST)
	signoff run $(ECO_SIGNOFF_CONFIG) --early $(ECO_SYNTH_NETLIST) --out build/signoff/eco1_early

# PICTURE
# The README's picture is the ECO layout, drawn as the 1.0 one was.
.PHONY: eco-layout-image

eco-layout-image: $(ECO_FINAL_DEF)
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $(ECO_FINAL_DEF)) IMAGE=$(abspath $(ECO_LAYOUT)/layout_full.png) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_init -exit flow/picture_route.tcl
	convert $(ECO_LAYOUT)/layout_full.png -colors 16 -depth 4 png8:$(LAYOUT_IMAGE)
