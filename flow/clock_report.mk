# The top's clock tree, repair buffers, hold causes and idle tree power, read
# from one release's stage layouts into runs/top_clock_LABEL.rst

CLOCK_REPORT_LABEL ?= 1.0
CLOCK_REPORT_IN ?= $(TOP_OUT)
CLOCK_REPORT_SPEF ?= $(CHECKS_TOP_SPEF)
CLOCK_REPORT_PATHS ?= 5
CLOCK_REPORT_OUT := $(BUILD)/clock_report/$(CLOCK_REPORT_LABEL)
CLOCK_REPORT_RECORD := runs/top_clock_$(CLOCK_REPORT_LABEL).rst
CLOCK_REPORT_THREADS := 4
clock-report: LAYOUT_THREADS := $(CLOCK_REPORT_THREADS)

# The power session reads the netlists, parasitics and dump of the power check
# on the same layout, as the power figures do.
CLOCK_REPORT_DUMP ?= $(POWER_DUMP)
CLOCK_REPORT_WINDOWS ?= $(POWER_WINDOWS)
CLOCK_REPORT_TOP_NETLIST ?= $(CHECKS_TOP_NETLIST)

# $(call clock_report_libs,CORNER,VIEW): cell libraries and the bank's view
clock_report_libs = $(subst _SS_,_$(1)_,$(call top_cell_libs,$(TOP_LAYOUT_VT))) $(CLOCK_REPORT_IN)/bank/ctx_bank_$(2).lib
CLOCK_REPORT_LEFS := $(TOP_CELL_LEFS) $(CLOCK_REPORT_IN)/bank/ctx_bank.lef
CLOCK_REPORT_LAYOUT_ENV = PLATFORM_DIR=$(TOP_ASAP7) LEF_FILES="$(CLOCK_REPORT_LEFS)" OUT_DIR=$(CLOCK_REPORT_OUT) \
	SDC_FILE=$(TOP_SDC) CLOCK_PORT=clk LAYOUT_IN=$(CLOCK_REPORT_IN)/12_final.odb \
	REPAIR_CTS_DEF=$(CLOCK_REPORT_IN)/9_repair_cts.def GLOBAL_ROUTE_DEF=$(CLOCK_REPORT_IN)/10_global_route.def

.PHONY: clock-report
clock-report:
	@rm -rf $(CLOCK_REPORT_OUT)
	@mkdir -p $(CLOCK_REPORT_OUT)
	@test -s $(CLOCK_REPORT_SPEF).source && grep -q "^of 12_final.def" $(CLOCK_REPORT_SPEF).source || \
	  { echo "FAIL clock_report: $(CLOCK_REPORT_SPEF) is not the parasitics of the final layout"; exit 1; }
	@test $(CLOCK_REPORT_SPEF) -nt $(CLOCK_REPORT_IN)/12_final.odb || \
	  { echo "FAIL clock_report: $(CLOCK_REPORT_SPEF) is older than $(CLOCK_REPORT_IN)/12_final.odb"; exit 1; }
	@echo "clock report, final layout at SS and FF"
	@for corner in SS FF; do \
	  view=$$(case $$corner in SS) echo slow;; FF) echo fast;; esac); \
	  $(CLOCK_REPORT_LAYOUT_ENV) STEP=layout CORNER=$$corner SPEF=$(CLOCK_REPORT_SPEF) \
	  LIB_FILES="$$(echo $(call clock_report_libs,SS,slow) | sed "s/_SS_/_$${corner}_/g; s/ctx_bank_slow/ctx_bank_$$view/")" \
	  $(LAYOUT) scripts/clock_report/clock_report.tcl > $(CLOCK_REPORT_OUT)/layout_$$corner.log 2>&1 || \
	  { tail -3 $(CLOCK_REPORT_OUT)/layout_$$corner.log; echo "FAIL clock_report: the layout session at $$corner failed"; exit 1; }; \
	done
	@echo "clock report, a missing SPEF must stop the layout session"
	@if $(CLOCK_REPORT_LAYOUT_ENV) STEP=layout CORNER=SS SPEF=$(CLOCK_REPORT_OUT)/missing.spef OUT_DIR=$(CLOCK_REPORT_OUT)/bad_input \
	  LIB_FILES="$(call clock_report_libs,SS,slow)" \
	  $(LAYOUT) scripts/clock_report/clock_report.tcl > $(CLOCK_REPORT_OUT)/bad_input.log 2>&1; then \
	  echo "FAIL clock_report: the layout session ran on a missing SPEF"; exit 1; fi
	@grep -m1 "missing or empty input" $(CLOCK_REPORT_OUT)/bad_input.log > $(CLOCK_REPORT_OUT)/bad_input.txt || \
	  { tail -3 $(CLOCK_REPORT_OUT)/bad_input.log; echo "FAIL clock_report: the session failed for another reason"; exit 1; }
	@echo "clock report, hold paths at FF before repair"
	@PLATFORM_DIR=$(TOP_ASAP7) LEF_FILES="$(CLOCK_REPORT_LEFS)" OUT_DIR=$(CLOCK_REPORT_OUT) SDC_FILE=$(TOP_SDC) \
	  DONT_USE_CELLS="$(TOP_DONT_USE)" LAYOUT_TOOL_SETTINGS=$(LAYOUT_TOOL_SETTINGS) FAST_LIB_FILES= \
	  LIB_FILES="$(call clock_report_libs,FF,fast)" DEF_IN=$(CLOCK_REPORT_IN)/8_cts.def \
	  STEP=hold CORNER=FF HOLD_PATHS=$(CLOCK_REPORT_PATHS) \
	  $(LAYOUT) scripts/clock_report/clock_report.tcl > $(CLOCK_REPORT_OUT)/hold.log 2>&1 || \
	  { tail -3 $(CLOCK_REPORT_OUT)/hold.log; echo "FAIL clock_report: the hold session failed"; exit 1; }
	@echo "clock report, idle power of the tree at TT"
	@test $(CLOCK_REPORT_DUMP) -nt $(CLOCK_REPORT_TOP_NETLIST) || \
	  { echo "FAIL clock_report: $(CLOCK_REPORT_DUMP) is missing or older than $(CLOCK_REPORT_TOP_NETLIST) (make checks-power)"; exit 1; }
	@LEF_FILES="$(BANK_LEFS)" LIB_FILES="$(call checks_cell_libs,TT) $(BANK_SRAM_LIBS)" OUT_DIR=$(CLOCK_REPORT_OUT) \
	  BANK_NETLIST=$(CHECKS_BANK_NETLIST) TOP_NETLIST=$(CLOCK_REPORT_TOP_NETLIST) \
	  TOP_SPEF=$(CLOCK_REPORT_SPEF) BANK_SPEF=$(BANK_OUT)/views/ctx_bank_typical.spef SDC_FILE=$(TOP_SDC) \
	  VCD=$(CLOCK_REPORT_DUMP) VCD_SCOPE=power_window/bench/dut WINDOWS_LOG=$(CLOCK_REPORT_WINDOWS) \
	  STEP=power CORNER=TT WINDOW=idle \
	  $(LAYOUT) scripts/clock_report/clock_report.tcl > $(CLOCK_REPORT_OUT)/power.log 2>&1 || \
	  { tail -3 $(CLOCK_REPORT_OUT)/power.log; echo "FAIL clock_report: the power session failed"; exit 1; }
	python3 scripts/clock_report/format_report.py --folder $(CLOCK_REPORT_OUT) --label $(CLOCK_REPORT_LABEL) \
	  --layout $(CLOCK_REPORT_IN)/12_final.odb --spef $(CLOCK_REPORT_SPEF) --paths $(CLOCK_REPORT_PATHS) \
	  --commit "$$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain -- scripts/clock_report flow/clock_report.mk)" || echo ', clock report scripts uncommitted')" \
	  --out $(CLOCK_REPORT_RECORD)
