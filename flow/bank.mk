# ctx_bank from RTL through placement and timing repair

BANK_OUT := $(BUILD)/bank
BANK_LOGS := $(BANK_OUT)/logs
BANK_ASAP7 := $(FLOW_HOME)/platforms/asap7
BANK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ctx_bank.json"))["files"]))')
BANK_SDC := constraints/ctx_bank/func.sdc
BANK_SDC_ALL := $(wildcard constraints/ctx_bank/*.sdc)

# libraries at the slow corner
# Synthesis starts from RVT alone and layout may take LVT and SLVT as well. The
# SRAM views come last, because the first file sets the time unit.
BANK_SYNTH_VT ?= RVT
BANK_LAYOUT_VT ?= RVT LVT SLVT
bank_cell_libs = $(foreach vt,$(1),$(sort $(wildcard $(BANK_ASAP7)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*)))
BANK_SRAM_LIBS := $(BANK_ASAP7)/lib/NLDM/fakeram_256x128.lib $(BANK_ASAP7)/lib/NLDM/fakeram7_256x32.lib
BANK_LEFS := $(BANK_ASAP7)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(BANK_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(BANK_ASAP7)/lef/fakeram_256x128.lef $(BANK_ASAP7)/lef/fakeram7_256x32.lef

# cells barred from use
# Flops must have a scan twin (DFFHQN and SDFH), and only the clock gate that the
# RTL instantiates (ICGx1) may stand. The rest follows the kit's own list.
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* \
	ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
BANK_SYNTH_DONT_USE := $(BANK_DONT_USE) SDF*

# synthesis
$(BANK_OUT)/synth/ctx_bank.v: $(BANK_RTL) $(BANK_SDC_ALL) tools/synth.tcl
	@mkdir -p $(BANK_OUT)/synth $(BANK_LOGS)
	set -o pipefail; SYNTH_THREADS=8 SYNTH_TOP=ctx_bank SYNTH_OUT=$(BANK_OUT)/synth \
	SYNTH_RTL="$(BANK_RTL)" SYNTH_SDC=$(BANK_SDC) PLATFORM_DIR=$(BANK_ASAP7) \
	SYNTH_LIBS="$(call bank_cell_libs,$(BANK_SYNTH_VT)) $(BANK_SRAM_LIBS)" \
	SYNTH_LEFS="$(BANK_LEFS)" SYNTH_DONT_USE="$(BANK_SYNTH_DONT_USE)" \
	$(SYNTHESIS) 2>&1 | tee $(BANK_LOGS)/synth.log

# layout stages
# Each stage reads the DEF of the one before and writes its own, so make starts
# again from the first stage whose script or input changed. Every stage runs at
# 8 threads, also when the top's targets ask for it.
$(BANK_OUT)/% bank-check-defects: LAYOUT_THREADS := 8
$(BANK_OUT)/% bank-check-defects: export PLATFORM_DIR := $(BANK_ASAP7)
$(BANK_OUT)/% bank-check-defects: export LEF_FILES := $(BANK_LEFS)
$(BANK_OUT)/% bank-check-defects: export LIB_FILES := $(call bank_cell_libs,$(BANK_LAYOUT_VT)) $(BANK_SRAM_LIBS)
$(BANK_OUT)/% bank-check-defects: export SDC_FILE := $(BANK_SDC)
$(BANK_OUT)/% bank-check-defects: export DONT_USE_CELLS := $(BANK_DONT_USE)
BANK_LAYOUT_COMMON := flow/ctx_bank/load.tcl flow/ctx_bank/settings.tcl flow/common/strict_sdc.tcl $(BANK_SDC_ALL)

# $(call bank_stage,SCRIPT,INPUT_DEF,INPUT_NETLIST)
define bank_stage
	@mkdir -p $(BANK_LOGS)
	set -o pipefail; DEF_IN=$(2) NETLIST=$(3) DEF_OUT=$@ NETLIST_OUT=$(@:.def=.v) \
	$(LAYOUT) flow/ctx_bank/$(1).tcl 2>&1 | tee $(BANK_LOGS)/$(1).log
endef

$(BANK_OUT)/1_floorplan.def: $(BANK_OUT)/synth/ctx_bank.v flow/ctx_bank/floorplan.tcl flow/ctx_bank/pins.tcl $(BANK_LAYOUT_COMMON)
	$(call bank_stage,floorplan,,$<)

$(BANK_OUT)/2_pdn.def: $(BANK_OUT)/1_floorplan.def flow/ctx_bank/pdn.tcl $(BANK_LAYOUT_COMMON)
	$(call bank_stage,pdn,$<)

$(BANK_OUT)/3_scan.def: $(BANK_OUT)/2_pdn.def flow/ctx_bank/scan.tcl flow/common/scan_swap.tcl $(BANK_LAYOUT_COMMON)
	$(call bank_stage,scan,$<)

$(BANK_OUT)/4_place.def: $(BANK_OUT)/3_scan.def flow/ctx_bank/place.tcl flow/common/scan_stitch.tcl $(BANK_LAYOUT_COMMON)
	$(call bank_stage,place,$<)

$(BANK_OUT)/5_repair_design.def: $(BANK_OUT)/4_place.def flow/ctx_bank/repair_design.tcl $(BANK_LAYOUT_COMMON)
	$(call bank_stage,repair_design,$<)

$(BANK_OUT)/6_detail_place.def: $(BANK_OUT)/5_repair_design.def flow/ctx_bank/detail_place.tcl $(BANK_LAYOUT_COMMON)
	$(call bank_stage,detail_place,$<)

$(BANK_OUT)/7_repair_timing.def: $(BANK_OUT)/6_detail_place.def flow/ctx_bank/repair_timing.tcl $(BANK_LAYOUT_COMMON)
	$(call bank_stage,repair_timing,$<)

$(BANK_OUT)/ctx_bank.png: $(BANK_OUT)/7_repair_timing.def flow/common/picture.tcl
	DEF_IN=$< IMAGE_OUT=$@ IMAGE_RESOLUTION=0.25 $(PICTURE) flow/common/picture.tcl
	convert $@ -colors 8 -strip $(@:.png=_small.png)

# floorplan and scan check
# It runs on the floorplan with the scan flops in, for the starting use, and on
# the placed design for the rest.
BANK_CHECK = $(LAYOUT) scripts/check_floorplan.tcl
BANK_CHECK_INPUTS := scripts/check_floorplan.tcl signoff/ctx_bank.limits.toml $(BANK_LAYOUT_COMMON)

$(BANK_OUT)/check_floorplan.ok: $(BANK_OUT)/3_scan.def $(BANK_OUT)/4_place.def $(BANK_CHECK_INPUTS)
	set -o pipefail; DEF_IN=$(BANK_OUT)/3_scan.def CHECK_STAGE=floorplan $(BANK_CHECK) 2>&1 | tee $(BANK_LOGS)/check_floorplan.log
	set -o pipefail; DEF_IN=$(BANK_OUT)/4_place.def CHECK_STAGE=placed $(BANK_CHECK) 2>&1 | tee $(BANK_LOGS)/check_placed.log
	touch $@

# keep-outs of the legal placement after repair
$(BANK_OUT)/check_legal.ok: $(BANK_OUT)/7_repair_timing.def $(BANK_CHECK_INPUTS)
	set -o pipefail; DEF_IN=$< CHECK_STAGE=legal $(BANK_CHECK) 2>&1 | tee $(BANK_LOGS)/check_legal.log
	touch $@

# The defects of tests/cases/floorplan_defects.tcl must each be reported, and
# the check must fail.
bank-check-defects: $(BANK_OUT)/4_place.def $(BANK_CHECK_INPUTS) tests/cases/floorplan_defects.tcl
	@mkdir -p $(BANK_LOGS)
	! DEF_IN=$(BANK_OUT)/4_place.def CHECK_STAGE=placed CHECK_DEFECTS=tests/cases/floorplan_defects.tcl \
	  $(BANK_CHECK) > $(BANK_LOGS)/check_defects.log 2>&1
	test "$$(grep -c '^FAIL' $(BANK_LOGS)/check_defects.log)" -eq "$$(grep -c '^# defect' tests/cases/floorplan_defects.tcl)"
	@echo "the floorplan check failed on every defect, as expected"

# equivalence of the placed netlist with the RTL, scan_en held low
$(BANK_OUT)/equiv.ok: $(BANK_OUT)/4_place.def $(BANK_RTL)
	set -o pipefail; $(EQUIVALENCE) $(BANK_OUT)/equiv ctx_bank $(BANK_OUT)/4_place.v $(BANK_OUT)/synth/stages \
	  "$(call bank_cell_libs,$(BANK_LAYOUT_VT)) $(BANK_SRAM_LIBS)" "$(BANK_RTL)" 2>&1 | tee $(BANK_LOGS)/equiv.log
	touch $@

# constraints and taps of the placed design, by the sign-off command
bank-early: $(BANK_OUT)/4_place.def
	signoff run -j 8 signoff/ctx_bank.toml --early $(BANK_OUT)/4_place.def --out $(BANK_OUT)/early

.PHONY: bank-synth bank-floorplan bank-place bank-repair bank-check bank-check-defects bank-equiv bank-early bank-ci
bank-synth: $(BANK_OUT)/synth/ctx_bank.v
bank-floorplan: $(BANK_OUT)/2_pdn.def
bank-place: $(BANK_OUT)/4_place.def $(BANK_OUT)/check_floorplan.ok
bank-repair: $(BANK_OUT)/7_repair_timing.def $(BANK_OUT)/check_legal.ok $(BANK_OUT)/ctx_bank.png
bank-check: $(BANK_OUT)/check_floorplan.ok
bank-equiv: $(BANK_OUT)/equiv.ok
bank-ci: bank-place bank-check-defects bank-equiv bank-early
