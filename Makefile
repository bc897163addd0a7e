# RFI subtractor slice

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

BUILD := build
THREADS ?= 8

include $(sort $(wildcard tools/*.mk))
include flow/flow.mk
include tb/bench.mk
include tb/checks.mk
include signoff/signoff.mk

.PHONY: help ci signoff

help:
	@echo "make ci        bench, mutants, flow through placement, equivalence, early sign-off, target checks"
	@echo "make bench     testbench runs on the RTL"
	@echo "make place     synthesis, floorplan, grid, scan and placement"
	@echo "make signoff   every level from a clean checkout to GDS, then the sign-off run"

# Run the landing checks
ci: bench signoff-ci place check-targets check-targets-selftest equiv signoff-early
	@echo "ci: all steps passed"
