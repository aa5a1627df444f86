# The project's own checks of the specification's targets, on both levels'
# latest databases

CHECKS_OUT := $(BUILD)/checks
CHECKS_THREADS := 4
$(CHECKS_OUT)/% checks-%: LAYOUT_THREADS := $(CHECKS_THREADS)

# latest database of each level
# The top is checked on its newest stage until it has a final one.
CHECKS_BANK_ODB := $(BANK_FINAL).odb
CHECKS_BANK_NETLIST := $(BANK_OUT)/views/ctx_bank.v
CHECKS_TOP_STAGES := 4_place 7_repair_timing 8_cts 9_repair_cts 10_global_route 11_detail_route 12_final
CHECKS_TOP_STAGE ?= $(lastword $(foreach stage,$(CHECKS_TOP_STAGES),$(if $(wildcard $(TOP_OUT)/$(stage).def),$(stage))))
CHECKS_TOP_DEF := $(TOP_OUT)/$(CHECKS_TOP_STAGE).def
CHECKS_TOP_NETLIST := $(TOP_OUT)/$(CHECKS_TOP_STAGE).v

# sign-off runs of each level
CHECKS_BANK_SIGNOFF ?= $(BANK_OUT)/signoff
CHECKS_TOP_SIGNOFF ?= $(TOP_OUT)/signoff

# libraries by corner
checks_corner_SS = slow
checks_corner_TT = typical
checks_corner_FF = fast
checks_cell_libs = $(subst _SS_,_$(1)_,$(call bank_cell_libs,$(BANK_LAYOUT_VT)))
CHECKS_TOP_LEFS := $(TOP_CELL_LEFS) $(BANK_OUT)/views/ctx_bank.lef

.PHONY: checks checks-flat checks-ir checks-slvt checks-power checks-clock-slew checks-scan checks-reset-x checks-selftest

checks:
	@status=0; for check in flat ir slvt power clock-slew scan reset-x; do \
	  $(MAKE) --no-print-directory checks-$$check || status=1; \
	done; exit $$status

# flat timing of both levels
# The top's own parasitics come from one session on its newest database, and
# each mode and corner is then timed in a session of its own.
CHECKS_FLAT := $(CHECKS_OUT)/flat
checks-flat:
	@mkdir -p $(CHECKS_FLAT)
	rm -f $(CHECKS_FLAT)/*.log $(CHECKS_FLAT)/*.csv
	set -o pipefail; LEF_FILES="$(CHECKS_TOP_LEFS)" PLATFORM_DIR=$(BANK_ASAP7) \
	  LIB_FILES="$(call checks_cell_libs,SS) $(BANK_OUT)/views/ctx_bank_slow.lib" \
	  LAYOUT_IN=$(CHECKS_TOP_DEF) SPEF_OUT=$(CHECKS_FLAT)/top.spef NETLIST_OUT=$(CHECKS_FLAT)/top.v \
	  timeout 900 $(LAYOUT) scripts/checks/top_spef.tcl > $(CHECKS_FLAT)/top_spef.log 2>&1 || \
	  { tail -5 $(CHECKS_FLAT)/top_spef.log; exit 1; }
	for mode in func shift; do for corner in SS FF; do \
	  LEF_FILES="$(BANK_LEFS)" LIB_FILES="$$(echo $(call checks_cell_libs,SS) | sed "s/_SS_/_$${corner}_/g") $(BANK_SRAM_LIBS)" \
	  TOP_NETLIST=$(CHECKS_FLAT)/top.v BANK_NETLIST=$(CHECKS_BANK_NETLIST) TOP_SPEF=$(CHECKS_FLAT)/top.spef \
	  BANK_SPEF=$(BANK_OUT)/views/ctx_bank_$$(case $$corner in SS) echo slow;; FF) echo fast;; esac).spef \
	  SDC_FILE=constraints/thermal_ctx/$$mode.sdc MODE=$$mode CORNER=$$corner \
	  SLACK_OUT=$(CHECKS_FLAT)/$${mode}_$${corner}.csv \
	  timeout 900 $(LAYOUT) scripts/checks/flat_timing.tcl > $(CHECKS_FLAT)/$${mode}_$${corner}.log 2>&1 || \
	  { tail -5 $(CHECKS_FLAT)/$${mode}_$${corner}.log; exit 1; }; \
	done; done
	python3 scripts/checks/flat_summary.py $(CHECKS_FLAT)

# static IR drop of both levels added per rail
checks-ir:
	python3 scripts/checks/ir_drop_sum.py $(CHECKS_BANK_SIGNOFF)/report.json $(CHECKS_TOP_SIGNOFF)/report.json

# SLVT share at each level
checks-slvt:
	python3 scripts/checks/slvt_share.py bank $(CHECKS_BANK_NETLIST) top $(CHECKS_TOP_NETLIST)

# slew at every pin of each level's clock tree, each corner and mode
# Without a clock-path limit in the SDC, the sign-off limit of 60 ps at the
# typical corner applies.
CHECKS_SLEW := $(CHECKS_OUT)/clock_slew
CHECKS_SLEW_LIMIT_PS := 60
checks-clock-slew:
	@mkdir -p $(CHECKS_SLEW)
	rm -f $(CHECKS_SLEW)/*.log $(CHECKS_SLEW)/*.csv
	@for corner in SS TT FF; do for mode in func shift; do \
	  LEF_FILES="$(BANK_LEFS)" LIB_FILES="$$(echo $(call checks_cell_libs,SS) | sed "s/_SS_/_$${corner}_/g") $(BANK_SRAM_LIBS)" \
	  LAYOUT_IN=$(CHECKS_BANK_ODB) SPEF=$(BANK_OUT)/views/ctx_bank_$$(case $$corner in SS) echo slow;; TT) echo typical;; FF) echo fast;; esac).spef \
	  SDC_FILE=constraints/ctx_bank/$$mode.sdc PLATFORM_DIR=$(BANK_ASAP7) CLOCK_PORT=clk \
	  CORNER=$$corner MODE=$$mode DEFAULT_LIMIT_PS=$(CHECKS_SLEW_LIMIT_PS) SLEW_OUT=$(CHECKS_SLEW)/bank_$${mode}_$${corner}.csv \
	  timeout 600 $(LAYOUT) scripts/checks/clock_slew.tcl > $(CHECKS_SLEW)/bank_$${mode}_$${corner}.log 2>&1; \
	  LEF_FILES="$(CHECKS_TOP_LEFS)" \
	  LIB_FILES="$$(echo $(call checks_cell_libs,SS) | sed "s/_SS_/_$${corner}_/g") $(BANK_OUT)/views/ctx_bank_$$(case $$corner in SS) echo slow;; TT) echo typical;; FF) echo fast;; esac).lib" \
	  LAYOUT_IN=$(CHECKS_TOP_DEF) SPEF= SDC_FILE=constraints/thermal_ctx/$$mode.sdc PLATFORM_DIR=$(BANK_ASAP7) CLOCK_PORT=clk \
	  CORNER=$$corner MODE=$$mode DEFAULT_LIMIT_PS=$(CHECKS_SLEW_LIMIT_PS) SLEW_OUT=$(CHECKS_SLEW)/top_$${mode}_$${corner}.csv \
	  timeout 900 $(LAYOUT) scripts/checks/clock_slew.tcl > $(CHECKS_SLEW)/top_$${mode}_$${corner}.log 2>&1; \
	done; done; true
	@sh scripts/checks/verdicts.sh clock_slew 12 $(CHECKS_SLEW)/*.log

# scan chains of both levels: traced in the final netlists, then shifted
# The bank's chains are traced first, since the top's pass through them. The
# simulation runs the top with every bank's netlist.
CHECKS_SCAN := $(CHECKS_OUT)/scan
CHECKS_SRAM_MODELS := $(BANK_ASAP7)/verilog/fakeram_256x128.v $(BANK_ASAP7)/verilog/fakeram7_256x32.v
CHECKS_SIMULATE = SIMULATE="$(SIMULATE)" SIM_THREADS=$(CHECKS_THREADS) tools/simulate.sh
checks-scan:
	@mkdir -p $(CHECKS_SCAN)/bank $(CHECKS_SCAN)/top
	scripts/checks/cell_models.sh $(CHECKS_SCAN)/cells.v $(call checks_cell_libs,TT)
	python3 scripts/checks/scan_chains.py --netlist $(CHECKS_BANK_NETLIST) --top ctx_bank \
	  --out $(CHECKS_SCAN)/bank/chains.json --bench $(CHECKS_SCAN)/bank
	python3 scripts/checks/scan_chains.py --netlist $(CHECKS_TOP_NETLIST) --top thermal_ctx \
	  --block ctx_bank=$(CHECKS_SCAN)/bank/chains.json --out $(CHECKS_SCAN)/top/chains.json --bench $(CHECKS_SCAN)/top
	@for level in bank top; do \
	  $(CHECKS_SIMULATE) scan_shift_tb $(CHECKS_SCAN)/$$level/run include=$(CURDIR)/$(CHECKS_SCAN)/$$level \
	    $(CURDIR)/$(CHECKS_SCAN)/cells.v $(CHECKS_SRAM_MODELS) $(CURDIR)/$(CHECKS_BANK_NETLIST) \
	    $$([ $$level = top ] && echo $(CURDIR)/$(CHECKS_TOP_NETLIST)) $(CURDIR)/scripts/checks/scan_shift_tb.sv \
	    > $(CHECKS_SCAN)/$$level/sim.log 2>&1; \
	done
	@sh scripts/checks/verdicts.sh scan_shift 2 $(CHECKS_SCAN)/bank/sim.log $(CHECKS_SCAN)/top/sim.log

# four-state reset run of the top's RTL with every bank idle
# The kit's SRAM models OR a write into the old word, so the run takes copies
# that overwrite it.
CHECKS_RESET := $(CHECKS_OUT)/reset_x
checks_rtl = $(shell python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open("design.json"))["files"]))' $(1))

$(CHECKS_RESET)/models/%.v: $(BANK_ASAP7)/verilog/%.v
	@mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@ || { echo "cannot correct the write of $<"; rm $@; exit 1; }

CHECKS_RESET_MODELS := $(CURDIR)/tests/models/ICGx1_ASAP7_75t_R.v \
	$(CURDIR)/$(CHECKS_RESET)/models/fakeram_256x128.v $(CURDIR)/$(CHECKS_RESET)/models/fakeram7_256x32.v

checks-reset-x: $(CHECKS_RESET)/models/fakeram_256x128.v $(CHECKS_RESET)/models/fakeram7_256x32.v
	$(CHECKS_SIMULATE) reset_x_tb $(CHECKS_RESET)/run $(CHECKS_RESET_MODELS) $(call checks_rtl,$(CURDIR)) \
	  $(CURDIR)/tests/reset_x/reset_x_tb.sv > $(CHECKS_RESET)/sim.log 2>&1; true
	@sh scripts/checks/verdicts.sh reset_x 1 $(CHECKS_RESET)/sim.log
