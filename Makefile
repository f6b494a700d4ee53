# Chambal-RSB build

SHELL := /bin/bash
BUILD ?= build

.PHONY: all help
all: help

help:
	@echo "make kit        ASAP7 platform copy without the withdrawn macro"
	@echo "make sim        testbench runs in the simulator"
	@echo "make model      protocol models (outside CI)"
	@echo "make place      both levels through global placement"
	@echo "make signoff    every level to GDS, sign-off, hand-off views and own checks"
	@echo "make release    the release bars at both levels, after make signoff"
	@echo "make handoff    hand-off views of both levels in build/handoff"
	@echo "make ci         the checks that CI runs"

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))
