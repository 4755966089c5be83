# ============================================================================
# Makefile : Similaun-DPD build, layout and checks
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

PROJECT     := $(abspath .)
DESIGN      := similaun_dpd
THREADS     := 8

# build/ links to a cache outside the checkout. The real path is used,
# since some tools refuse paths through a link.
BUILD_ROOT  := $(shell readlink -f build)
FLOW_BUILD  := $(BUILD_ROOT)/flow

RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.DEFAULT_GOAL := help

help:
	@echo "synth              synthesis, with the cell count by unit"
	@echo "floorplan          layout flow to the floorplan"
	@echo "place              layout flow to detailed placement"
	@echo "cts                layout flow to the clock trees and their repair"
	@echo "route              layout flow to detailed routing and fill"
	@echo "final              layout flow to the final database, DEF and GDS"
	@echo "place-timing       WNS and TNS per clock at placement"
	@echo "clock-report       insertion, skew and port arrivals of the final layout"
	@echo "picture            image of the placed design"
	@echo "picture-final      image of the routed design"
	@echo "signoff            rebuild the layout from nothing and run the whole sign-off"
	@echo "signoff-quick      slack and electrical limits of the layout as built"
	@echo "check-floorplan    floorplan and scan targets on the layout"
	@echo "check-floorplan-bad  the same check on a broken copy, which must fail"
	@echo "ci-flow            flow to placement with its checks"

# Tool commands and their rules; each group adds its own include file
include $(sort $(wildcard tools/*.mk))

# ============================================================================
# Synthesis
# ============================================================================
synth: $(SYNTH_NETLIST)

# ============================================================================
# Layout
# ============================================================================
floorplan: flow-to-2_floorplan
place: flow-to-3_place
cts: flow-to-4_cts
route: flow-to-5_route
final: flow-to-6_gds

picture: $(REPORTS)/3_place.png
picture-final: $(REPORTS)/6_final.png

PICTURE_WIDTH = 2000
$(REPORTS)/6_final.png: PICTURE_ROUTING = 1

$(REPORTS)/%.png: $(RESULTS)/%.def flow/picture.tcl
	@mkdir -p $(REPORTS)
	QT_QPA_PLATFORM=offscreen LEFS='$(LAYOUT_LEFS)' DEF=$< IMAGE=$@ WIDTH=$(PICTURE_WIDTH) ROUTING=$(or $(PICTURE_ROUTING),0) \
	  openroad -exit -no_init -gui flow/picture.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@echo "wrote $@"

# ============================================================================
# Floorplan check
# ============================================================================
check-floorplan: $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def
	CHECK_DEF=$(RESULTS)/2_floorplan.def CHECK_STAGE=floorplan $(CHECK_FLOORPLAN)
	CHECK_DEF=$(RESULTS)/3_place.def CHECK_STAGE=placed $(CHECK_FLOORPLAN)

# A copy of the placed design with one SRAM turned the wrong way and moved
# off the core edge, a lane pin moved to the south edge and a chain cut
# open. The check must fail on each.
BAD_DEF = $(FLOW_BUILD)/check_bad/3_place_bad.def

check-floorplan-bad: $(RESULTS)/3_place.def
	@mkdir -p $(dir $(BAD_DEF))
	python3 flow/break_def.py $< $(BAD_DEF)
	if CHECK_DEF=$(BAD_DEF) CHECK_STAGE=placed $(CHECK_FLOORPLAN) > $(BAD_DEF).log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a broken layout"; exit 1; fi
	for fault in orientation flush pin_side port_side chain; do \
	  grep -q "FAIL $$fault" $(BAD_DEF).log || { echo "check-floorplan-bad: no $$fault failure"; exit 1; }; \
	done
	@echo "check-floorplan-bad: the check failed as expected"

# ============================================================================
# Continuous integration: synthesis to placement with its checks
# ============================================================================
# The flow runs through global placement, scan stitching and detailed
# placement. Its database is then held to the constraints, supplies and
# macro rules, its netlist proved equal to the RTL, its constraints and taps
# judged by early sign-off, and its floorplan and chains checked. Each check
# that the project writes is also run on a broken copy, where it must fail.
CI_STAGE = 3_place

ci-flow:
	$(MAKE) flow-to-$(CI_STAGE)
	$(MAKE) flow-checks-$(CI_STAGE)
	$(MAKE) eqcheck-$(CI_STAGE)
	$(MAKE) $(RESULTS)/2_floorplan.def $(RESULTS)/$(CI_STAGE).def
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/$(CI_STAGE).def
	CHECK_DEF=$(RESULTS)/2_floorplan.def CHECK_STAGE=floorplan $(CHECK_FLOORPLAN)
	CHECK_DEF=$(RESULTS)/$(CI_STAGE).def CHECK_STAGE=placed $(CHECK_FLOORPLAN)
	$(MAKE) flow-checks-bad check-floorplan-bad eqcheck-bad

.PHONY: help synth floorplan place cts route final picture picture-final check-floorplan check-floorplan-bad ci-flow

# ============================================================================
# Sign-off
# ============================================================================
# The whole sign-off on a layout rebuilt from nothing: the flow's build
# folder is emptied first, so that no result of an earlier run stands in.
# signoff-quick judges slack and electrical limits of the layout as it is.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_JOBS  = 4
SIGNOFF_OUT   = $(BUILD_ROOT)/signoff_full
SIGNOFF_FLAGS =

signoff:
	rm -rf $(FLOW_BUILD)
	$(MAKE) final
	signoff run signoff/$(DESIGN).toml -D layout=$(RESULTS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

signoff-quick: $(RESULTS)/6_final.def $(RESULTS)/6_final.gds
	signoff run signoff/$(DESIGN).toml -D layout=$(RESULTS) -j $(SIGNOFF_JOBS) \
	  --only slack,electrical --out $(BUILD_ROOT)/signoff_quick

.PHONY: signoff signoff-quick

# ============================================================================
# Testbench, model and other checks
# ============================================================================
# Added by their own include files in tools/.

# ============================================================================
# Continuous integration
# ============================================================================
# The function checks of the sign-off command on the RTL and the bench, then
# the layout flow to placement with its checks
CI_FUNCTION_CHECKS = lock,design,bench,mutants

ci:
	signoff run signoff/$(DESIGN).toml --only $(CI_FUNCTION_CHECKS) -j 8 --out build/signoff_function
	$(MAKE) ci-flow

.PHONY: ci
