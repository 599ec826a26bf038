# CORE RESET AGAINST THE COMMAND REGISTER
# tests/reset_cmd_tb.sv at the ports of ale_top: both resets at their minimum
# length from the start state, then (with +sweep=1) a core reset of minimum
# length begun in each core cycle of a CMD write, for each command bit and for
# all five, at both phases of the write against the core clock. After each
# reset the registers that a command changes must read their reset values,
# and a trigger must find the capture idle.
#
# It runs on the RTL of the tree (rtl/, the 1.0 function, at 850 MHz) and on
# the products' RTL (the 1.10 copy, at 850 and 950 MHz), each once in four
# states with the sweep and from RESET_CMD_SEEDS random start states in two
# states.
RESET_CMD_DIR := build/reset_cmd
RESET_CMD_SEEDS := $(shell seq 1 16)
RESET_CMD_MODELS = $(addprefix -v ,$(CELL_MODEL_FILES)) $(MACRO_MODELS)
RESET_CMD_PERIOD_950 := 1.05263

# $(call reset_cmd_jobs,RTL FOLDER,PRODUCT RTL FOLDER) lists the runs.
reset_cmd_jobs = echo "rtl_sweep $(1) +sweep=1"; \
  echo "product_sweep $(2) +sweep=1"; \
  echo "product_950_sweep $(2) +sweep=1 +period_ns=$(RESET_CMD_PERIOD_950)"; \
  $(foreach seed,$(RESET_CMD_SEEDS),echo "rtl_start$(seed) $(1) $(call sim_random_start,$(seed),ale_top)"; \
    echo "product_start$(seed) $(2) $(call sim_random_start,$(seed),ale_top)";)

reset_cmd_run = ($(call reset_cmd_jobs,$(1),$(2))) | \
  THREADS=$(THREADS) SIM_CHECK=$(SIM_CHECK) RESET_CMD_FILES="$(notdir $(RTL_FILES))" \
  RESET_CMD_MODELS="$(RESET_CMD_MODELS)" tests/reset_cmd.sh $(3)

.PHONY: reset-cmd reset-cmd-case

reset-cmd: $(LP10_DESIGN) $(CELL_MODELS)
	@$(call reset_cmd_run,rtl,$(LP10_SRC)/rtl,$(RESET_CMD_DIR)/runs)

# BAD INPUT
# The reset of cap_arm taken out of the command register, in both RTL copies.
# Each four-state sweep must fail on CMD.CAP_ARM alone, and at least one random
# start must fail.
RESET_CMD_CASE_DIR := $(RESET_CMD_DIR)/cap_arm_without_reset
RESET_CMD_CASE_PATCH := tests/cases/cap_arm_without_reset.patch

reset-cmd-case: $(LP10_DESIGN) $(CELL_MODELS) $(RESET_CMD_CASE_PATCH)
	@rm -rf $(RESET_CMD_CASE_DIR) && mkdir -p $(RESET_CMD_CASE_DIR)/tree $(RESET_CMD_CASE_DIR)/product
	@cp -r rtl $(RESET_CMD_CASE_DIR)/tree/ && cp -r $(LP10_SRC)/rtl $(RESET_CMD_CASE_DIR)/product/
	@for copy in tree product; do \
	  patch -s -d $(RESET_CMD_CASE_DIR)/$$copy -p1 < $(RESET_CMD_CASE_PATCH) || \
	    { echo "reset-cmd-case: FAIL, the patch does not apply to the $$copy RTL"; exit 1; }; \
	done
	@output="$$($(call reset_cmd_run,$(RESET_CMD_CASE_DIR)/tree/rtl,$(RESET_CMD_CASE_DIR)/product/rtl,$(RESET_CMD_CASE_DIR)/runs) 2>&1)"; \
	status=$$?; echo "$$output" | grep -v ' PASS, start$$'; \
	sweeps=$$(echo "$$output" | grep -c '^reset-cmd: [a-z_950]*_sweep FAIL (exit [0-9]*), CMD 00000004, reset falling in core cycle'); \
	starts=$$(echo "$$output" | grep -c '^reset-cmd: [a-z]*_start[0-9]* FAIL (exit [0-9]*), start: '); \
	if [ $$status -ne 0 ] && [ $$sweeps -eq 3 ] && [ $$starts -ge 1 ]; then \
	  echo "reset-cmd-case: cap_arm without its reset failed all 3 sweeps on CMD.CAP_ARM and $$starts random starts, as it must"; \
	else \
	  echo "reset-cmd-case: FAIL, cap_arm without its reset failed $$sweeps of 3 sweeps on CMD.CAP_ARM and $$starts random starts"; exit 1; \
	fi
