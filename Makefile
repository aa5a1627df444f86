# Thermal-CTX build: RTL checks, both levels from synthesis to GDS, and sign-off

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build

.PHONY: all test model signoff clean

all: signoff

include tools/tools.mk
include flow/bank.mk
include flow/top.mk
include flow/checks.mk
include flow/handoff.mk
include flow/power.mk
include flow/clock_report.mk
include flow/spares.mk
include tools/proofs.mk
include flow/proofs.mk

model:
	$(MAKE) -C model BUILD=$(ROOT)/$(BUILD)/model

clean:
	rm -rf $(BUILD)/*

# CI: specification lock, function checks of both levels, the bank through
# global placement with its equivalence and early checks, the top's early checks,
# and the proof of the bank port's request FIFO pointers
SIGNOFF_JOBS ?= 8
CI_OUT := $(BUILD)/ci

.PHONY: test lock-check function-top function-bank restamp
test:
	scripts/run_tests.sh lock-check function-top function-bank bank-ci top-ci fifo-proof

lock-check:
	signoff lock

function-top:
	signoff run signoff/thermal_ctx.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function-top

function-bank:
	signoff run signoff/ctx_bank.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function-bank

# Every level from a clean checkout to GDS, each level's whole sign-off run,
# both levels' hand-off views, the spares' reach on sign-off's parasitics, the
# project's own checks across both levels, then the hand-off package and the
# power figures. The bank's views come before the top, which is built on them.
# SIGNOFF_FLAGS=--release applies the release bars to every sign-off run.
signoff:
	scripts/run_tests.sh bank-signoff bank-views top-signoff top-views \
	  spares-reach checks handoff power-figures

# After a fresh checkout beside a kept build folder: date unchanged sources by
# their last commit, so that only stages whose inputs' content changed are redone
restamp:
	scripts/restamp.sh
