# Release 1.2.1: a copy of the frozen RTL, model and testbench with the patches of eco/

ECO_OUT := $(BUILD)/eco
ECO_SRC := $(ECO_OUT)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(shell find rtl tb model -type f)
ECO_COPY := $(ECO_SRC)/.patched
ECO_JOBS := 4

# patched copy
# The copy is made afresh on every change, so that each patch meets the
# frozen file and never its own earlier result. Fuzz is refused, because a
# patch that needs it was written against other sources.
$(ECO_COPY): $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch -i $(ROOT)/$$patch || exit 1; \
	done
	touch $@

# function checks of the patched copy
eco-bench: $(ECO_COPY)
	signoff run signoff/thermal_ctx_eco.toml --only lock,design,bench -j $(ECO_JOBS) --out $(ECO_OUT)/function

# Crossed runs, each expected to fail in the runs that meet EXOKAY and only
# there. The frozen RTL must fail the patched testbench by answering where
# BUS_ERROR alone is allowed, and the patched RTL must fail the locked
# testbench by answering BUS_ERROR where the locked model allows only a HIT.
ECO_CROSS_FAILS_frozen_rtl := test=errors test=invalidate test=merge test=random,seed=1 test=random,seed=2
ECO_CROSS_ALLOWED_frozen_rtl := ^    BUS_ERROR from [0-9]*$$
ECO_CROSS_FAILS_locked_bench := test=errors
ECO_CROSS_ALLOWED_locked_bench := ^    HIT frame .* from [0-9]*$$

ECO_CROSS_RUNS := eco-cross-frozen_rtl eco-cross-locked_bench

$(ECO_CROSS_RUNS): eco-cross-%: $(ECO_COPY) eco/cross_%.json
	@mkdir -p $(ECO_OUT)
	! signoff run signoff/thermal_ctx_eco.toml -D design_file=eco/cross_$*.json --only design,bench \
	  -j $(ECO_JOBS) --out $(ECO_OUT)/cross_$* > $(ECO_OUT)/cross_$*.log 2>&1
	cd $(ECO_OUT)/cross_$*/bench && test "$$(grep -L '^BENCH PASS' run.*.log | sed 's/^run\.//; s/\.log$$//' | xargs)" = "$(ECO_CROSS_FAILS_$*)"
	cd $(ECO_OUT)/cross_$*/bench && for run in $(ECO_CROSS_FAILS_$*); do \
	  grep -q 'fits no open packet' run.$$run.log && grep -q '$(ECO_CROSS_ALLOWED_$*)' run.$$run.log || exit 1; \
	done
	@echo "the crossed run $* failed where expected, on the EXOKAY answers"

.PHONY: eco-src eco-bench eco-cross $(ECO_CROSS_RUNS)
eco-src: $(ECO_COPY)
eco-cross: $(ECO_CROSS_RUNS)

# synthesis of the patched RTL, against which equivalence holds the ECO's netlist
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/thermal_ctx.json"))["files"]))')
$(ECO_OUT)/synth/thermal_ctx.v: $(ECO_COPY) $(TOP_SDC_ALL) tools/synth.tcl
	@mkdir -p $(@D) $(ECO_OUT)/logs
	set -o pipefail; SYNTH_THREADS=$(TOP_SYNTH_THREADS) SYNTH_TOP=thermal_ctx SYNTH_OUT=$(@D) \
	SYNTH_RTL="$(ECO_RTL)" SYNTH_BLACKBOX=ctx_bank SYNTH_SDC=$(TOP_SDC) PLATFORM_DIR=$(TOP_ASAP7) \
	SYNTH_LIBS="$(call top_cell_libs,$(TOP_SYNTH_VT))" \
	SYNTH_LEFS="$(TOP_CELL_LEFS)" SYNTH_DONT_USE="$(TOP_SYNTH_DONT_USE)" \
	$(SYNTHESIS) 2>&1 | tee $(ECO_OUT)/logs/synth.log

# the ECO on release 1.2's routed top, at the top's thread count
ECO_TOP := $(ECO_OUT)/top
ECO_FINAL := $(ECO_TOP)/13_eco
$(ECO_OUT)/%: LAYOUT_THREADS := $(TOP_THREADS)

$(ECO_FINAL).def: $(TOP_FINAL).def flow/thermal_ctx/eco.tcl $(TOP_TREE_COMMON)
	@mkdir -p $(@D) $(ECO_OUT)/logs
	set -o pipefail; $(TOP_LAYOUT_ENV) FAST_LIB_FILES="$(top_fast_libs)" DB_IN=$(TOP_FINAL).odb \
	  DEF_OUT=$@ NETLIST_OUT=$(@:.def=.v) \
	  $(LAYOUT) flow/thermal_ctx/eco.tcl 2>&1 | tee $(ECO_OUT)/logs/eco.log

$(ECO_OUT)/thermal_ctx.gds: $(ECO_FINAL).def $(TOP_BANK_VIEW_FILES) flow/thermal_ctx/stream_gds.py
	set -o pipefail; klayout -zz -r flow/thermal_ctx/stream_gds.py -rd def=$< -rd out=$@ \
	  -rd lyt=$(TOP_ASAP7)/KLayout/asap7.lyt -rd lefs="$(abspath $(TOP_LEFS))" \
	  -rd cells="$(foreach vt,R L SL,$(TOP_ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd banks="$(abspath $(TOP_BANK_GDS))" 2>&1 | tee $(ECO_OUT)/logs/gds.log

# hand-off views of release 1.2.1, each timing view in a session of its corner
ECO_VIEWS := $(ECO_OUT)/views
$(ECO_VIEWS)/thermal_ctx_%.lib: $(ECO_FINAL).def flow/thermal_ctx/views.tcl $(TOP_TREE_COMMON) $(TOP_BANK)/ctx_bank_%.lib
	@mkdir -p $(@D) $(ECO_OUT)/logs
	set -o pipefail; $(TOP_LAYOUT_ENV) DB_IN=$(ECO_FINAL).odb FAST_LIB_FILES= \
	  LIB_FILES="$(subst _SS_,_$(top_view_corner_$*)_,$(call top_cell_libs,$(TOP_LAYOUT_VT))) $(TOP_BANK)/ctx_bank_$*.lib" \
	  LIB_NAME=thermal_ctx_$* LIB_OUT=$@ SPEF_OUT=$(@D)/thermal_ctx_$*.spef \
	  $(LAYOUT) flow/thermal_ctx/views.tcl 2>&1 | tee $(ECO_OUT)/logs/views_$*.log

$(ECO_VIEWS)/thermal_ctx.lef: $(ECO_FINAL).def flow/thermal_ctx/views.tcl
	@mkdir -p $(@D) $(ECO_OUT)/logs
	set -o pipefail; LEF_FILES="$(TOP_LEFS)" DB_IN=$(ECO_FINAL).odb LEF_OUT=$@ \
	  $(LAYOUT) flow/thermal_ctx/views.tcl 2>&1 | tee $(ECO_OUT)/logs/views_lef.log

$(ECO_VIEWS)/thermal_ctx.gds: $(ECO_OUT)/thermal_ctx.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/thermal_ctx.v: $(ECO_FINAL).def
	@mkdir -p $(@D)
	cp $(ECO_FINAL).v $@

ECO_VIEW_FILES := $(foreach view,thermal_ctx.lef thermal_ctx.gds thermal_ctx.v \
	thermal_ctx_slow.lib thermal_ctx_typical.lib thermal_ctx_fast.lib,$(ECO_VIEWS)/$(view))

$(ECO_OUT)/thermal_ctx_routed.png: $(ECO_FINAL).def flow/thermal_ctx/picture.tcl
	LEF_FILES="$(TOP_LEFS)" DEF_IN=$< IMAGE_OUT=$@ IMAGE_RESOLUTION=0.25 \
	$(PICTURE) flow/thermal_ctx/picture.tcl
	convert $@ -resize 50% -colors 8 -strip $(@:.png=_small.png)

# the ECO's own sign-off, with the frozen check against release 1.2's database
eco-signoff: $(ECO_OUT)/thermal_ctx.gds $(ECO_OUT)/synth/thermal_ctx.v $(TOP_BANK_VIEW_FILES)
	signoff run -j 8 $(SIGNOFF_FLAGS) signoff/thermal_ctx_eco.toml --out $(ECO_OUT)/signoff

.PHONY: eco-synth eco-route eco-gds eco-views eco-signoff
eco-synth: $(ECO_OUT)/synth/thermal_ctx.v
eco-route: $(ECO_FINAL).def
eco-gds: $(ECO_OUT)/thermal_ctx.gds
eco-views: $(ECO_VIEW_FILES)

# setup and hold of the paths through the joined spares, on sign-off's
# parasitics, each corner in a session of its own
eco_corner_SS = slow
eco_corner_FF = fast
$(ECO_OUT)/reports/paths_%.rpt: $(ECO_FINAL).def flow/thermal_ctx/eco_paths.tcl $(ECO_OUT)/signoff/parasitics/%.spef
	@mkdir -p $(@D)
	set -o pipefail; $(TOP_LAYOUT_ENV) DB_IN=$(ECO_FINAL).odb FAST_LIB_FILES= CORNER=$* \
	  LIB_FILES="$(subst _SS_,_$*_,$(call top_cell_libs,$(TOP_LAYOUT_VT))) $(TOP_BANK)/ctx_bank_$(eco_corner_$*).lib" \
	  SPEF_IN=$(ECO_OUT)/signoff/parasitics/$*.spef \
	  $(LAYOUT) flow/thermal_ctx/eco_paths.tcl 2>&1 | tee $(ECO_OUT)/logs/paths_$*.log > $@

.PHONY: eco-paths
eco-paths: $(ECO_OUT)/reports/paths_SS.rpt $(ECO_OUT)/reports/paths_FF.rpt

# spare groups of the ECO's layout: the two joined spares aside, every group
# still meets the specification's figures
eco-spares: $(ECO_FINAL).def
	@mkdir -p $(ECO_OUT)/spares
	python3 scripts/checks/check_spares.py --level thermal_ctx --def $(ECO_FINAL).def \
	  --settings flow/thermal_ctx/settings.tcl --lef $(CHECKS_SPARE_LEFS) --max-used 2 \
	  --table $(ECO_OUT)/spares/thermal_ctx.csv

.PHONY: eco-spares

# share of each level's register endpoints with the setup slack that a
# one-gate fix at a spare's full reach needs (specification, Spare cells and
# ECOs), on sign-off's parasitics at SS
ECO_REACH_SLACK := 50 90 110
$(ECO_OUT)/reports/reach_bank.rpt: $(BANK_FINAL).def scripts/endpoint_slack.tcl $(BANK_OUT)/signoff/parasitics/SS.spef
	@mkdir -p $(@D)
	set -o pipefail; PLATFORM_DIR=$(BANK_ASAP7) LEF_FILES="$(BANK_LEFS)" DONT_USE_CELLS="$(BANK_DONT_USE)" \
	  LIB_FILES="$(call bank_cell_libs,$(BANK_LAYOUT_VT)) $(BANK_SRAM_LIBS)" SDC_FILE=$(BANK_SDC) \
	  DB_IN=$(BANK_FINAL).odb DEF_IN= FAST_LIB_FILES= LEVEL=ctx_bank SLACK_LIMITS="$(ECO_REACH_SLACK)" \
	  SPEF_IN=$(BANK_OUT)/signoff/parasitics/SS.spef \
	  $(LAYOUT) scripts/endpoint_slack.tcl 2>&1 | tee $(ECO_OUT)/logs/reach_bank.log | grep -A4 ': .* timed register' > $@

$(ECO_OUT)/reports/reach_top.rpt: $(TOP_FINAL).def scripts/endpoint_slack.tcl $(TOP_OUT)/signoff/parasitics/SS.spef
	@mkdir -p $(@D)
	set -o pipefail; $(TOP_LAYOUT_ENV) DB_IN=$(TOP_FINAL).odb FAST_LIB_FILES= LEVEL=thermal_ctx \
	  SLACK_LIMITS="$(ECO_REACH_SLACK)" SPEF_IN=$(TOP_OUT)/signoff/parasitics/SS.spef \
	  $(LAYOUT) scripts/endpoint_slack.tcl 2>&1 | tee $(ECO_OUT)/logs/reach_top.log | grep -A4 ': .* timed register' > $@

.PHONY: eco-reach
eco-reach: $(ECO_OUT)/reports/reach_bank.rpt $(ECO_OUT)/reports/reach_top.rpt
