# Feijoa-CLE build
SHELL := /bin/bash
.DEFAULT_GOAL := help

BANKS ?= 8
CONFIG := signoff/feijoa_cle.toml
SIGNOFF ?= signoff
SIGNOFF_FLAGS ?=

help:
	@echo "make test        the checks that CI runs (see README)"
	@echo "make bench       signoff lock, design and bench groups"
	@echo "make mutants     the same with coverage and mutants"
	@echo "make flow-place  synthesis, floorplan, power grid and placement"
	@echo "make flow-final  the flow on to routing, GDS and the hand-off views"
	@echo "make signoff     everything from a clean checkout, then the whole signoff run and the own checks"
	@echo "make handoff     the hand-off views and reports of one run, in build/handoff"
	@echo "make picture     the routed block drawn with its units in colour"
	@echo "make worst-paths the worst setup path at SS and hold path at FF"
	@echo "make sram-checks the worst setup and hold slack at the SRAM inputs, each mode and corner"
	@echo "make excerpts    short excerpts of one run under runs/RUN (RUN=NAME)"

include model/model.mk
include flow/flow.mk
include flow/route.mk
include flow/eco_cells.mk
include scripts/checks.mk
include scripts/pictures.mk
include flow/handoff.mk
include scripts/excerpts.mk

# Sign-off groups while working
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants

early: $(FLOW_BUILD)/place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/place.odb

check-floorplan: $(FLOW_BUILD)/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# Checks that CI runs on every landing
test: model cases mutants flow-place early check-floorplan

# The whole sign-off run, with the own checks after it
signoff: flow-final
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS); status=$$?; \
	for check in clock-report check-targets sram-checks scan-shift four-state handoff check-abstract check-liberty check-handoff-sdc picture worst-paths; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

.PHONY: help bench mutants early check-floorplan test signoff
