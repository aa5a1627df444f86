# ctx_bank from RTL through routing, GDS, hand-off views and sign-off

BANK_OUT := $(BUILD)/bank
BANK_LOGS := $(BANK_OUT)/logs
BANK_ASAP7 := $(FLOW_HOME)/platforms/asap7
BANK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ctx_bank.json"))["files"]))')
BANK_SDC := constraints/ctx_bank/func.sdc

# port budget
# BANK_BUDGET picks constraints/ctx_bank/budget_N.tcl, 2 unless given. The
# version is kept in a file that changes only with it, so that another version
# redoes the stages.
BANK_BUDGET ?= 2
export BANK_BUDGET
BANK_BUDGET_STAMP := $(BANK_OUT)/budget_version
$(BANK_BUDGET_STAMP): bank-budget-force
	@mkdir -p $(@D)
	@echo $(BANK_BUDGET) | cmp -s - $@ || echo $(BANK_BUDGET) > $@
.PHONY: bank-budget-force
bank-budget-force:
BANK_SDC_ALL := $(wildcard constraints/ctx_bank/*.sdc) constraints/ctx_bank/budget_$(BANK_BUDGET).tcl $(BANK_BUDGET_STAMP)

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
BANK_LAYOUT_COMMON := flow/ctx_bank/load.tcl flow/ctx_bank/settings.tcl flow/common/spares.tcl flow/common/strict_sdc.tcl $(BANK_SDC_ALL)

# Every stage loads the fast corner beside the slow one, so that hold is seen
# and repaired where it binds. A stage's result then does not hang on the
# target that make was asked for.
bank_fast_libs = $(subst _SS_,_FF_,$(call bank_cell_libs,$(BANK_LAYOUT_VT))) $(BANK_SRAM_LIBS)
BANK_STAGES := 1_floorplan 2_pdn 3_scan 4_place 5_repair_design 6_detail_place 7_repair_timing \
	8_cts 9_repair_cts 10_global_route 11_detail_route 12_final
$(foreach stage,$(BANK_STAGES),$(BANK_OUT)/$(stage).def): export FAST_LIB_FILES := $(bank_fast_libs)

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

# clock tree and the repair behind it

$(BANK_OUT)/8_cts.def: $(BANK_OUT)/7_repair_timing.def flow/ctx_bank/cts.tcl $(BANK_LAYOUT_COMMON)
	$(call bank_stage,cts,$<)

$(BANK_OUT)/9_repair_cts.def: $(BANK_OUT)/8_cts.def flow/ctx_bank/repair_cts.tcl flow/ctx_bank/timing.tcl $(BANK_LAYOUT_COMMON)
	$(call bank_stage,repair_cts,$<)

# routing
# The routed stages pass on the database beside the DEF, because only the
# database keeps the routing guides and the router's own data.
$(BANK_OUT)/10_global_route.def: $(BANK_OUT)/9_repair_cts.def flow/ctx_bank/global_route.tcl flow/ctx_bank/timing.tcl $(BANK_LAYOUT_COMMON)
	$(call bank_stage,global_route,$<)

# $(call bank_db_stage,SCRIPT,INPUT_DATABASE)
define bank_db_stage
	@mkdir -p $(BANK_LOGS)
	set -o pipefail; DB_IN=$(2) DEF_IN= DEF_OUT=$@ NETLIST_OUT=$(@:.def=.v) \
	$(LAYOUT) flow/ctx_bank/$(1).tcl 2>&1 | tee $(BANK_LOGS)/$(1).log
endef

$(BANK_OUT)/11_detail_route.def: $(BANK_OUT)/10_global_route.def flow/ctx_bank/detail_route.tcl $(BANK_LAYOUT_COMMON)
	$(call bank_db_stage,detail_route,$(<:.def=.odb))

$(BANK_OUT)/12_final.def: $(BANK_OUT)/11_detail_route.def flow/ctx_bank/fill.tcl $(BANK_LAYOUT_COMMON)
	$(call bank_db_stage,fill,$(<:.def=.odb))

BANK_FINAL := $(BANK_OUT)/12_final

# GDS, with the kit's cell layouts merged in and the SRAMs as empty cells
$(BANK_OUT)/ctx_bank.gds: $(BANK_FINAL).def flow/common/stream_gds.py
	set -o pipefail; klayout -zz -r flow/common/stream_gds.py -rd def=$< -rd out=$@ \
	  -rd lyt=$(BANK_ASAP7)/KLayout/asap7.lyt -rd lefs="$(BANK_LEFS)" \
	  -rd cells="$(foreach vt,R L SL,$(BANK_ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd empty='fakeram.*' 2>&1 | tee $(BANK_LOGS)/gds.log

# routed timing in each mode, and the port table in the functional one
$(BANK_OUT)/reports/func.rpt: BANK_PORT_REPORT = PORT_REPORT=$(BANK_OUT)/reports/ports.rpt
$(BANK_OUT)/reports/%.rpt: $(BANK_FINAL).def flow/ctx_bank/report.tcl flow/ctx_bank/timing.tcl $(BANK_LAYOUT_COMMON)
	@mkdir -p $(@D) $(BANK_LOGS)
	set -o pipefail; DB_IN=$(BANK_FINAL).odb DEF_IN= MODE=$* SDC_FILE=constraints/ctx_bank/$*.sdc \
	  FAST_LIB_FILES="$(bank_fast_libs)" $(BANK_PORT_REPORT) \
	  $(LAYOUT) flow/ctx_bank/report.tcl 2>&1 | tee $(BANK_LOGS)/report_$*.log > $@

# hand-off views
# Each timing view is written in a session that loads its own corner alone,
# so that no view takes another corner's clock-to-output.
BANK_VIEWS := $(BANK_OUT)/views
bank_corner_slow = SS
bank_corner_typical = TT
bank_corner_fast = FF

$(BANK_VIEWS)/ctx_bank_%.lib: $(BANK_FINAL).def flow/ctx_bank/views.tcl flow/ctx_bank/timing.tcl $(BANK_LAYOUT_COMMON)
	@mkdir -p $(@D) $(BANK_LOGS)
	set -o pipefail; DB_IN=$(BANK_FINAL).odb DEF_IN= FAST_LIB_FILES= \
	  LIB_FILES="$(subst _SS_,_$(bank_corner_$*)_,$(call bank_cell_libs,$(BANK_LAYOUT_VT))) $(BANK_SRAM_LIBS)" \
	  LIB_NAME=ctx_bank_$* LIB_OUT=$@ SPEF_OUT=$(@D)/ctx_bank_$*.spef \
	  $(if $(filter slow,$*),SDC_OUT=$(@D)/ctx_bank.sdc) \
	  $(LAYOUT) flow/ctx_bank/views.tcl 2>&1 | tee $(BANK_LOGS)/views_$*.log

$(BANK_VIEWS)/ctx_bank.lef: $(BANK_FINAL).def flow/ctx_bank/views.tcl
	@mkdir -p $(@D) $(BANK_LOGS)
	set -o pipefail; DB_IN=$(BANK_FINAL).odb LEF_OUT=$@ \
	  $(LAYOUT) flow/ctx_bank/views.tcl 2>&1 | tee $(BANK_LOGS)/views_lef.log

$(BANK_VIEWS)/ctx_bank.gds: $(BANK_OUT)/ctx_bank.gds
	@mkdir -p $(@D)
	cp $< $@

$(BANK_VIEWS)/ctx_bank.v: $(BANK_FINAL).def
	@mkdir -p $(@D)
	cp $(BANK_FINAL).v $@

BANK_VIEW_FILES := $(foreach view,ctx_bank.lef ctx_bank.gds ctx_bank.v \
	ctx_bank_slow.lib ctx_bank_typical.lib ctx_bank_fast.lib,$(BANK_VIEWS)/$(view))

$(BANK_OUT)/ctx_bank.png: $(BANK_OUT)/7_repair_timing.def flow/common/picture.tcl
	DEF_IN=$< IMAGE_OUT=$@ IMAGE_RESOLUTION=0.25 $(PICTURE) flow/common/picture.tcl
	convert $@ -colors 8 -strip $(@:.png=_small.png)

$(BANK_OUT)/ctx_bank_routed.png: $(BANK_FINAL).def flow/common/picture.tcl
	DEF_IN=$< IMAGE_OUT=$@ IMAGE_RESOLUTION=0.25 $(PICTURE) flow/common/picture.tcl
	convert $@ -colors 8 -strip $(@:.png=_small.png)

# the spare groups alone, for the run records
$(BANK_OUT)/ctx_bank_spares.png: $(BANK_FINAL).def flow/common/spares_picture.tcl
	LEF_FILES="$(BANK_LEFS)" DEF_IN=$< IMAGE_OUT=$@ IMAGE_RESOLUTION=0.25 $(PICTURE) flow/common/spares_picture.tcl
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

# the whole sign-off run of the routed bank
bank-signoff: $(BANK_OUT)/ctx_bank.gds
	signoff run -j 8 $(SIGNOFF_FLAGS) signoff/ctx_bank.toml --out $(BANK_OUT)/signoff

.PHONY: bank-synth bank-floorplan bank-place bank-repair bank-check bank-check-defects bank-equiv bank-early bank-ci
.PHONY: bank-cts bank-route bank-final bank-gds bank-report bank-views bank-signoff
bank-synth: $(BANK_OUT)/synth/ctx_bank.v
bank-floorplan: $(BANK_OUT)/2_pdn.def
bank-place: $(BANK_OUT)/4_place.def $(BANK_OUT)/check_floorplan.ok
bank-repair: $(BANK_OUT)/7_repair_timing.def $(BANK_OUT)/check_legal.ok $(BANK_OUT)/ctx_bank.png
bank-cts: $(BANK_OUT)/9_repair_cts.def
bank-route: $(BANK_OUT)/11_detail_route.def
bank-final: $(BANK_FINAL).def $(BANK_OUT)/ctx_bank_routed.png $(BANK_OUT)/ctx_bank_spares.png
bank-gds: $(BANK_OUT)/ctx_bank.gds
bank-report: $(BANK_OUT)/reports/func.rpt $(BANK_OUT)/reports/shift.rpt
bank-views: $(BANK_VIEW_FILES)
bank-check: $(BANK_OUT)/check_floorplan.ok
bank-equiv: $(BANK_OUT)/equiv.ok
bank-ci: bank-place bank-check-defects bank-equiv bank-early
