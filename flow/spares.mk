# Spare cells: the share of each level's register endpoints with the setup
# slack that a one-gate fix at a spare's full reach needs (specification,
# Spare cells and ECOs), on sign-off's parasitics at SS

SPARES_OUT := $(BUILD)/spares
SPARES_REACH_SLACK := 50 90 110

$(SPARES_OUT)/reports/reach_bank.rpt: $(BANK_FINAL).def scripts/endpoint_slack.tcl $(BANK_OUT)/signoff/parasitics/SS.spef
	@mkdir -p $(@D) $(SPARES_OUT)/logs
	set -o pipefail; PLATFORM_DIR=$(BANK_ASAP7) LEF_FILES="$(BANK_LEFS)" DONT_USE_CELLS="$(BANK_DONT_USE)" \
	  LIB_FILES="$(call bank_cell_libs,$(BANK_LAYOUT_VT)) $(BANK_SRAM_LIBS)" SDC_FILE=$(BANK_SDC) \
	  DB_IN=$(BANK_FINAL).odb DEF_IN= FAST_LIB_FILES= LEVEL=ctx_bank SLACK_LIMITS="$(SPARES_REACH_SLACK)" \
	  SPEF_IN=$(BANK_OUT)/signoff/parasitics/SS.spef \
	  $(LAYOUT) scripts/endpoint_slack.tcl 2>&1 | tee $(SPARES_OUT)/logs/reach_bank.log | grep -A4 ': .* timed register' > $@

$(SPARES_OUT)/reports/reach_top.rpt: $(TOP_FINAL).def scripts/endpoint_slack.tcl $(TOP_OUT)/signoff/parasitics/SS.spef
	@mkdir -p $(@D) $(SPARES_OUT)/logs
	set -o pipefail; $(TOP_LAYOUT_ENV) DB_IN=$(TOP_FINAL).odb FAST_LIB_FILES= LEVEL=thermal_ctx \
	  SLACK_LIMITS="$(SPARES_REACH_SLACK)" SPEF_IN=$(TOP_OUT)/signoff/parasitics/SS.spef \
	  $(LAYOUT) scripts/endpoint_slack.tcl 2>&1 | tee $(SPARES_OUT)/logs/reach_top.log | grep -A4 ': .* timed register' > $@

.PHONY: spares-reach
spares-reach: $(SPARES_OUT)/reports/reach_bank.rpt $(SPARES_OUT)/reports/reach_top.rpt
