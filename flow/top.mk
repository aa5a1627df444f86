# thermal_ctx, the top level, from synthesis of its own logic to GDS

TOP_OUT := $(BUILD)/top
TOP_LOGS := $(TOP_OUT)/logs
TOP_ASAP7 := $(FLOW_HOME)/platforms/asap7
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SDC := constraints/thermal_ctx/func.sdc
TOP_SDC_ALL := $(wildcard constraints/thermal_ctx/*.sdc)

# Every run of the top takes a fixed number of threads, so that it repeats
# exactly: four for synthesis and equivalence, eight for layout.
TOP_SYNTH_THREADS := 4
TOP_THREADS := 8
$(TOP_OUT)/%: LAYOUT_THREADS := $(TOP_THREADS)

# libraries at the slow corner
# Synthesis starts from RVT alone and layout may take LVT and SLVT as well.
TOP_SYNTH_VT ?= RVT
TOP_LAYOUT_VT ?= RVT LVT SLVT
top_cell_libs = $(foreach vt,$(1),$(sort $(wildcard $(TOP_ASAP7)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*)))
TOP_CELL_LEFS := $(TOP_ASAP7)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(TOP_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# the bank as a macro
# The bank's routed views come from its own flow. Until the bank has written
# them, as in a checkout where only placement runs, the top makes an abstract
# and timing views from the bank's placed database.
TOP_BANK_ROUTED := $(wildcard $(BANK_OUT)/views/ctx_bank.lef)
TOP_BANK_SOURCE := $(if $(TOP_BANK_ROUTED),$(BANK_OUT)/views,$(TOP_OUT)/bank_views)
TOP_BANK := $(TOP_OUT)/bank
TOP_BANK_LEF := $(TOP_BANK)/ctx_bank.lef
TOP_BANK_LIB := $(TOP_BANK)/ctx_bank_slow.lib
TOP_BANK_FAST_LIB := $(TOP_BANK)/ctx_bank_fast.lib
TOP_BANK_GDS := $(TOP_BANK)/ctx_bank.gds
TOP_LEFS := $(TOP_CELL_LEFS) $(TOP_BANK_LEF)

# The top takes copies of the views that change only with their content, so
# that the bank's flow can write the same views again without moving the top.
TOP_BANK_VIEW_FILES := $(foreach view,ctx_bank.lef ctx_bank_slow.lib ctx_bank_typical.lib ctx_bank_fast.lib \
	$(if $(TOP_BANK_ROUTED),ctx_bank.gds),$(TOP_BANK)/$(view))
# The bank's own views are never a prerequisite, so that the top's targets
# cannot start the bank's flow.
$(TOP_BANK)/%: $(if $(TOP_BANK_ROUTED),,$(TOP_BANK_SOURCE)/%) top-bank-sync
	@mkdir -p $(@D)
	cmp -s $(TOP_BANK_SOURCE)/$* $@ || cp $(TOP_BANK_SOURCE)/$* $@

# cells barred from use, as in the bank
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* \
	ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
TOP_SYNTH_DONT_USE := $(TOP_DONT_USE) SDF*

# One session for each corner, so that no view takes another corner's delays.
top_corner_SS = slow
top_corner_TT = typical
top_corner_FF = fast
$(TOP_OUT)/bank_views/ctx_bank_%.lib: $(BANK_OUT)/7_repair_timing.def flow/thermal_ctx/bank_views.tcl $(BANK_SDC_ALL)
	@mkdir -p $(@D) $(TOP_LOGS)
	set -o pipefail; corner=$(firstword $(foreach c,SS TT FF,$(if $(filter $*,$(top_corner_$(c))),$(c)))); \
	PLATFORM_DIR=$(BANK_ASAP7) LEF_FILES="$(BANK_LEFS)" SDC_FILE=$(BANK_SDC) \
	LIB_FILES="$$(echo $(call bank_cell_libs,$(BANK_LAYOUT_VT)) | sed "s/_SS_/_$${corner}_/g") $(BANK_SRAM_LIBS)" \
	DEF_IN=$< LIB_OUT=$@ LIB_NAME=ctx_bank_$* \
	$(LAYOUT) flow/thermal_ctx/bank_views.tcl 2>&1 | tee $(TOP_LOGS)/bank_views_$*.log

$(TOP_OUT)/bank_views/ctx_bank.lef: $(BANK_OUT)/7_repair_timing.def flow/thermal_ctx/bank_views.tcl
	@mkdir -p $(@D) $(TOP_LOGS)
	set -o pipefail; LEF_FILES="$(BANK_LEFS)" DEF_IN=$< LEF_OUT=$@ \
	$(LAYOUT) flow/thermal_ctx/bank_views.tcl 2>&1 | tee $(TOP_LOGS)/bank_views_lef.log

# synthesis of the top's own logic, with the bank as a black box
$(TOP_OUT)/synth/thermal_ctx.v: $(TOP_RTL) $(TOP_SDC_ALL) tools/synth.tcl
	@mkdir -p $(TOP_OUT)/synth $(TOP_LOGS)
	set -o pipefail; SYNTH_THREADS=$(TOP_SYNTH_THREADS) SYNTH_TOP=thermal_ctx SYNTH_OUT=$(TOP_OUT)/synth \
	SYNTH_RTL="$(TOP_RTL)" SYNTH_BLACKBOX=ctx_bank SYNTH_SDC=$(TOP_SDC) PLATFORM_DIR=$(TOP_ASAP7) \
	SYNTH_LIBS="$(call top_cell_libs,$(TOP_SYNTH_VT))" \
	SYNTH_LEFS="$(TOP_CELL_LEFS)" SYNTH_DONT_USE="$(TOP_SYNTH_DONT_USE)" \
	$(SYNTHESIS) 2>&1 | tee $(TOP_LOGS)/synth.log

# layout stages
# Each stage reads the DEF of the one before and writes its own, so make starts
# again from the first stage whose script or input changed.
TOP_LAYOUT_ENV = PLATFORM_DIR=$(TOP_ASAP7) LEF_FILES="$(TOP_LEFS)" \
	LIB_FILES="$(call top_cell_libs,$(TOP_LAYOUT_VT)) $(TOP_BANK_LIB)" \
	SDC_FILE=$(TOP_SDC) DONT_USE_CELLS="$(TOP_DONT_USE)" RESULTS_DIR=$(TOP_OUT) \
	LAYOUT_TOOL_SETTINGS=$(LAYOUT_TOOL_SETTINGS)
TOP_LAYOUT_COMMON := $(LAYOUT_TOOL_SETTINGS) flow/thermal_ctx/load.tcl flow/thermal_ctx/spine_wires.tcl flow/thermal_ctx/settings.tcl flow/common/spares.tcl flow/common/strict_sdc.tcl \
	$(TOP_SDC_ALL) $(TOP_BANK_LEF) $(TOP_BANK_LIB) $(TOP_BANK_FAST_LIB)

# Every stage loads the fast corner beside the slow one, so that hold is seen
# and repaired where it binds. A stage's result then does not hang on the
# target that make was asked for.
top_fast_libs = $(subst _SS_,_FF_,$(call top_cell_libs,$(TOP_LAYOUT_VT))) $(TOP_BANK_FAST_LIB)
TOP_STAGES := 1_floorplan 2_pdn 3_scan 4_place 5_repair_design 6_detail_place 7_repair_timing \
	8_cts 9_repair_cts 10_global_route 11_detail_route 12_final
$(foreach stage,$(TOP_STAGES),$(TOP_OUT)/$(stage).def): export FAST_LIB_FILES := $(top_fast_libs)

# $(call top_stage,SCRIPT,INPUT_DEF,INPUT_NETLIST)
define top_stage
	@mkdir -p $(TOP_LOGS)
	set -o pipefail; $(TOP_LAYOUT_ENV) DEF_IN=$(2) NETLIST=$(3) DEF_OUT=$@ NETLIST_OUT=$(@:.def=.v) \
	$(LAYOUT) flow/thermal_ctx/$(1).tcl 2>&1 | tee $(TOP_LOGS)/$(1).log
endef

$(TOP_OUT)/1_floorplan.def: $(TOP_OUT)/synth/thermal_ctx.v flow/thermal_ctx/floorplan.tcl \
		flow/thermal_ctx/banks.tcl flow/thermal_ctx/pins.tcl flow/thermal_ctx/clock_entry.tcl $(TOP_LAYOUT_COMMON)
	$(call top_stage,floorplan,,$<)

$(TOP_OUT)/2_pdn.def: $(TOP_OUT)/1_floorplan.def flow/thermal_ctx/pdn.tcl $(TOP_LAYOUT_COMMON)
	$(call top_stage,pdn,$<)

$(TOP_OUT)/3_scan.def: $(TOP_OUT)/2_pdn.def flow/thermal_ctx/scan.tcl flow/common/scan_swap.tcl $(TOP_LAYOUT_COMMON)
	$(call top_stage,scan,$<)

$(TOP_OUT)/4_place.def: $(TOP_OUT)/3_scan.def flow/thermal_ctx/place.tcl flow/thermal_ctx/scan_stitch.tcl $(TOP_LAYOUT_COMMON)
	$(call top_stage,place,$<)

$(TOP_OUT)/5_repair_design.def: $(TOP_OUT)/4_place.def flow/thermal_ctx/repair_design.tcl $(TOP_LAYOUT_COMMON)
	$(call top_stage,repair_design,$<)

$(TOP_OUT)/6_detail_place.def: $(TOP_OUT)/5_repair_design.def flow/thermal_ctx/detail_place.tcl $(TOP_LAYOUT_COMMON)
	$(call top_stage,detail_place,$<)

$(TOP_OUT)/7_repair_timing.def: $(TOP_OUT)/6_detail_place.def flow/thermal_ctx/repair_timing.tcl $(TOP_LAYOUT_COMMON)
	$(call top_stage,repair_timing,$<)

# clock tree and the repair behind it
TOP_TREE_COMMON := $(TOP_LAYOUT_COMMON) flow/thermal_ctx/timing.tcl flow/thermal_ctx/budget_guard.tcl flow/thermal_ctx/input_gates.tcl flow/thermal_ctx/bank_ports.tcl \
	constraints/ctx_bank/budget_$(BANK_BUDGET).tcl

$(TOP_OUT)/8_cts.def: $(TOP_OUT)/7_repair_timing.def flow/thermal_ctx/cts.tcl flow/thermal_ctx/clock_spine.tcl $(TOP_TREE_COMMON)
	$(call top_stage,cts,$<)

$(TOP_OUT)/9_repair_cts.def: $(TOP_OUT)/8_cts.def flow/thermal_ctx/repair_cts.tcl $(TOP_TREE_COMMON)
	$(call top_stage,repair_cts,$<)

# routing
# The routed stages pass on the database beside the DEF, because only the
# database keeps the routing guides and the router's own data.
$(TOP_OUT)/10_global_route.def: $(TOP_OUT)/9_repair_cts.def flow/thermal_ctx/global_route.tcl $(TOP_TREE_COMMON)
	$(call top_stage,global_route,$<)

# $(call top_db_stage,SCRIPT,INPUT_DATABASE)
define top_db_stage
	@mkdir -p $(TOP_LOGS)
	set -o pipefail; $(TOP_LAYOUT_ENV) $(3) DB_IN=$(2) DEF_OUT=$@ NETLIST_OUT=$(@:.def=.v) \
	$(LAYOUT) flow/thermal_ctx/$(1).tcl 2>&1 | tee $(TOP_LOGS)/$(1).log
endef

$(TOP_OUT)/11_detail_route.def: $(TOP_OUT)/10_global_route.def flow/thermal_ctx/detail_route.tcl $(TOP_TREE_COMMON)
	$(call top_db_stage,detail_route,$(<:.def=.odb))

# threshold swaps of the scan feedthroughs and of setup repair on the
# extracted wires, as a list that the fill stage applies
$(TOP_OUT)/11_setup_swaps.txt: $(TOP_OUT)/11_detail_route.def flow/thermal_ctx/setup_swaps.tcl flow/thermal_ctx/bank_ports.tcl $(TOP_TREE_COMMON)
	@mkdir -p $(TOP_LOGS)
	@mkdir -p $(TOP_OUT)/reports
	set -o pipefail; $(TOP_LAYOUT_ENV) FAST_LIB_FILES="$(top_fast_libs)" DB_IN=$(<:.def=.odb) SWAPS_OUT=$@.partial \
	  PORTS_OUT=$(TOP_OUT)/reports/bank_ports_swapped.rpt \
	  $(LAYOUT) flow/thermal_ctx/setup_swaps.tcl 2>&1 | tee $(TOP_LOGS)/setup_swaps.log
	mv $@.partial $@

$(TOP_OUT)/12_final.def: $(TOP_OUT)/11_detail_route.def $(TOP_OUT)/11_setup_swaps.txt flow/thermal_ctx/fill.tcl $(TOP_TREE_COMMON)
	$(call top_db_stage,fill,$(<:.def=.odb),SWAPS_IN=$(TOP_OUT)/11_setup_swaps.txt)

TOP_FINAL := $(TOP_OUT)/12_final

# GDS, with the kit's cell layouts and the bank's routed GDS merged in as
# instances (the SRAMs inside the banks are empty cells in the bank's GDS).
# It takes every view of the bank, so that sign-off reads the typical view
# that goes with the layout too.
$(TOP_OUT)/thermal_ctx.gds: $(TOP_FINAL).def $(TOP_BANK_VIEW_FILES) flow/thermal_ctx/stream_gds.py
	set -o pipefail; klayout -zz -r flow/thermal_ctx/stream_gds.py -rd def=$< -rd out=$@ \
	  -rd lyt=$(TOP_ASAP7)/KLayout/asap7.lyt -rd lefs="$(abspath $(TOP_LEFS))" \
	  -rd cells="$(foreach vt,R L SL,$(TOP_ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd banks="$(abspath $(TOP_BANK_GDS))" 2>&1 | tee $(TOP_LOGS)/gds.log

# hand-off views
# Each timing view is written in a session that loads its own corner alone,
# so that no view takes another corner's clock-to-output.
TOP_VIEWS := $(TOP_OUT)/views
top_view_corner_slow = SS
top_view_corner_typical = TT
top_view_corner_fast = FF

$(TOP_VIEWS)/thermal_ctx_%.lib: $(TOP_FINAL).def flow/thermal_ctx/views.tcl $(TOP_TREE_COMMON) $(TOP_BANK)/ctx_bank_%.lib
	@mkdir -p $(@D) $(TOP_LOGS)
	set -o pipefail; $(TOP_LAYOUT_ENV) DB_IN=$(TOP_FINAL).odb FAST_LIB_FILES= \
	  LIB_FILES="$(subst _SS_,_$(top_view_corner_$*)_,$(call top_cell_libs,$(TOP_LAYOUT_VT))) $(TOP_BANK)/ctx_bank_$*.lib" \
	  LIB_NAME=thermal_ctx_$* LIB_OUT=$@ SPEF_OUT=$(@D)/thermal_ctx_$*.spef \
	  $(LAYOUT) flow/thermal_ctx/views.tcl 2>&1 | tee $(TOP_LOGS)/views_$*.log

$(TOP_VIEWS)/thermal_ctx.lef: $(TOP_FINAL).def flow/thermal_ctx/views.tcl
	@mkdir -p $(@D) $(TOP_LOGS)
	set -o pipefail; LEF_FILES="$(TOP_LEFS)" DB_IN=$(TOP_FINAL).odb LEF_OUT=$@ \
	  $(LAYOUT) flow/thermal_ctx/views.tcl 2>&1 | tee $(TOP_LOGS)/views_lef.log

$(TOP_VIEWS)/thermal_ctx.gds: $(TOP_OUT)/thermal_ctx.gds
	@mkdir -p $(@D)
	cp $< $@

$(TOP_VIEWS)/thermal_ctx.v: $(TOP_FINAL).def
	@mkdir -p $(@D)
	cp $(TOP_FINAL).v $@

TOP_VIEW_FILES := $(foreach view,thermal_ctx.lef thermal_ctx.gds thermal_ctx.v \
	thermal_ctx_slow.lib thermal_ctx_typical.lib thermal_ctx_fast.lib,$(TOP_VIEWS)/$(view))

# placed timing, the slack at every bank's ports, and the spine's congestion
$(TOP_OUT)/reports/bank_ports.rpt: $(TOP_OUT)/7_repair_timing.def flow/thermal_ctx/report.tcl flow/thermal_ctx/bank_ports.tcl $(TOP_LAYOUT_COMMON)
	@mkdir -p $(@D) $(TOP_LOGS)
	set -o pipefail; $(TOP_LAYOUT_ENV) DEF_IN=$< REPORT_DIR=$(@D) \
	$(LAYOUT) flow/thermal_ctx/report.tcl 2>&1 | tee $(TOP_LOGS)/report.log

# routed timing, and the bank port table again on extracted wires
$(TOP_OUT)/reports/routed.rpt: $(TOP_FINAL).def flow/thermal_ctx/report_routed.tcl flow/thermal_ctx/bank_ports.tcl $(TOP_TREE_COMMON)
	@mkdir -p $(@D) $(TOP_LOGS)
	set -o pipefail; $(TOP_LAYOUT_ENV) FAST_LIB_FILES="$(top_fast_libs)" DB_IN=$(TOP_FINAL).odb REPORT_DIR=$(@D) \
	$(LAYOUT) flow/thermal_ctx/report_routed.tcl 2>&1 | tee $(TOP_LOGS)/report_routed.log > $@

$(TOP_OUT)/thermal_ctx.png: $(TOP_OUT)/7_repair_timing.def flow/thermal_ctx/picture.tcl
	LEF_FILES="$(TOP_LEFS)" DEF_IN=$< IMAGE_OUT=$@ IMAGE_RESOLUTION=0.25 \
	$(PICTURE) flow/thermal_ctx/picture.tcl
	convert $@ -resize 50% -colors 8 -strip $(@:.png=_small.png)

$(TOP_OUT)/thermal_ctx_routed.png: $(TOP_FINAL).def flow/thermal_ctx/picture.tcl
	LEF_FILES="$(TOP_LEFS)" DEF_IN=$< IMAGE_OUT=$@ IMAGE_RESOLUTION=0.25 \
	$(PICTURE) flow/thermal_ctx/picture.tcl
	convert $@ -resize 50% -colors 8 -strip $(@:.png=_small.png)

$(TOP_OUT)/thermal_ctx_spares.png: $(TOP_FINAL).def flow/common/spares_picture.tcl
	LEF_FILES="$(TOP_LEFS)" DEF_IN=$< IMAGE_OUT=$@ IMAGE_RESOLUTION=0.25 $(PICTURE) flow/common/spares_picture.tcl
	convert $@ -resize 50% -colors 8 -strip $(@:.png=_small.png)

$(TOP_OUT)/thermal_ctx_spine.png: $(TOP_FINAL).def flow/common/spares_picture.tcl
	LEF_FILES="$(TOP_LEFS)" DEF_IN=$< IMAGE_OUT=$@ IMAGE_RESOLUTION=0.25 CELL_PATTERN='spine_*' \
	$(PICTURE) flow/common/spares_picture.tcl
	convert $@ -resize 50% -colors 8 -strip $(@:.png=_small.png)

# equivalence of the placed netlist with the RTL, scan_en held low and the banks boxed
$(TOP_OUT)/equiv.ok: $(TOP_OUT)/4_place.def $(TOP_RTL)
	@mkdir -p $(TOP_LOGS)
	set -o pipefail; EQUIV_THREADS=$(TOP_SYNTH_THREADS) $(EQUIVALENCE) $(TOP_OUT)/equiv thermal_ctx \
	  $(TOP_OUT)/4_place.v $(TOP_OUT)/synth/stages "$(call top_cell_libs,$(TOP_LAYOUT_VT))" "$(TOP_RTL)" ctx_bank \
	  2>&1 | tee $(TOP_LOGS)/equiv.log
	touch $@

# floorplan and scan check of the placed top
TOP_CHECK = $(TOP_LAYOUT_ENV) $(LAYOUT) scripts/check_floorplan_top.tcl
TOP_CHECK_INPUTS := scripts/check_floorplan_top.tcl signoff/thermal_ctx.limits.toml $(TOP_LAYOUT_COMMON)

$(TOP_OUT)/check_floorplan.ok: $(TOP_OUT)/4_place.def $(TOP_CHECK_INPUTS)
	@mkdir -p $(TOP_LOGS)
	set -o pipefail; DEF_IN=$< $(TOP_CHECK) 2>&1 | tee $(TOP_LOGS)/check_floorplan.log
	touch $@

# The defects of tests/cases/top_floorplan_defects.tcl must each be reported,
# and the check must fail.
top-check-defects: LAYOUT_THREADS := $(TOP_THREADS)
top-check-defects: $(TOP_OUT)/4_place.def $(TOP_CHECK_INPUTS) tests/cases/top_floorplan_defects.tcl
	@mkdir -p $(TOP_LOGS)
	! DEF_IN=$(TOP_OUT)/4_place.def CHECK_DEFECTS=tests/cases/top_floorplan_defects.tcl \
	  $(TOP_CHECK) > $(TOP_LOGS)/check_defects.log 2>&1
	test "$$(grep -c '^FAIL' $(TOP_LOGS)/check_defects.log)" -eq "$$(grep -c '^# defect' tests/cases/top_floorplan_defects.tcl)"
	@echo "the top's floorplan check failed on every defect, as expected"

# constraints and taps of the placed top, by the sign-off command
top-early: $(TOP_OUT)/4_place.def $(TOP_BANK_VIEW_FILES)
	signoff run signoff/thermal_ctx.toml --early $(TOP_OUT)/4_place.def --out $(TOP_OUT)/early

# the same on the synthesized netlist, for a run that does not place the top
top-early-synth: $(TOP_OUT)/synth/thermal_ctx.v $(TOP_BANK_VIEW_FILES)
	signoff run signoff/thermal_ctx.toml --early $(TOP_OUT)/synth/thermal_ctx.v --out $(TOP_OUT)/early_synth

# The sign-off configuration's bump sources sit on the M9 straps, so they are
# written again from the grid whenever it changes.
top-bumps: $(TOP_OUT)/2_pdn.def scripts/bump_sources.py
	python3 scripts/bump_sources.py $< signoff/thermal_ctx_common.toml
	signoff validate signoff/thermal_ctx.toml

# the whole sign-off of the top, after the bank's own run, which its levels
# check reads
top-signoff: $(TOP_OUT)/thermal_ctx.gds $(TOP_BANK_VIEW_FILES)
	signoff run -j 8 $(SIGNOFF_FLAGS) signoff/thermal_ctx.toml --out $(TOP_OUT)/signoff

.PHONY: top-cts top-route top-final top-gds top-routed-report top-signoff top-bumps
.PHONY: top-bank-sync top-equiv top-early-synth top-views top-bank-views top-synth top-floorplan top-place top-repair top-report top-early top-ci
.PHONY: top-check top-check-defects
top-synth: $(TOP_OUT)/synth/thermal_ctx.v
top-floorplan: $(TOP_OUT)/2_pdn.def
top-place: $(TOP_OUT)/4_place.def
top-repair: $(TOP_OUT)/7_repair_timing.def $(TOP_OUT)/thermal_ctx.png
top-report: $(TOP_OUT)/reports/bank_ports.rpt
top-bank-views: $(TOP_BANK_VIEW_FILES)
top-views: $(TOP_VIEW_FILES)
top-equiv: $(TOP_OUT)/equiv.ok
top-cts: $(TOP_OUT)/9_repair_cts.def
top-route: $(TOP_OUT)/11_detail_route.def
top-final: $(TOP_FINAL).def $(TOP_OUT)/thermal_ctx_routed.png $(TOP_OUT)/thermal_ctx_spares.png \
	$(TOP_OUT)/thermal_ctx_spine.png
top-gds: $(TOP_OUT)/thermal_ctx.gds
top-routed-report: $(TOP_OUT)/reports/routed.rpt
top-check: $(TOP_OUT)/check_floorplan.ok
top-ci: top-place top-check top-check-defects top-equiv top-early
