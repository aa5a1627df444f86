# Idle and full-load power by level, from the power check's dump

POWER_OUT ?= $(BUILD)/power
POWER_DUMP ?= $(CHECKS_POWER)/workload.vcd
POWER_WINDOWS ?= $(CHECKS_POWER)/netlist.log

# The dump is no prerequisite, so that this target never reruns the check's
# simulation. Each window gets its own session, both at once at two threads.
.PHONY: power-figures
power-figures: LAYOUT_THREADS := 2
power-figures:
	LAYOUT_COMMAND="$(LAYOUT)" DUMP=$(POWER_DUMP) WINDOWS_LOG=$(POWER_WINDOWS) \
	  LEF_FILES="$(BANK_LEFS)" LIB_FILES="$(call checks_cell_libs,TT) $(BANK_SRAM_LIBS)" \
	  BANK_NETLIST=$(CHECKS_BANK_NETLIST) TOP_NETLIST=$(CHECKS_TOP_NETLIST) \
	  TOP_SPEF=$(CHECKS_TOP_SPEF) BANK_SPEF=$(BANK_OUT)/views/ctx_bank_typical.spef \
	  SDC_FILE=constraints/thermal_ctx/func.sdc \
	  scripts/power/power_figures.sh $(POWER_OUT)
