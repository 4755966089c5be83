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
	@echo "clock-report       clock insertion, skew and port arrivals of the final layout, held to the limits"
	@echo "clock-report-bad   the same report on a broken copy, which must fail"
	@echo "picture            image of the placed design"
	@echo "picture-final      image of the routed design"
	@echo "doc-picture        small image of the routed design for the documents"
	@echo "doc-picture-eco    the same image from the release 1.1 layout"
	@echo "doc-picture-grade  the same image from the 1.1 GHz grade's layout"
	@echo "doc-picture-lp     the same image from the release 1.3 layout"
	@echo "doc-picture-spare  the same image from the release 1.4 layout, spare modules marked"
	@echo "doc-picture-metal  the same image from the release 1.5 layout, used spares marked"
	@echo "doc-picture-compact  the same image from the release 1.6 layout, spare modules marked"
	@echo "eco                release 1.1: the logic change on the base layout, to its final DEF and GDS"
	@echo "grade              release 1.2: the 1.1 GHz grade's layout of the release 1.1 RTL, to GDS"
	@echo "grade-start        release 1.2: setup misses of the release 1.1 layout under the 909 ps constraints"
	@echo "grade-TARGET       any target above on the grade's folders (grade-check-targets, say)"
	@echo "lp                 release 1.3: the SRAM clock gating layout of the release 1.3 RTL, to GDS"
	@echo "lp-TARGET          any target above on release 1.3's folders (lp-clock-report, say)"
	@echo "spare              release 1.4: release 1.3's netlist laid out with spare modules, to GDS"
	@echo "spare-TARGET       any target above on release 1.4's folders (spare-clock-report, say)"
	@echo "metal              release 1.5: release 1.4's final layout changed by metal alone, to GDS"
	@echo "metal-TARGET       any target above on release 1.5's folders (metal-clock-report, say)"
	@echo "compact            release 1.6: release 1.5's netlist laid out in the compact outline, to GDS"
	@echo "compact-TARGET     any target above on release 1.6's folders (compact-check-floorplan, say)"
	@echo "signoff-all        rebuild all seven layouts from nothing, and sign off each of them"
	@echo "signoff-quick      slack and electrical limits of the layout as built"
	@echo "release            clean rebuild of all seven; sign-off of the base, releases 1.5 and 1.6 and the grade, own checks"
	@echo "                   and hand-offs; releases 1.1, 1.3 and 1.4 held to run R43's files by SHA-256"
	@echo "worst-paths        worst endpoints and bounds on sign-off's parasitics, for the run record"
	@echo "maps               placement density and congestion maps of the placed design"
	@echo "check-floorplan    floorplan and scan targets on the layout"
	@echo "check-floorplan-bad  the same check on a broken copy, which must fail"
	@echo "check-floorplan-utilization-bad  the check on a core cut by a quarter, which must fail on utilization"
	@echo "ci-flow            flow to placement with its checks"

# Tool commands and their rules; each group adds its own include file
include $(sort $(wildcard tools/*.mk))
include eco/model_check.mk
include scripts/spare_census.mk
include scripts/mask_list.mk
include metal/metal_checks.mk
include scripts/handoff_checks.mk
include scripts/release_hashes.mk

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

# The specification's clock limits (section 10), in ps, that clock-report
# holds the final layout to at every corner
CLOCK_LIMITS = core_insertion 350 core_skew 80 lane_insertion 150 lane_spread 60

picture: $(REPORTS)/3_place.png
picture-final: $(REPORTS)/6_final.png

PICTURE_WIDTH = 2000
$(REPORTS)/6_final.png: PICTURE_ROUTING = 1

# The routed layout's picture in the documents, small, with the run that
# made it in its comment: make doc-picture LAYOUT_RUN=R13, or for the
# release 1.1 layout make doc-picture-eco LAYOUT_RUN=R20
LAYOUT_RUN  ?= unnamed run
DOC_PICTURE  = doc/$(DESIGN)_layout.png

doc-picture:
	rm -f $(REPORTS)/6_final.png
	$(MAKE) picture-final PICTURE_WIDTH=900
	convert $(REPORTS)/6_final.png -colors 32 \
	  -set comment "Generated by make doc-picture from the final layout of $(LAYOUT_RUN)" $(DOC_PICTURE)

doc-picture-eco:
	$(MAKE) doc-picture RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) LAYOUT_RUN='$(LAYOUT_RUN) (release 1.1)'

doc-picture-grade:
	$(MAKE) doc-picture $(GRADE_VARS) DOC_PICTURE=doc/$(DESIGN)_1100_layout.png LAYOUT_RUN='$(LAYOUT_RUN) (1.1 GHz grade)'

doc-picture-lp:
	$(MAKE) doc-picture $(LP_VARS) DOC_PICTURE=doc/$(DESIGN)_lp_layout.png LAYOUT_RUN='$(LAYOUT_RUN) (release 1.3)'

doc-picture-spare:
	$(MAKE) doc-picture $(SPARE_VARS) DOC_PICTURE=doc/$(DESIGN)_spare_layout.png LAYOUT_RUN='$(LAYOUT_RUN) (release 1.4)' \
	  PICTURE_MARK=$(SPARE_PREFIX_NAME)

doc-picture-metal:
	$(MAKE) doc-picture $(METAL_VARS) DOC_PICTURE=doc/$(DESIGN)_metal_layout.png LAYOUT_RUN='$(LAYOUT_RUN) (release 1.5)' \
	  PICTURE_MARK=$(SPARE_PREFIX_NAME) PICTURE_MARK_USED=$(METAL_RESULTS)/spares_used.tsv

doc-picture-compact:
	$(MAKE) doc-picture $(COMPACT_VARS) DOC_PICTURE=doc/$(DESIGN)_compact_layout.png LAYOUT_RUN='$(LAYOUT_RUN) (release 1.6)' \
	  PICTURE_MARK=$(SPARE_PREFIX_NAME)

# Placement density and RUDY congestion of a stage, as pictures with the
# macros outlined and as tables of 20 x 12.5 um bins, for the run record:
# make compact-maps LAYOUT_RUN=R44 writes release 1.6's into runs/
MAP_STAGE    = 3_place
MAP_DIR      = $(REPORTS)/maps
MAP_RECORD   =

maps: $(RESULTS)/$(MAP_STAGE).def scripts/heat_maps.tcl scripts/heat_map.py
	@mkdir -p $(MAP_DIR)
	rm -f $(MAP_DIR)/$(MAP_STAGE)_*.csv
	MAP_DEF=$< MAP_OUT=$(MAP_DIR)/$(MAP_STAGE) LEFS='$(LAYOUT_LEFS)' QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -gui scripts/heat_maps.tcl > $(MAP_DIR)/$(MAP_STAGE).log 2>&1 || { tail -20 $(MAP_DIR)/$(MAP_STAGE).log; exit 1; }
	for map in density rudy; do \
	  test -s $(MAP_DIR)/$(MAP_STAGE)_$$map.csv || { echo "FAIL maps: no $$map map"; exit 1; }; \
	  python3 scripts/heat_map.py $(MAP_DIR)/$(MAP_STAGE)_$$map.csv $(MAP_DIR)/$(MAP_STAGE)_$$map.ppm --def $< \
	    > $(MAP_DIR)/$(MAP_STAGE)_$$map.txt; \
	  echo "$$map:"; cat $(MAP_DIR)/$(MAP_STAGE)_$$map.txt; \
	  convert $(MAP_DIR)/$(MAP_STAGE)_$$map.ppm -resize 50% \
	    -set comment "Generated by make maps from $(MAP_STAGE) of $(LAYOUT_RUN)" $(MAP_DIR)/$(MAP_STAGE)_$$map.png; \
	  $(if $(MAP_RECORD),cp $(MAP_DIR)/$(MAP_STAGE)_$$map.png $(MAP_RECORD)_$$map.png;) \
	done

$(REPORTS)/%.png: $(RESULTS)/%.def flow/picture.tcl
	@mkdir -p $(REPORTS)
	QT_QPA_PLATFORM=offscreen LEFS='$(LAYOUT_LEFS)' DEF=$< IMAGE=$@ WIDTH=$(PICTURE_WIDTH) ROUTING=$(or $(PICTURE_ROUTING),0) \
	  MARK='$(PICTURE_MARK)' MARK_USED='$(PICTURE_MARK_USED)' \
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

# Copies of the floorplan and the placed design whose core has lost its
# northern quarter of rows: the same cells over a smaller core must fail
# the utilization check at both stages
BAD_UTILIZATION = $(FLOW_BUILD)/check_bad/utilization_$(FLOW_VARIANT)

check-floorplan-utilization-bad: $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def
	@mkdir -p $(BAD_UTILIZATION)
	for stage in floorplan placed; do \
	  def=$$([ $$stage = floorplan ] && echo $(RESULTS)/2_floorplan.def || echo $(RESULTS)/3_place.def); \
	  python3 scripts/break_targets.py floorplan $$def $(BAD_UTILIZATION)/$$stage.def; \
	  if CHECK_DEF=$(BAD_UTILIZATION)/$$stage.def CHECK_STAGE=$$stage $(CHECK_FLOORPLAN) > $(BAD_UTILIZATION)/$$stage.log 2>&1; then \
	    echo "check-floorplan-utilization-bad: the check passed a cut core at the $$stage stage"; exit 1; fi; \
	  grep "FAIL utilization" $(BAD_UTILIZATION)/$$stage.log \
	    || { echo "check-floorplan-utilization-bad: no utilization failure at the $$stage stage"; exit 1; }; \
	done
	@echo "check-floorplan-utilization-bad: the check failed as expected"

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
	$(MAKE) equiv-$(CI_STAGE)
	$(MAKE) $(RESULTS)/2_floorplan.def $(RESULTS)/$(CI_STAGE).def
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/$(CI_STAGE).def
	CHECK_DEF=$(RESULTS)/2_floorplan.def CHECK_STAGE=floorplan $(CHECK_FLOORPLAN)
	CHECK_DEF=$(RESULTS)/$(CI_STAGE).def CHECK_STAGE=placed $(CHECK_FLOORPLAN)
	$(MAKE) flow-checks-bad check-floorplan-bad equiv-bad

.PHONY: maps help synth floorplan place cts route final picture picture-final doc-picture doc-picture-eco doc-picture-grade doc-picture-lp doc-picture-metal \
        doc-picture-spare doc-picture-compact check-floorplan check-floorplan-bad check-floorplan-utilization-bad ci-flow

# ============================================================================
# Release 1.1 change
# ============================================================================
# The design of record is release 1.1: the release 1.0 layout (make final,
# the base) with the logic change applied by the layout change script. Its
# own sign-off configuration, checks and hand-off use the variables below.
ECO_CONFIG      = signoff/$(DESIGN)_eco.toml
ECO_CHECKS      = $(BUILD_ROOT)/checks_eco
ECO_REPORTS     = $(FLOW_BUILD)/reports/asap7/$(DESIGN)/eco
ECO_VARS        = RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) CHECKS=$(ECO_CHECKS) \
                  SYNTH_NETLIST=$(ECO_SYNTH) RESET_TB=$(ECO_SRC)/scripts/reset_x_tb.sv

eco: eco-final

.PHONY: eco

# ============================================================================
# Sign-off
# ============================================================================
# The whole sign-off of every configuration on layouts rebuilt from nothing:
# the build folders are emptied first, so that no result of an earlier run
# stands in. The seven are signed off two at a time once their layouts
# exist, releases 1.6 and 1.5 first: a sign-off holds up to about 18 GB
# with its tool runs, and three side by side needed swap on a 47 GB
# machine in the release runs R36 to R38.
# signoff-quick judges slack and electrical limits of a layout as it is.
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_JOBS    = 4
SIGNOFF_SIDE    = 2
SIGNOFF_OUT     = $(BUILD_ROOT)/signoff_full
ECO_SIGNOFF_OUT = $(BUILD_ROOT)/signoff_eco
GRADE_SIGNOFF_OUT = $(BUILD_ROOT)/signoff_grade
LP_SIGNOFF_OUT  = $(BUILD_ROOT)/signoff_lp
SPARE_SIGNOFF_OUT = $(BUILD_ROOT)/signoff_spare
METAL_SIGNOFF_OUT = $(BUILD_ROOT)/signoff_metal
COMPACT_SIGNOFF_OUT = $(BUILD_ROOT)/signoff_compact
SIGNOFF_FLAGS   =

# Every layout's folders, emptied by signoff-all and the release
ALL_BUILDS      = $(FLOW_BUILD) $(ECO_BUILD) $(GRADE_BUILD) $(LP_BUILD) $(METAL_BUILD) $(CHECKS) $(ECO_CHECKS) $(GRADE_CHECKS) \
                  $(LP_CHECKS) $(SPARE_CHECKS) $(METAL_CHECKS) $(COMPACT_CHECKS) $(SPARE_BENCH) $(METAL_BENCH) $(COMPACT_BENCH)

all-layouts:
	$(MAKE) final
	$(MAKE) eco-final
	$(MAKE) grade
	$(MAKE) lp
	$(MAKE) spare
	$(MAKE) metal
	$(MAKE) compact

signoff-all:
	rm -rf $(ALL_BUILDS)
	$(MAKE) all-layouts
	$(MAKE) -j $(SIGNOFF_SIDE) signoff-compact signoff-metal signoff-spare signoff-lp signoff-eco signoff-grade signoff-base

signoff-base:
	signoff run signoff/$(DESIGN).toml -D layout=$(RESULTS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	  > $(SIGNOFF_OUT).log 2>&1 || { tail -40 $(SIGNOFF_OUT).log; exit 1; }
	tail -40 $(SIGNOFF_OUT).log
	$(MAKE) clock-report CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics
	$(MAKE) own-checks SIGNOFF_OUT=$(SIGNOFF_OUT)
	$(MAKE) worst-paths SIGNOFF_OUT=$(SIGNOFF_OUT)

signoff-eco:
	$(MAKE) eco-final
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	  > $(ECO_SIGNOFF_OUT).log 2>&1 || { tail -40 $(ECO_SIGNOFF_OUT).log; exit 1; }
	tail -40 $(ECO_SIGNOFF_OUT).log
	$(MAKE) clock-report $(ECO_VARS) CLOCK_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics
	$(MAKE) own-checks $(ECO_VARS) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)
	$(MAKE) worst-paths $(ECO_VARS) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)

signoff-grade:
	$(MAKE) grade-design
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) --out $(GRADE_SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	  > $(GRADE_SIGNOFF_OUT).log 2>&1 || { tail -40 $(GRADE_SIGNOFF_OUT).log; exit 1; }
	tail -40 $(GRADE_SIGNOFF_OUT).log
	$(MAKE) clock-report $(GRADE_VARS) CLOCK_SPEF_DIR=$(GRADE_SIGNOFF_OUT)/parasitics
	$(MAKE) own-checks $(GRADE_VARS) SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT)
	$(MAKE) worst-paths $(GRADE_VARS) SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT)
	$(MAKE) failing-endpoints $(GRADE_VARS) SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT)

signoff-lp:
	$(MAKE) lp-design
	signoff run $(LP_CONFIG) -j $(SIGNOFF_JOBS) --out $(LP_SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	  > $(LP_SIGNOFF_OUT).log 2>&1 || { tail -40 $(LP_SIGNOFF_OUT).log; exit 1; }
	tail -40 $(LP_SIGNOFF_OUT).log
	$(MAKE) clock-report $(LP_VARS) CLOCK_SPEF_DIR=$(LP_SIGNOFF_OUT)/parasitics
	$(MAKE) own-checks $(LP_VARS) SIGNOFF_OUT=$(LP_SIGNOFF_OUT) OWN_CHECKS='$(LP_OWN_CHECKS)'
	$(MAKE) worst-paths $(LP_VARS) SIGNOFF_OUT=$(LP_SIGNOFF_OUT)

signoff-spare:
	$(MAKE) lp-design
	signoff run $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) --out $(SPARE_SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	  > $(SPARE_SIGNOFF_OUT).log 2>&1 || { tail -40 $(SPARE_SIGNOFF_OUT).log; exit 1; }
	tail -40 $(SPARE_SIGNOFF_OUT).log
	$(MAKE) clock-report $(SPARE_VARS) CLOCK_SPEF_DIR=$(SPARE_SIGNOFF_OUT)/parasitics
	$(MAKE) own-checks $(SPARE_VARS) SIGNOFF_OUT=$(SPARE_SIGNOFF_OUT) OWN_CHECKS='$(SPARE_OWN_CHECKS)'
	$(MAKE) worst-paths $(SPARE_VARS) SIGNOFF_OUT=$(SPARE_SIGNOFF_OUT)

signoff-metal:
	$(MAKE) metal-design metal-synth
	signoff run $(METAL_CONFIG) -j $(SIGNOFF_JOBS) --out $(METAL_SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	  > $(METAL_SIGNOFF_OUT).log 2>&1 || { tail -40 $(METAL_SIGNOFF_OUT).log; exit 1; }
	tail -40 $(METAL_SIGNOFF_OUT).log
	$(MAKE) clock-report $(METAL_VARS) CLOCK_SPEF_DIR=$(METAL_SIGNOFF_OUT)/parasitics
	$(MAKE) own-checks $(METAL_VARS) SIGNOFF_OUT=$(METAL_SIGNOFF_OUT) OWN_CHECKS='$(METAL_OWN_CHECKS)'
	$(MAKE) worst-paths $(METAL_VARS) SIGNOFF_OUT=$(METAL_SIGNOFF_OUT)

signoff-compact:
	$(MAKE) metal-design metal-synth
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS) --out $(COMPACT_SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	  > $(COMPACT_SIGNOFF_OUT).log 2>&1 || { tail -40 $(COMPACT_SIGNOFF_OUT).log; exit 1; }
	tail -40 $(COMPACT_SIGNOFF_OUT).log
	$(MAKE) clock-report $(COMPACT_VARS) CLOCK_SPEF_DIR=$(COMPACT_SIGNOFF_OUT)/parasitics
	$(MAKE) own-checks $(COMPACT_VARS) SIGNOFF_OUT=$(COMPACT_SIGNOFF_OUT) OWN_CHECKS='$(COMPACT_OWN_CHECKS)'
	$(MAKE) worst-paths $(COMPACT_VARS) SIGNOFF_OUT=$(COMPACT_SIGNOFF_OUT)

signoff-quick: $(RESULTS)/6_final.def $(RESULTS)/6_final.gds
	signoff run signoff/$(DESIGN).toml -D layout=$(RESULTS) -j $(SIGNOFF_JOBS) \
	  --only slack,electrical --out $(BUILD_ROOT)/signoff_quick

eco-signoff-quick: $(ECO_RESULTS)/6_final.gds
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only frozen,goals,slack,electrical --out $(BUILD_ROOT)/signoff_eco_quick

grade-signoff-quick: $(GRADE_RESULTS)/6_final.gds $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) --only frozen,slack,electrical --out $(BUILD_ROOT)/signoff_grade_quick

lp-signoff-quick: $(LP_RESULTS)/6_final.gds $(LP_DESIGN)
	signoff run $(LP_CONFIG) -j $(SIGNOFF_JOBS) --only frozen,slack,electrical --out $(BUILD_ROOT)/signoff_lp_quick

spare-signoff-quick: $(SPARE_RESULTS)/6_final.gds $(LP_DESIGN)
	signoff run $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) --only frozen,slack,electrical --out $(BUILD_ROOT)/signoff_spare_quick

metal-signoff-quick: $(METAL_RESULTS)/6_final.gds $(METAL_DESIGN)
	signoff run $(METAL_CONFIG) -j $(SIGNOFF_JOBS) --only frozen,goals,slack,electrical --out $(BUILD_ROOT)/signoff_metal_quick

compact-signoff-quick: $(COMPACT_RESULTS)/6_final.gds
	$(MAKE) metal-design metal-synth
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS) --only goals,slack,electrical --out $(BUILD_ROOT)/signoff_compact_quick

.PHONY: all-layouts signoff-all signoff-base signoff-eco signoff-grade signoff-lp signoff-spare signoff-quick eco-signoff-quick \
        grade-signoff-quick lp-signoff-quick spare-signoff-quick signoff-metal metal-signoff-quick signoff-compact compact-signoff-quick

# ============================================================================
# Release
# ============================================================================
# The release run: from a clean checkout and an emptied build, the seven
# layouts to GDS. The final DEF, GDS and netlist of releases 1.1, 1.3 and
# 1.4 must equal the files that run R43 signed off (runs/release_files.tsv),
# whose sign-off stands while the sign-off command, the kit and their
# sign-off configurations and constraints are R43's too. The base, release
# 1.5, the grade and release 1.6 are then signed off two at a time, releases
# 1.6 and 1.5 first, each with the clock report, the own checks (lane
# report included), the worst-path report and its peak memory; on a tool,
# kit or configuration difference all seven are. The hand-off views of
# releases 1.6 and 1.5 and of the grade are written from their layouts with
# their read check and their comparison with flat timing, release 1.6's
# pins are held to release 1.5's abstract, and its chain table in the
# integration notes to its scan flush check's. Any failure or missing file
# stops it.
RELEASE_OUT     = $(BUILD_ROOT)/signoff_release_base
ECO_RELEASE_OUT = $(BUILD_ROOT)/signoff_release
GRADE_RELEASE_OUT = $(BUILD_ROOT)/signoff_release_1100
LP_RELEASE_OUT  = $(BUILD_ROOT)/signoff_release_lp
SPARE_RELEASE_OUT = $(BUILD_ROOT)/signoff_release_spare
METAL_RELEASE_OUT = $(BUILD_ROOT)/signoff_release_metal
COMPACT_RELEASE_OUT = $(BUILD_ROOT)/signoff_release_compact
RELEASE_LOG     = $(BUILD_ROOT)/release.txt
RELEASE_SIDE    = $(SIGNOFF_SIDE)
PEAK_MEMORY     = python3 scripts/peak_memory.py

# Files whose change since R43 voids the sign-off of releases 1.1, 1.3 and
# 1.4 that R43 made. Comments and blank lines are read by no tool, so a
# change to them alone leaves that sign-off standing.
R43_COMMIT      = $(shell sed -n 's/^source\tcommit\t\([0-9a-f]*\).*/\1/p' $(RELEASE_HASHES_TABLE))
R43_SIGNOFF_FILES = signoff/$(DESIGN)_eco.toml signoff/$(DESIGN)_lp.toml signoff/$(DESIGN)_lp.limits.toml \
                  signoff/$(DESIGN)_spare.toml signoff/$(DESIGN)_spare.limits.toml signoff/$(DESIGN).limits.toml \
                  constraints design.json

RELEASE_SETTINGS_DIFF = $(BUILD_ROOT)/release_settings.diff

# Failing twin: one changed setting line added to the diff since R43
release-settings-bad:
	{ cat $(RELEASE_SETTINGS_DIFF); printf '%s\n' '--- a/constraints/func.sdc' '+++ b/constraints/func.sdc' '@@ -1 +1 @@' \
	  '-set_max_delay 1000.0 -from [get_clocks ring_clk]' '+set_max_delay 999.0 -from [get_clocks ring_clk]'; } \
	  | python3 scripts/setting_changes.py > $(BUILD_ROOT)/release_settings_bad.txt \
	  && { echo "FAIL release-settings-bad: a changed setting was not seen"; exit 1; } || true
	grep -q "^b/constraints/func.sdc: +set_max_delay 999.0" $(BUILD_ROOT)/release_settings_bad.txt \
	  || { echo "FAIL release-settings-bad: the changed line is not reported"; exit 1; }
	@echo "release-settings-bad: the check failed as expected"

# Sign-offs of a release run: four, or all seven when R43's no longer stand
RELEASE_SIGNOFFS = release-compact release-metal release-grade release-base
RELEASE_SIGNOFFS_ALL = release-compact release-metal release-spare release-lp release-eco release-grade release-base

release:
	@test -z "$$(git status --porcelain)" || { git status --short; echo "FAIL release: the checkout is not clean"; exit 1; }
	rm -rf $(ALL_BUILDS) $(RELEASE_OUT) $(ECO_RELEASE_OUT) $(GRADE_RELEASE_OUT) $(LP_RELEASE_OUT) $(SPARE_RELEASE_OUT) \
	  $(METAL_RELEASE_OUT) $(COMPACT_RELEASE_OUT) $(RELEASE_HASHES_OUT) $(RELEASE_HASHES_SIGNOFF) $(RELEASE_HASHES_BAD)
	@mkdir -p $(BUILD_ROOT)
	echo "release of commit $$(git rev-parse --short HEAD), started $$(date -u '+%Y-%m-%d %H:%M UTC')" > $(RELEASE_LOG)
	$(MAKE) all-layouts
	$(MAKE) release-hashes
	$(MAKE) release-hashes-bad 2>&1 | tee $(BUILD_ROOT)/release_hashes_bad.out
	git diff -U0 $(R43_COMMIT) HEAD -- $(R43_SIGNOFF_FILES) > $(RELEASE_SETTINGS_DIFF)
	python3 scripts/setting_changes.py < $(RELEASE_SETTINGS_DIFF) \
	  || { echo "sign-off configurations or constraints changed since $(R43_COMMIT)" | tee -a $(RELEASE_HASHES_SIGNOFF); }
	$(MAKE) release-settings-bad
	if test -e $(RELEASE_HASHES_SIGNOFF); then \
	  echo "R43's sign-off of releases 1.1, 1.3 and 1.4 does not stand: all seven are signed off"; \
	  $(MAKE) -j $(RELEASE_SIDE) $(RELEASE_SIGNOFFS_ALL); \
	else \
	  $(MAKE) -j $(RELEASE_SIDE) $(RELEASE_SIGNOFFS); \
	fi
	$(MAKE) -j 2 release-handoff-compact release-handoff-metal
	$(MAKE) pin-order pin-order-bad $(COMPACT_VARS)
	$(MAKE) release-handoff-grade
	echo "releases 1.1, 1.3 and 1.4 against R43's files (runs/release_files.tsv):" >> $(RELEASE_LOG)
	cat $(RELEASE_HASHES_OUT) >> $(RELEASE_LOG)
	grep "^release-hashes-bad" $(BUILD_ROOT)/release_hashes_bad.out >> $(RELEASE_LOG)
	if test -e $(RELEASE_HASHES_SIGNOFF); then cat $(RELEASE_HASHES_SIGNOFF) >> $(RELEASE_LOG); \
	  for out in $(ECO_RELEASE_OUT) $(LP_RELEASE_OUT) $(SPARE_RELEASE_OUT); do \
	    grep "^SIGNOFF" $$out.log >> $(RELEASE_LOG); cat $$out.memory >> $(RELEASE_LOG); done; \
	else echo "sign-off of releases 1.1, 1.3 and 1.4: R43's stands" >> $(RELEASE_LOG); fi
	echo "base (release 1.0 layout, signoff/$(DESIGN).toml):" >> $(RELEASE_LOG)
	grep "^SIGNOFF" $(RELEASE_OUT).log >> $(RELEASE_LOG)
	cat $(RELEASE_OUT).memory >> $(RELEASE_LOG)
	cat $(CHECKS)/own_checks.txt >> $(RELEASE_LOG)
	echo "release 1.2, the 1.1 GHz grade ($(GRADE_CONFIG), --release):" >> $(RELEASE_LOG)
	grep "^SIGNOFF" $(GRADE_RELEASE_OUT).log >> $(RELEASE_LOG)
	cat $(GRADE_RELEASE_OUT).memory >> $(RELEASE_LOG)
	cat $(GRADE_CHECKS)/own_checks.txt >> $(RELEASE_LOG)
	cat $(FLOW_BUILD)/handoff_1100/manifest.txt >> $(RELEASE_LOG)
	echo "release 1.5, metal-only change ($(METAL_CONFIG), --release):" >> $(RELEASE_LOG)
	grep "^SIGNOFF" $(METAL_RELEASE_OUT).log >> $(RELEASE_LOG)
	cat $(METAL_RELEASE_OUT).memory >> $(RELEASE_LOG)
	cat $(METAL_CHECKS)/own_checks.txt >> $(RELEASE_LOG)
	cat $(FLOW_BUILD)/handoff_metal/manifest.txt >> $(RELEASE_LOG)
	cat $(FLOW_BUILD)/handoff_metal/$(DESIGN)_*_reset_arcs.tsv >> $(RELEASE_LOG)
	echo "release 1.6, compact outline ($(COMPACT_CONFIG), --release):" >> $(RELEASE_LOG)
	grep "^SIGNOFF" $(COMPACT_RELEASE_OUT).log >> $(RELEASE_LOG)
	cat $(COMPACT_RELEASE_OUT).memory >> $(RELEASE_LOG)
	cat $(COMPACT_CHECKS)/own_checks.txt >> $(RELEASE_LOG)
	grep -v "^PASS " $(COMPACT_CHECKS)/pin_order/check.txt >> $(RELEASE_LOG)
	tail -n 1 $(COMPACT_CHECKS)/chain_notes/check.txt >> $(RELEASE_LOG)
	cat $(FLOW_BUILD)/handoff_compact/manifest.txt >> $(RELEASE_LOG)
	cat $(FLOW_BUILD)/handoff_compact/$(DESIGN)_*_reset_arcs.tsv >> $(RELEASE_LOG)
	echo "release ended $$(date -u '+%Y-%m-%d %H:%M UTC')" >> $(RELEASE_LOG)
	cat $(RELEASE_LOG)

release-base:
	$(PEAK_MEMORY) --name base --out $(RELEASE_OUT).memory -- \
	  signoff run signoff/$(DESIGN).toml -D layout=$(RESULTS) -j $(SIGNOFF_JOBS) --out $(RELEASE_OUT) \
	  > $(RELEASE_OUT).log 2>&1 || { tail -40 $(RELEASE_OUT).log; exit 1; }
	tail -40 $(RELEASE_OUT).log
	grep -q "^SIGNOFF PASS" $(RELEASE_OUT).log
	$(MAKE) clock-report CLOCK_SPEF_DIR=$(RELEASE_OUT)/parasitics
	$(MAKE) own-checks SIGNOFF_OUT=$(RELEASE_OUT)
	$(MAKE) worst-paths SIGNOFF_OUT=$(RELEASE_OUT)

release-eco:
	$(MAKE) eco-final
	$(PEAK_MEMORY) --name release_1.1 --out $(ECO_RELEASE_OUT).memory -- \
	  signoff run $(ECO_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(ECO_RELEASE_OUT) \
	  > $(ECO_RELEASE_OUT).log 2>&1 || { tail -40 $(ECO_RELEASE_OUT).log; exit 1; }
	tail -40 $(ECO_RELEASE_OUT).log
	grep -q "^SIGNOFF PASS" $(ECO_RELEASE_OUT).log
	$(MAKE) clock-report $(ECO_VARS) CLOCK_SPEF_DIR=$(ECO_RELEASE_OUT)/parasitics
	$(MAKE) own-checks $(ECO_VARS) SIGNOFF_OUT=$(ECO_RELEASE_OUT)
	$(MAKE) worst-paths $(ECO_VARS) SIGNOFF_OUT=$(ECO_RELEASE_OUT)

release-grade:
	$(MAKE) grade-design
	$(PEAK_MEMORY) --name grade --out $(GRADE_RELEASE_OUT).memory -- \
	  signoff run $(GRADE_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(GRADE_RELEASE_OUT) \
	  > $(GRADE_RELEASE_OUT).log 2>&1 || { tail -40 $(GRADE_RELEASE_OUT).log; exit 1; }
	tail -40 $(GRADE_RELEASE_OUT).log
	grep -q "^SIGNOFF PASS" $(GRADE_RELEASE_OUT).log
	$(MAKE) clock-report $(GRADE_VARS) CLOCK_SPEF_DIR=$(GRADE_RELEASE_OUT)/parasitics
	$(MAKE) own-checks $(GRADE_VARS) SIGNOFF_OUT=$(GRADE_RELEASE_OUT)
	$(MAKE) worst-paths $(GRADE_VARS) SIGNOFF_OUT=$(GRADE_RELEASE_OUT)
	$(MAKE) failing-endpoints $(GRADE_VARS) SIGNOFF_OUT=$(GRADE_RELEASE_OUT)

release-lp:
	$(MAKE) lp-design
	$(PEAK_MEMORY) --name release_1.3 --out $(LP_RELEASE_OUT).memory -- \
	  signoff run $(LP_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(LP_RELEASE_OUT) \
	  > $(LP_RELEASE_OUT).log 2>&1 || { tail -40 $(LP_RELEASE_OUT).log; exit 1; }
	tail -40 $(LP_RELEASE_OUT).log
	grep -q "^SIGNOFF PASS" $(LP_RELEASE_OUT).log
	$(MAKE) clock-report $(LP_VARS) CLOCK_SPEF_DIR=$(LP_RELEASE_OUT)/parasitics
	$(MAKE) own-checks $(LP_VARS) SIGNOFF_OUT=$(LP_RELEASE_OUT) OWN_CHECKS='$(LP_OWN_CHECKS)'
	$(MAKE) worst-paths $(LP_VARS) SIGNOFF_OUT=$(LP_RELEASE_OUT)

release-spare:
	$(MAKE) lp-design
	$(PEAK_MEMORY) --name release_1.4 --out $(SPARE_RELEASE_OUT).memory -- \
	  signoff run $(SPARE_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(SPARE_RELEASE_OUT) \
	  > $(SPARE_RELEASE_OUT).log 2>&1 || { tail -40 $(SPARE_RELEASE_OUT).log; exit 1; }
	tail -40 $(SPARE_RELEASE_OUT).log
	grep -q "^SIGNOFF PASS" $(SPARE_RELEASE_OUT).log
	$(MAKE) clock-report $(SPARE_VARS) CLOCK_SPEF_DIR=$(SPARE_RELEASE_OUT)/parasitics
	$(MAKE) own-checks $(SPARE_VARS) SIGNOFF_OUT=$(SPARE_RELEASE_OUT) OWN_CHECKS='$(SPARE_OWN_CHECKS)'
	$(MAKE) worst-paths $(SPARE_VARS) SIGNOFF_OUT=$(SPARE_RELEASE_OUT)

release-metal:
	$(MAKE) metal-design metal-synth
	$(PEAK_MEMORY) --name release_1.5 --out $(METAL_RELEASE_OUT).memory -- \
	  signoff run $(METAL_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(METAL_RELEASE_OUT) \
	  > $(METAL_RELEASE_OUT).log 2>&1 || { tail -40 $(METAL_RELEASE_OUT).log; exit 1; }
	tail -40 $(METAL_RELEASE_OUT).log
	grep -q "^SIGNOFF PASS" $(METAL_RELEASE_OUT).log
	$(MAKE) clock-report $(METAL_VARS) CLOCK_SPEF_DIR=$(METAL_RELEASE_OUT)/parasitics
	$(MAKE) own-checks $(METAL_VARS) SIGNOFF_OUT=$(METAL_RELEASE_OUT) OWN_CHECKS='$(METAL_OWN_CHECKS)'
	$(MAKE) worst-paths $(METAL_VARS) SIGNOFF_OUT=$(METAL_RELEASE_OUT)

release-compact:
	$(MAKE) metal-design metal-synth
	$(PEAK_MEMORY) --name release_1.6 --out $(COMPACT_RELEASE_OUT).memory -- \
	  signoff run $(COMPACT_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(COMPACT_RELEASE_OUT) \
	  > $(COMPACT_RELEASE_OUT).log 2>&1 || { tail -40 $(COMPACT_RELEASE_OUT).log; exit 1; }
	tail -40 $(COMPACT_RELEASE_OUT).log
	grep -q "^SIGNOFF PASS" $(COMPACT_RELEASE_OUT).log
	$(MAKE) clock-report $(COMPACT_VARS) CLOCK_SPEF_DIR=$(COMPACT_RELEASE_OUT)/parasitics
	$(MAKE) own-checks $(COMPACT_VARS) SIGNOFF_OUT=$(COMPACT_RELEASE_OUT) OWN_CHECKS='$(COMPACT_OWN_CHECKS)'
	$(MAKE) worst-paths $(COMPACT_VARS) SIGNOFF_OUT=$(COMPACT_RELEASE_OUT)

# The hand-off of each release from its own layout and sign-off, with the
# read check and the comparison of its timing models with flat timing. A
# failing own check stops the release unless tb/pending lists it under
# the key given here, and the release log then names it as a listed miss.
define listed_miss
	if $(MAKE) $(2); then echo "PASS $(1)" >> $(RELEASE_LOG); \
	elif grep -q "^$(1) " tb/pending; then echo "FAIL $(1), a listed miss of tb/pending" >> $(RELEASE_LOG); \
	else echo "FAIL $(1)" >> $(RELEASE_LOG); exit 1; fi
endef

release-handoff-eco:
	$(MAKE) handoff $(ECO_VARS) SIGNOFF_OUT=$(ECO_RELEASE_OUT)
	$(call listed_miss,handoff-check-eco,handoff-check $(ECO_VARS) SIGNOFF_OUT=$(ECO_RELEASE_OUT))
	$(call listed_miss,handoff-models-eco,handoff-models $(ECO_VARS) SIGNOFF_OUT=$(ECO_RELEASE_OUT))
	$(MAKE) handoff-models-bad $(ECO_VARS) SIGNOFF_OUT=$(ECO_RELEASE_OUT)

# The grade's listed model miss (tb/pending, handoff-models-1100)
GRADE_MODEL_LISTED = ring_in_valid input_setup ring_clk

release-handoff-grade:
	$(MAKE) handoff $(GRADE_VARS) SIGNOFF_OUT=$(GRADE_RELEASE_OUT)
	$(call listed_miss,handoff-check-1100,handoff-check $(GRADE_VARS) SIGNOFF_OUT=$(GRADE_RELEASE_OUT))
	$(call listed_miss,handoff-models-1100,handoff-models $(GRADE_VARS) SIGNOFF_OUT=$(GRADE_RELEASE_OUT))
	$(MAKE) handoff-models-bad $(GRADE_VARS) SIGNOFF_OUT=$(GRADE_RELEASE_OUT) MODEL_LISTED='$(GRADE_MODEL_LISTED)'

release-handoff-lp:
	$(MAKE) handoff $(LP_VARS) SIGNOFF_OUT=$(LP_RELEASE_OUT)
	$(call listed_miss,handoff-check-lp,handoff-check $(LP_VARS) SIGNOFF_OUT=$(LP_RELEASE_OUT))
	$(call listed_miss,handoff-models-lp,handoff-models $(LP_VARS) SIGNOFF_OUT=$(LP_RELEASE_OUT))
	$(MAKE) handoff-models-bad $(LP_VARS) SIGNOFF_OUT=$(LP_RELEASE_OUT)

release-handoff-spare:
	$(MAKE) handoff $(SPARE_VARS) $(SPARE_HANDOFF_VARS) SIGNOFF_OUT=$(SPARE_RELEASE_OUT)
	$(call listed_miss,handoff-check-spare,handoff-check $(SPARE_VARS) $(SPARE_HANDOFF_VARS) SIGNOFF_OUT=$(SPARE_RELEASE_OUT))
	$(call listed_miss,handoff-models-spare,handoff-models $(SPARE_VARS) $(SPARE_HANDOFF_VARS) SIGNOFF_OUT=$(SPARE_RELEASE_OUT))
	$(MAKE) handoff-models-bad $(SPARE_VARS) $(SPARE_HANDOFF_VARS) SIGNOFF_OUT=$(SPARE_RELEASE_OUT)
	$(MAKE) $(SPARE_RESET_TWIN) $(SPARE_VARS) $(SPARE_HANDOFF_VARS) SIGNOFF_OUT=$(SPARE_RELEASE_OUT)

release-handoff-metal:
	$(MAKE) handoff $(METAL_VARS) $(METAL_HANDOFF_VARS) SIGNOFF_OUT=$(METAL_RELEASE_OUT)
	$(call listed_miss,handoff-check-metal,handoff-check $(METAL_VARS) $(METAL_HANDOFF_VARS) SIGNOFF_OUT=$(METAL_RELEASE_OUT))
	$(call listed_miss,handoff-models-metal,handoff-models $(METAL_VARS) $(METAL_HANDOFF_VARS) SIGNOFF_OUT=$(METAL_RELEASE_OUT))
	$(MAKE) handoff-models-bad $(METAL_VARS) $(METAL_HANDOFF_VARS) SIGNOFF_OUT=$(METAL_RELEASE_OUT)
	$(MAKE) $(SPARE_RESET_TWIN) $(METAL_VARS) $(METAL_HANDOFF_VARS) SIGNOFF_OUT=$(METAL_RELEASE_OUT)

release-handoff-compact:
	$(MAKE) handoff $(COMPACT_VARS) $(COMPACT_HANDOFF_VARS) SIGNOFF_OUT=$(COMPACT_RELEASE_OUT)
	$(call listed_miss,handoff-check-compact,handoff-check $(COMPACT_VARS) $(COMPACT_HANDOFF_VARS) SIGNOFF_OUT=$(COMPACT_RELEASE_OUT))
	$(call listed_miss,handoff-models-compact,handoff-models $(COMPACT_VARS) $(COMPACT_HANDOFF_VARS) SIGNOFF_OUT=$(COMPACT_RELEASE_OUT))
	$(MAKE) handoff-models-bad $(COMPACT_VARS) $(COMPACT_HANDOFF_VARS) SIGNOFF_OUT=$(COMPACT_RELEASE_OUT)
	$(MAKE) $(SPARE_RESET_TWIN) $(COMPACT_VARS) $(COMPACT_HANDOFF_VARS) SIGNOFF_OUT=$(COMPACT_RELEASE_OUT)
	$(MAKE) chain-notes chain-notes-bad $(COMPACT_VARS)

.PHONY: release release-settings-bad release-base release-eco release-grade release-lp release-spare release-metal release-compact release-handoff-eco \
        release-handoff-grade release-handoff-lp release-handoff-spare release-handoff-metal release-handoff-compact

# ============================================================================
# Release 1.2: the 1.1 GHz grade
# ============================================================================
# The grade lays out the release 1.1 RTL anew at 909 ps in release 1.1's
# outline (tools/release_grade.mk). Its starting point is the release 1.1
# layout timed with the grade's constraints on release 1.1's sign-off
# parasitics (ECO_SIGNOFF_OUT names another sign-off of it).
grade-start:
	$(MAKE) failing-endpoints $(ECO_VARS) SDC_DIR=$(GRADE_SDC_DIR) CHECKS=$(GRADE_CHECKS)/start \
	  SIGNOFF_OUT=$(firstword $(wildcard $(ECO_RELEASE_OUT) $(ECO_SIGNOFF_OUT)))

# The grade's abstract, or release 1.3's with NEW_LEF and ABSTRACT_DIR
# set, against release 1.1's: the same outline and every pin, supply pins
# included, on the same layer at the same place. The failing twin moves one
# lane pin by one M4 track.
RELEASE_LEF     = $(FLOW_BUILD)/handoff/$(DESIGN).lef
GRADE_LEF       = $(FLOW_BUILD)/handoff_1100/$(DESIGN).lef
LP_LEF          = $(FLOW_BUILD)/handoff_lp/$(DESIGN).lef
SPARE_LEF       = $(FLOW_BUILD)/handoff_spare/$(DESIGN).lef
METAL_LEF       = $(FLOW_BUILD)/handoff_metal/$(DESIGN).lef
NEW_LEF         = $(GRADE_LEF)
ABSTRACT_DIR    = $(GRADE_CHECKS)/abstract

abstract-compare:
	@mkdir -p $(ABSTRACT_DIR)
	python3 scripts/abstract_compare.py --macro $(DESIGN) $(RELEASE_LEF) $(NEW_LEF) > $(ABSTRACT_DIR)/compare.txt 2>&1 \
	  || { cat $(ABSTRACT_DIR)/compare.txt; exit 1; }
	cat $(ABSTRACT_DIR)/compare.txt

abstract-compare-bad:
	@mkdir -p $(ABSTRACT_DIR)
	python3 scripts/break_lef.py $(NEW_LEF) $(ABSTRACT_DIR)/broken.lef --pin 'orxa_i[3]' --shift-um 0.192
	if python3 scripts/abstract_compare.py --macro $(DESIGN) $(RELEASE_LEF) $(ABSTRACT_DIR)/broken.lef \
	     > $(ABSTRACT_DIR)/broken.txt 2>&1; then \
	  echo "abstract-compare-bad: the check passed a moved pin"; exit 1; fi
	cat $(ABSTRACT_DIR)/broken.txt
	grep -q "^FAIL pin orxa_i\[3\]: " $(ABSTRACT_DIR)/broken.txt || { echo "abstract-compare-bad: no failure on orxa_i[3]"; exit 1; }
	[ $$(grep -c "^FAIL" $(ABSTRACT_DIR)/broken.txt) -eq 1 ] || { echo "abstract-compare-bad: other differences too"; exit 1; }
	@echo "abstract-compare-bad: the check failed as expected"

.PHONY: grade-start abstract-compare abstract-compare-bad

# ============================================================================
# Release 1.3: SRAM clock gating
# ============================================================================
# Release 1.3 lays out the release 1.1 RTL with one clock gate per SRAM clock
# pin anew at 1,000 ps in release 1.1's outline (tools/release_lp.mk). Its
# own checks add the floorplan band, the clock report's failing twin and the
# bench checks of the SRAM clock gates to those of the other layouts.
LP_OWN_CHECKS   = $(OWN_CHECKS) check-floorplan clock-report-bad lp-bench clock-check-final

# The macro clock check on the final netlist that the scan flush reads
clock-check-final: $(CHECK_LAYOUT)/6_final.v
	$(MAKE) lp-clock-check-netlist NETLIST=$<

.PHONY: clock-check-final

# ============================================================================
# Release 1.4: spare cells
# ============================================================================
# Release 1.4 lays out release 1.3's netlist with spare modules in release
# 1.1's outline (tools/release_spare.mk). Its own checks are release 1.3's
# on its layout, with the SRAM clock bench in a folder of its own, and the
# spare census with its twin. Its hand-off views carry reset-pin arcs that
# include the capture clock's insertion (SPARE_HANDOFF_VARS).
SPARE_BENCH       = $(BUILD_ROOT)/spare_bench
SPARE_PREFIX_NAME = spare_
SPARE_OWN_CHECKS  = $(OWN_CHECKS) check-floorplan clock-report-bad clock-check-final spare-census spare-census-bad
SPARE_HANDOFF_VARS = RESET_ARCS=1
SPARE_RESET_TWIN  = handoff-models-reset-twins

# ============================================================================
# Release 1.5: metal-only change from the spares
# ============================================================================
# Release 1.5 changes release 1.4's final layout by connections and wires
# alone (tools/release_spare_metal.mk). Its own checks are release 1.4's on
# its layout, the floorplan check reading release 1.4's floorplan and
# placement, which release 1.5 keeps, with the spare census taking the
# spares used from the patch's table, and the wiring comparison with
# release 1.4 and the mask list, each with its twin. Its hand-off package
# is release 1.4's, written so that it is the same byte for byte from the
# same commit, with the mask list and the table of spares used.
METAL_BENCH       = $(BUILD_ROOT)/metal_bench
METAL_OWN_CHECKS  = $(SPARE_OWN_CHECKS) metal-mask-list mask-list-bad metal-wiring metal-wiring-bad
METAL_HANDOFF_VARS = RESET_ARCS=1 HANDOFF_REPRODUCIBLE=1 \
                   HANDOFF_EXTRA='$(METAL_RESULTS)/spares_used.tsv $(METAL_CHECKS)/mask_list/mask_list.tsv'

# ============================================================================
# Release 1.6: the compact outline
# ============================================================================
# Release 1.6 lays out release 1.5's netlist anew with release 1.4's spare
# modules in an outline a fifth smaller (tools/release_compact.mk). Its own
# checks are release 1.4's on its layout, with its own utilization bounds
# and a twin of them, and the spare census with every spare unused. Its
# hand-off package is written as release 1.5's, the same byte for byte
# from the same commit. Its pins are held to release 1.5's abstract by
# edge, layer and order, and the integration notes' chain table to the
# scan flush check's.
COMPACT_OWN_CHECKS = $(OWN_CHECKS) check-floorplan check-floorplan-utilization-bad clock-report-bad clock-check-final \
                     spare-census spare-census-bad
COMPACT_HANDOFF_VARS = RESET_ARCS=1 HANDOFF_REPRODUCIBLE=1

# ============================================================================
# Testbench, model and other checks
# ============================================================================
# The simulator's runs come from tools/sim.mk and the own checks from
# tools/own_checks.mk. The reference model writes the vectors.
vectors:
	python3 model/gen_cases.py

check-vectors:
	python3 model/gen_cases.py --check

.PHONY: vectors check-vectors

# ============================================================================
# Continuous integration
# ============================================================================
# The function checks of the sign-off command on the RTL and the bench, of
# the base and of the patched copies of the releases, release 1.5's lock and
# design checks with its refusal tests run alone on the simulator, release
# 1.6's lock and design checks, the placements of releases 1.4 and 1.6 with
# their checks, then the base's layout flow to placement with its checks
CI_FUNCTION_CHECKS = lock,design,bench,mutants,coverage
# The grade's RTL is release 1.1's with the run flags' mend, whose mutants
# and coverage run on release 1.1's and on the delivered 1.0 GHz RTL; its
# bench runs at the grade's 908 ps
CI_GRADE_CHECKS    = lock,design,bench
# Release 1.3's and 1.4's RTL is frozen, and its patches are part of the
# delivered RTL of releases 1.5 and 1.6, whose bench, mutants and coverage
# run in full
CI_FROZEN_CHECKS   = lock,design

ci:
	$(MAKE) check-vectors
	signoff run signoff/$(DESIGN).toml --only $(CI_FUNCTION_CHECKS) -j 8 --out build/signoff_function
	$(MAKE) eco-src
	signoff run $(ECO_CONFIG) --only $(CI_FUNCTION_CHECKS) -j 8 --out build/signoff_function_eco
	$(MAKE) grade-design
	signoff run $(GRADE_CONFIG) --only $(CI_GRADE_CHECKS) -j 8 --out build/signoff_function_1100
	$(MAKE) lp-design
	signoff run $(LP_CONFIG) --only $(CI_FROZEN_CHECKS) -j 8 --out build/signoff_function_lp
	$(MAKE) lp-bench
	signoff run $(SPARE_CONFIG) --only $(CI_FROZEN_CHECKS) -j 8 --out build/signoff_function_spare
	$(MAKE) metal-design
	signoff run $(METAL_CONFIG) --only $(CI_FUNCTION_CHECKS) -j 8 --out build/signoff_function_metal
	$(MAKE) metal-synth
	signoff run $(COMPACT_CONFIG) --only lock,design -j 8 --out build/signoff_function_compact
	$(MAKE) ci-spare
	$(MAKE) ci-compact
	$(MAKE) ci-flow

# Release 1.4's layout flow through placement, its floorplan targets and
# the spare census of the placed design, each with its twin
ci-spare:
	$(MAKE) spare-place
	$(MAKE) spare-check-floorplan spare-check-floorplan-bad
	$(MAKE) spare-census-placed $(SPARE_VARS)
	$(MAKE) spare-census-bad $(SPARE_VARS) SPARE_BAD_STAGE=3_place

# Release 1.6's layout flow through placement, with its floorplan targets
# at its own utilization bounds, each with its twin
ci-compact:
	$(MAKE) compact-place
	$(MAKE) compact-check-floorplan compact-check-floorplan-bad compact-check-floorplan-utilization-bad

.PHONY: ci ci-spare ci-compact
