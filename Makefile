# Thermal-CTX build: RTL checks, both levels from synthesis to GDS, and sign-off

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build

.PHONY: all test model signoff clean

all: signoff

include tools/tools.mk
include flow/bank.mk
include flow/top.mk

model:
	$(MAKE) -C model BUILD=$(ROOT)/$(BUILD)/model

clean:
	rm -rf $(BUILD)/*
