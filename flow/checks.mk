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

# sign-off runs of each level
CHECKS_BANK_SIGNOFF ?= $(BANK_OUT)/signoff
CHECKS_TOP_SIGNOFF ?= $(TOP_OUT)/signoff

# libraries and parasitics by corner
checks_corner_SS = slow
checks_corner_TT = typical
checks_corner_FF = fast
checks_cell_libs = $(subst _SS_,_$(1)_,$(call bank_cell_libs,$(BANK_LAYOUT_VT)))
CHECKS_TOP_LEFS := $(TOP_LEFS)

# simulation models
# The kit's SRAM models OR a write into the old word, so the runs take copies
# that overwrite it. Netlists take cell models built from Liberty.
CHECKS_SIMULATE = SIMULATE="$(SIMULATE)" SIM_THREADS=$(CHECKS_THREADS) tools/simulate.sh
CHECKS_MODELS := $(CHECKS_OUT)/models
CHECKS_SRAM_MODELS := $(CHECKS_MODELS)/fakeram_256x128.v $(CHECKS_MODELS)/fakeram7_256x32.v
CHECKS_CELL_MODELS := $(CHECKS_MODELS)/cells.v
checks_rtl = $(shell python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open("design.json"))["files"]))' $(1))

$(CHECKS_MODELS)/fakeram%.v: $(BANK_ASAP7)/verilog/fakeram%.v
	@mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@ || { echo "cannot correct the write of $<"; rm $@; exit 1; }

$(CHECKS_CELL_MODELS): scripts/checks/cell_models.sh tests/models/ICGx1_ASAP7_75t_R.v
	@mkdir -p $(@D)
	scripts/checks/cell_models.sh $@ $(call checks_cell_libs,TT)

.PHONY: checks-force checks checks-flat checks-ir checks-slvt checks-power checks-clock-slew checks-scan checks-reset-x checks-spares checks-selftest

checks:
	@failed=""; for check in flat ir slvt power clock-slew scan reset-x spares; do \
	  $(MAKE) --no-print-directory checks-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL checks:$$failed"; exit 1; fi; \
	echo "PASS checks: every own check passed"

# parasitics and netlist of the top's own nets, from its latest database
# Extracted once the top is routed, estimated from the placement before. The
# database is no prerequisite, so that a check never starts the top's flow.
CHECKS_TOP := $(CHECKS_OUT)/top
CHECKS_TOP_SPEF := $(CHECKS_TOP)/top.spef
CHECKS_TOP_NETLIST := $(CHECKS_TOP)/top.v
$(CHECKS_TOP_SPEF): checks-force
	@mkdir -p $(@D)
	@test -f "$(CHECKS_TOP_DEF)" || { echo "FAIL checks: the top has no database"; exit 1; }
	@if [ ! -f $@ ] || [ $@ -ot $(CHECKS_TOP_DEF) ] || [ $@ -ot scripts/checks/top_spef.tcl ]; then \
	  echo "parasitics of the top from $(CHECKS_TOP_DEF)"; \
	  LEF_FILES="$(CHECKS_TOP_LEFS)" PLATFORM_DIR=$(BANK_ASAP7) \
	  LIB_FILES="$(call checks_cell_libs,SS) $(TOP_BANK)/ctx_bank_slow.lib" \
	  LAYOUT_IN=$(CHECKS_TOP_DEF) SPEF_OUT=$@.partial NETLIST_OUT=$(CHECKS_TOP_NETLIST) \
	  timeout 1800 $(LAYOUT) scripts/checks/top_spef.tcl > $(@D)/top_spef.log 2>&1 || \
	  { tail -5 $(@D)/top_spef.log; exit 1; }; \
	  mv $@.partial.source $@.source; \
	  mv $@.partial $@; \
	fi

# flat timing of both levels, each mode and corner in a session of its own
CHECKS_FLAT ?= $(CHECKS_OUT)/flat
CHECKS_FLAT_SDC ?= constraints/thermal_ctx/
checks-flat: $(CHECKS_TOP_SPEF)
	@mkdir -p $(CHECKS_FLAT)
	rm -f $(CHECKS_FLAT)/*.log $(CHECKS_FLAT)/*.csv
	@for mode in func shift; do for corner in SS FF; do \
	  echo "flat timing, $$mode mode at $$corner"; \
	  LEF_FILES="$(BANK_LEFS)" LIB_FILES="$$(echo $(call checks_cell_libs,SS) | sed "s/_SS_/_$${corner}_/g") $(BANK_SRAM_LIBS)" \
	  TOP_NETLIST=$(CHECKS_TOP_NETLIST) BANK_NETLIST=$(CHECKS_BANK_NETLIST) TOP_SPEF=$(CHECKS_TOP_SPEF) \
	  BANK_SPEF=$(BANK_OUT)/views/ctx_bank_$$(case $$corner in SS) echo slow;; FF) echo fast;; esac).spef \
	  SDC_FILE=$(CHECKS_FLAT_SDC)$$mode.sdc MODE=$$mode CORNER=$$corner \
	  SLACK_OUT=$(CHECKS_FLAT)/$${mode}_$${corner}.csv \
	  timeout 900 $(LAYOUT) scripts/checks/flat_timing.tcl > $(CHECKS_FLAT)/$${mode}_$${corner}.log 2>&1 || \
	  { tail -5 $(CHECKS_FLAT)/$${mode}_$${corner}.log; echo "FAIL flat_timing: the $$mode $$corner session failed"; exit 1; }; \
	done; done
	python3 scripts/checks/flat_summary.py $(CHECKS_FLAT)

# static IR drop of both levels added per rail
CHECKS_IR_REPORTS ?= $(CHECKS_BANK_SIGNOFF)/report.json $(CHECKS_TOP_SIGNOFF)/report.json
checks-ir:
	python3 scripts/checks/ir_drop_sum.py $(CHECKS_IR_REPORTS)

# SLVT share at each level
CHECKS_SLVT_NETLISTS ?= bank $(CHECKS_BANK_NETLIST) top $(TOP_OUT)/$(CHECKS_TOP_STAGE).v
checks-slvt:
	python3 scripts/checks/slvt_share.py $(CHECKS_SLVT_NETLISTS)

# idle power against full load, standard cells only
# The workload runs on the final netlists of the top and its eight banks, and
# the dump gives each window's activity to a power session at the typical corner.
CHECKS_POWER := $(CHECKS_OUT)/power
checks-power: $(CHECKS_TOP_SPEF) $(CHECKS_CELL_MODELS) $(CHECKS_SRAM_MODELS)
	SIMULATE="$(SIMULATE)" SIM_THREADS=$(CHECKS_THREADS) SIM_COMMAND=tools/simulate.sh \
	  LAYOUT_COMMAND="$(LAYOUT)" SIM_TIMEOUT=5400 \
	  RTL_MODELS="$(CURDIR)/tests/models/ICGx1_ASAP7_75t_R.v $(addprefix $(CURDIR)/,$(CHECKS_SRAM_MODELS))" \
	  NETLIST_MODELS="$(addprefix $(CURDIR)/,$(CHECKS_CELL_MODELS) $(CHECKS_SRAM_MODELS))" \
	  BANK_NETLIST=$(CHECKS_BANK_NETLIST) TOP_NETLIST=$(CHECKS_TOP_NETLIST) \
	  LEF_FILES="$(BANK_LEFS)" LIB_FILES="$(call checks_cell_libs,TT) $(BANK_SRAM_LIBS)" \
	  TOP_SPEF=$(CHECKS_TOP_SPEF) BANK_SPEF=$(BANK_OUT)/views/ctx_bank_typical.spef \
	  SDC_FILE=constraints/thermal_ctx/func.sdc \
	  scripts/checks/idle_power.sh $(CHECKS_POWER)

# slew at every pin of each level's clock tree, each corner and mode
# Without a clock-path limit in the SDC, the sign-off limit of 60 ps at the
# typical corner applies.
CHECKS_SLEW := $(CHECKS_OUT)/clock_slew
CHECKS_SLEW_LIMIT_PS := 60
CHECKS_SLEW_SDC ?= constraints/ctx_bank/
CHECKS_SLEW_LEVELS ?= bank top
CHECKS_SLEW_SESSIONS := $(foreach level,$(CHECKS_SLEW_LEVELS),$(foreach mode,func shift,$(foreach corner,SS TT FF,$(level)_$(mode)_$(corner))))
CHECKS_SLEW_LOGS := $(foreach session,$(CHECKS_SLEW_SESSIONS),$(CHECKS_SLEW)/$(session).log)
checks_word = $(word $(1),$(subst _, ,$(2)))

# $(call checks_slew_env,LEVEL,MODE,CORNER)
checks_slew_env = $(if $(filter bank,$(1)),\
	LEF_FILES="$(BANK_LEFS)" LIB_FILES="$(call checks_cell_libs,$(3)) $(BANK_SRAM_LIBS)" LAYOUT_IN=$(CHECKS_BANK_ODB) \
	SPEF=$(BANK_OUT)/views/ctx_bank_$(checks_corner_$(3)).spef SDC_FILE=$(CHECKS_SLEW_SDC)$(2).sdc,\
	LEF_FILES="$(CHECKS_TOP_LEFS)" LIB_FILES="$(call checks_cell_libs,$(3)) $(TOP_BANK)/ctx_bank_$(checks_corner_$(3)).lib" \
	LAYOUT_IN=$(CHECKS_TOP_DEF) SPEF=$(CHECKS_TOP_SPEF) SDC_FILE=constraints/thermal_ctx/$(2).sdc)

$(CHECKS_SLEW_LOGS): $(CHECKS_SLEW)/%.log: checks-force $(if $(filter top,$(CHECKS_SLEW_LEVELS)),$(CHECKS_TOP_SPEF))
	@mkdir -p $(@D)
	@echo "clock slew, $(subst _, ,$*)"
	-@$(call checks_slew_env,$(call checks_word,1,$*),$(call checks_word,2,$*),$(call checks_word,3,$*)) \
	  PLATFORM_DIR=$(BANK_ASAP7) CLOCK_PORT=clk MODE=$(call checks_word,2,$*) CORNER=$(call checks_word,3,$*) \
	  DEFAULT_LIMIT_PS=$(CHECKS_SLEW_LIMIT_PS) SLEW_OUT=$(@:.log=.csv) \
	  timeout 900 $(LAYOUT) scripts/checks/clock_slew.tcl > $@ 2>&1

checks-clock-slew: $(CHECKS_SLEW_LOGS)
	@sh scripts/checks/verdicts.sh clock_slew $(words $(CHECKS_SLEW_LOGS)) $(CHECKS_SLEW_LOGS)

# scan chains of both levels, traced in the final netlists and then shifted
# The bank's chains are traced first, since the top's pass through them. The
# simulation runs the top with every bank's netlist.
CHECKS_SCAN ?= $(CHECKS_OUT)/scan
CHECKS_SCAN_BANK_NETLIST ?= $(CHECKS_BANK_NETLIST)
checks_scan_sim = $(CHECKS_SIMULATE) scan_shift_tb $(1)/run include=$(CURDIR)/$(1) \
	$(addprefix $(CURDIR)/,$(CHECKS_CELL_MODELS) $(CHECKS_SRAM_MODELS) $(2)) $(CURDIR)/scripts/checks/scan_shift_tb.sv \
	> $(1)/sim.log 2>&1
checks-scan: $(CHECKS_CELL_MODELS) $(CHECKS_SRAM_MODELS) $(CHECKS_TOP_SPEF)
	@mkdir -p $(CHECKS_SCAN)/bank $(CHECKS_SCAN)/top
	python3 scripts/checks/scan_chains.py --netlist $(CHECKS_SCAN_BANK_NETLIST) --top ctx_bank \
	  --out $(CHECKS_SCAN)/bank/chains.json --bench $(CHECKS_SCAN)/bank
	python3 scripts/checks/scan_chains.py --netlist $(CHECKS_TOP_NETLIST) --top thermal_ctx \
	  --block ctx_bank=$(CHECKS_SCAN)/bank/chains.json --out $(CHECKS_SCAN)/top/chains.json --bench $(CHECKS_SCAN)/top
	-$(call checks_scan_sim,$(CHECKS_SCAN)/bank,$(CHECKS_SCAN_BANK_NETLIST))
	-$(call checks_scan_sim,$(CHECKS_SCAN)/top,$(CHECKS_SCAN_BANK_NETLIST) $(CHECKS_TOP_NETLIST))
	@sh scripts/checks/verdicts.sh scan_shift 2 $(CHECKS_SCAN)/bank/sim.log $(CHECKS_SCAN)/top/sim.log

# four-state reset run of the top's RTL with every bank idle
CHECKS_RESET ?= $(CHECKS_OUT)/reset_x
CHECKS_RESET_RTL ?= $(CURDIR)
checks-reset-x: $(CHECKS_SRAM_MODELS)
	@mkdir -p $(CHECKS_RESET)
	-$(CHECKS_SIMULATE) reset_x_tb $(CHECKS_RESET)/run $(CURDIR)/tests/models/ICGx1_ASAP7_75t_R.v \
	  $(addprefix $(CURDIR)/,$(CHECKS_SRAM_MODELS)) $(call checks_rtl,$(CHECKS_RESET_RTL)) \
	  $(CURDIR)/tests/reset_x/reset_x_tb.sv > $(CHECKS_RESET)/sim.log 2>&1
	@sh scripts/checks/verdicts.sh reset_x 1 $(CHECKS_RESET)/sim.log

# spare groups of each level's final layout: count by kind, whole groups, and
# the two reaches of the specification
CHECKS_SPARES ?= $(CHECKS_OUT)/spares
CHECKS_SPARE_LEFS := $(foreach vt,R L SL,$(BANK_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECKS_SPARE_BANK_DEF ?= $(BANK_FINAL).def
checks_spares = python3 scripts/checks/check_spares.py --level $(1) --def $(2) --settings flow/$(1)/settings.tcl \
	--lef $(CHECKS_SPARE_LEFS) --table $(CHECKS_SPARES)/$(1).csv $(3)
checks-spares:
	@mkdir -p $(CHECKS_SPARES)
	@status=0; \
	$(call checks_spares,ctx_bank,$(CHECKS_SPARE_BANK_DEF)) || status=1; \
	$(call checks_spares,thermal_ctx,$(CHECKS_TOP_DEF)) || status=1; \
	exit $$status

# Each check must fail on its bad input in tests/cases/checks.
CHECKS_SELF := $(CHECKS_OUT)/selftest
CHECKS_CASES := tests/cases/checks
checks_expect = scripts/checks/expect_failure.sh $(1) $(2) $(CHECKS_SELF)/$(1).log
checks_submake = $(MAKE) --no-print-directory

checks-selftest: $(CHECKS_TOP_SPEF) $(CHECKS_CELL_MODELS) $(CHECKS_SRAM_MODELS)
	@rm -rf $(CHECKS_SELF)
	@mkdir -p $(CHECKS_SELF)/scan_cut $(CHECKS_SELF)/scan_length
	@status=0; \
	$(call checks_expect,flat_setup,flat_timing) $(checks_submake) checks-flat \
	  CHECKS_FLAT=$(CHECKS_SELF)/flat CHECKS_FLAT_SDC=$(CHECKS_CASES)/flat_ || status=1; \
	$(call checks_expect,ir_over,ir_drop_sum) $(checks_submake) checks-ir \
	  CHECKS_IR_REPORTS="$(CHECKS_CASES)/ir_bank_report.json $(CHECKS_CASES)/ir_top_report.json" || status=1; \
	$(call checks_expect,ir_missing_rail,ir_drop_sum) $(checks_submake) checks-ir \
	  CHECKS_IR_REPORTS="$(CHECKS_CASES)/ir_bank_report.json $(CHECKS_CASES)/ir_top_no_vss.json" || status=1; \
	$(call checks_expect,slvt_heavy,slvt_share) $(checks_submake) checks-slvt \
	  CHECKS_SLVT_NETLISTS="top $(CHECKS_CASES)/slvt_heavy.v" || status=1; \
	$(call checks_expect,idle_power_high,idle_power) python3 scripts/checks/power_ratio.py \
	  $(CHECKS_CASES)/power_idle_high/busy.log $(CHECKS_CASES)/power_idle_high/idle.log || status=1; \
	$(call checks_expect,clock_slew_limit,clock_slew) $(checks_submake) checks-clock-slew \
	  CHECKS_SLEW=$(CHECKS_SELF)/clock_slew CHECKS_SLEW_LEVELS=bank CHECKS_SLEW_SDC=$(CHECKS_CASES)/slew_ || status=1; \
	sed -f $(CHECKS_CASES)/scan_cut.sed $(CHECKS_BANK_NETLIST) > $(CHECKS_SELF)/scan_cut/ctx_bank.v; \
	$(call checks_expect,scan_cut,scan_chains) $(checks_submake) checks-scan \
	  CHECKS_SCAN=$(CHECKS_SELF)/scan_cut CHECKS_SCAN_BANK_NETLIST=$(CHECKS_SELF)/scan_cut/ctx_bank.v || status=1; \
	python3 scripts/checks/scan_chains.py --netlist $(CHECKS_BANK_NETLIST) --top ctx_bank \
	  --out $(CHECKS_SELF)/scan_length/chains.json --bench $(CHECKS_SELF)/scan_length > /dev/null; \
	sed -i -f $(CHECKS_CASES)/scan_length_off.sed $(CHECKS_SELF)/scan_length/scan_chains.svh; \
	$(call checks_expect,scan_length,scan_shift) \
	  sh -c '$(call checks_scan_sim,$(CHECKS_SELF)/scan_length,$(CHECKS_BANK_NETLIST)); cat $(CHECKS_SELF)/scan_length/sim.log; \
	  grep -q "^PASS scan_shift" $(CHECKS_SELF)/scan_length/sim.log' || status=1; \
	for case in no_reset_wake no_clear_wake; do \
	  mkdir -p $(CHECKS_SELF)/reset_x_$$case/rtl; \
	  cp rtl/*.sv $(CHECKS_SELF)/reset_x_$$case/rtl/; \
	  sed -i -f $(CHECKS_CASES)/reset_x_$$case.sed $(CHECKS_SELF)/reset_x_$$case/rtl/bank_port.sv; \
	  $(call checks_expect,reset_x_$$case,reset_x) $(checks_submake) checks-reset-x \
	    CHECKS_RESET=$(CHECKS_SELF)/reset_x_$$case CHECKS_RESET_RTL=$(CURDIR)/$(CHECKS_SELF)/reset_x_$$case || status=1; \
	done; \
	mkdir -p $(CHECKS_SELF)/spares; \
	sed -f $(CHECKS_CASES)/spares_missing.sed $(BANK_FINAL).def > $(CHECKS_SELF)/spares/ctx_bank.def; \
	$(call checks_expect,spares_missing,spares) $(checks_submake) checks-spares \
	  CHECKS_SPARES=$(CHECKS_SELF)/spares CHECKS_SPARE_BANK_DEF=$(CHECKS_SELF)/spares/ctx_bank.def || status=1; \
	if [ $$status -eq 0 ]; then echo "PASS checks-selftest: every check failed on its bad input"; \
	else echo "FAIL checks-selftest: some check passed or stopped on its bad input"; fi; \
	exit $$status
