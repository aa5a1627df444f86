# Hand-off package of both levels, built from the views of bank-views and top-views

HANDOFF := $(BUILD)/handoff
HANDOFF_BANK := $(HANDOFF)/ctx_bank
HANDOFF_TOP := $(HANDOFF)/thermal_ctx
HANDOFF_WORK := $(HANDOFF)/sdc_check
HANDOFF_THREADS ?= 4
$(HANDOFF)/%: LAYOUT_THREADS := $(HANDOFF_THREADS)

HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
handoff_word = $(word $(1),$(subst _, ,$(2)))

# views as the flow wrote them
# Each corner's SPEF comes with the Liberty view of that corner.
HANDOFF_BANK_VIEWS := $(patsubst $(BANK_VIEWS)/%,$(HANDOFF_BANK)/%,$(BANK_VIEW_FILES))
HANDOFF_BANK_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BANK)/ctx_bank_$(corner).spef)
HANDOFF_TOP_VIEWS := $(patsubst $(TOP_VIEWS)/%,$(HANDOFF_TOP)/%,$(TOP_VIEW_FILES))
HANDOFF_TOP_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/thermal_ctx_$(corner).spef)

$(HANDOFF_BANK_VIEWS): $(HANDOFF_BANK)/%: $(BANK_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BANK_SPEF): $(HANDOFF_BANK)/ctx_bank_%.spef: $(BANK_VIEWS)/ctx_bank_%.lib
	@mkdir -p $(@D)
	cp $(BANK_VIEWS)/ctx_bank_$*.spef $@

$(HANDOFF_TOP_VIEWS): $(HANDOFF_TOP)/%: $(TOP_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP_SPEF): $(HANDOFF_TOP)/thermal_ctx_%.spef: $(TOP_VIEWS)/thermal_ctx_%.lib
	@mkdir -p $(@D)
	cp $(TOP_VIEWS)/thermal_ctx_$*.spef $@

# both versions of the bank's port budget, with the flat slack at every port
# of the eight banks under each
# Every file is required, so the target stops where one is missing.
HANDOFF_BUDGETS := $(HANDOFF_BANK)/budget_1.tcl $(HANDOFF_BANK)/budget_2.tcl
HANDOFF_PORT_SLACK := $(HANDOFF_BANK)/flat_port_slack_1.csv $(HANDOFF_BANK)/flat_port_slack_2.csv

$(HANDOFF_BUDGETS): $(HANDOFF_BANK)/%: constraints/ctx_bank/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PORT_SLACK): $(HANDOFF_BANK)/%: runs/%
	@mkdir -p $(@D)
	cp $< $@

# stand-alone SDC for each mode and corner
# The constraints take the port delays from the mean clock arrival, which the
# routed layout gives at each corner. Each session resolves that reference,
# writes the SDC and keeps the slack figures for the comparison below.
HANDOFF_SCRIPTS := scripts/handoff/load.tcl scripts/handoff/write_sdc.tcl scripts/handoff/check_sdc.tcl
HANDOFF_BANK_CONSTRAINTS := $(BANK_SDC_ALL) $(wildcard constraints/ctx_bank/*.tcl)
HANDOFF_TOP_CONSTRAINTS := $(TOP_SDC_ALL)
HANDOFF_BANK_SDC := $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_BANK)/ctx_bank_$(session).sdc)
HANDOFF_TOP_SDC := $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_TOP)/thermal_ctx_$(session).sdc)

# $(call handoff_bank_env,CORNER) and $(call handoff_top_env,CORNER)
handoff_bank_env = LEF_FILES="$(BANK_LEFS)" \
	LIB_FILES="$(subst _SS_,_$(bank_corner_$(1))_,$(call bank_cell_libs,$(BANK_LAYOUT_VT))) $(BANK_SRAM_LIBS)" \
	DB_IN=$(BANK_FINAL).odb SPEF_IN=$(BANK_VIEWS)/ctx_bank_$(1).spef
handoff_top_env = LEF_FILES="$(TOP_LEFS)" \
	LIB_FILES="$(subst _SS_,_$(top_view_corner_$(1))_,$(call top_cell_libs,$(TOP_LAYOUT_VT))) $(TOP_BANK)/ctx_bank_$(1).lib" \
	DB_IN=$(TOP_FINAL).odb SPEF_IN=$(TOP_VIEWS)/thermal_ctx_$(1).spef

# $(call handoff_write,LEVEL,ENVIRONMENT,CONSTRAINTS_FOLDER,EXTRA)
define handoff_write
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "hand-off SDC of $(1), $(call handoff_word,1,$*) mode at the $(call handoff_word,2,$*) corner"
	@$(call $(2),$(call handoff_word,2,$*)) $(4) \
	  SDC_FILE=$(3)/$(call handoff_word,1,$*).sdc MODE=$(call handoff_word,1,$*) CORNER=$(call handoff_word,2,$*) \
	  FIGURES_OUT=$(HANDOFF_WORK)/$(1)_$*.figures SDC_OUT=$@ \
	  timeout 900 $(LAYOUT) scripts/handoff/write_sdc.tcl > $(HANDOFF_WORK)/$(1)_$*_write.log 2>&1 || \
	  { tail -5 $(HANDOFF_WORK)/$(1)_$*_write.log; rm -f $@; echo "FAIL handoff_sdc: $(1) $* could not be written"; exit 1; }
endef

$(HANDOFF_BANK_SDC): $(HANDOFF_BANK)/ctx_bank_%.sdc: $(BANK_VIEW_FILES) $(HANDOFF_BANK_CONSTRAINTS) $(HANDOFF_SCRIPTS)
	$(call handoff_write,ctx_bank,handoff_bank_env,constraints/ctx_bank,PORT_BUDGET=bank)

$(HANDOFF_TOP_SDC): $(HANDOFF_TOP)/thermal_ctx_%.sdc: $(TOP_VIEW_FILES) $(HANDOFF_TOP_CONSTRAINTS) $(HANDOFF_SCRIPTS)
	$(call handoff_write,thermal_ctx,handoff_top_env,constraints/thermal_ctx)

# the written SDC against the constraints, on the routed layout with its SPEF
# Worst setup and hold slack, of the whole level and at every port, must agree
# within the tolerance.
HANDOFF_SLACK_TOLERANCE_PS := 0.1
HANDOFF_BANK_CHECKS := $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_WORK)/ctx_bank_$(session).ok)
HANDOFF_TOP_CHECKS := $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_WORK)/thermal_ctx_$(session).ok)

# $(call handoff_check,LEVEL,ENVIRONMENT)
define handoff_check
	@$(call $(2),$(call handoff_word,2,$*)) SDC_FILE=$< FIGURES_IN=$(HANDOFF_WORK)/$(1)_$*.figures \
	  LEVEL=$(1) MODE=$(call handoff_word,1,$*) CORNER=$(call handoff_word,2,$*) \
	  TOLERANCE_PS=$(HANDOFF_SLACK_TOLERANCE_PS) \
	  timeout 900 $(LAYOUT) scripts/handoff/check_sdc.tcl > $(@:.ok=.log) 2>&1; status=$$?; \
	  grep -E '^($(1) |  |PASS|FAIL)' $(@:.ok=.log) || tail -5 $(@:.ok=.log); \
	  if [ $$status -ne 0 ]; then \
	    grep -q '^FAIL' $(@:.ok=.log) || echo "FAIL handoff_sdc: the $(1) $* session ended with $$status"; \
	    exit 1; \
	  fi
	@touch $@
endef

$(HANDOFF_BANK_CHECKS): $(HANDOFF_WORK)/ctx_bank_%.ok: $(HANDOFF_BANK)/ctx_bank_%.sdc $(HANDOFF_SCRIPTS)
	$(call handoff_check,ctx_bank,handoff_bank_env)

$(HANDOFF_TOP_CHECKS): $(HANDOFF_WORK)/thermal_ctx_%.ok: $(HANDOFF_TOP)/thermal_ctx_%.sdc $(HANDOFF_SCRIPTS)
	$(call handoff_check,thermal_ctx,handoff_top_env)

.PHONY: handoff handoff-bank handoff-top
handoff: handoff-bank handoff-top
	@echo "hand-off package of both levels in $(HANDOFF_BANK) and $(HANDOFF_TOP)"

handoff-bank: $(HANDOFF_BANK_VIEWS) $(HANDOFF_BANK_SPEF) $(HANDOFF_BANK_SDC) $(HANDOFF_BANK_CHECKS) \
	$(HANDOFF_BUDGETS) $(HANDOFF_PORT_SLACK)

handoff-top: $(HANDOFF_TOP_VIEWS) $(HANDOFF_TOP_SPEF) $(HANDOFF_TOP_SDC) $(HANDOFF_TOP_CHECKS)
