# ============================================================================
# checks.mk : lane report, layout targets and the project's own checks
# ============================================================================

CHECK_OPENROAD = $(CHECK_TIMEOUT) openroad -no_init -threads $(CHECK_THREADS) -exit
CHECK_LEFS     = $(LAYOUT_LEFS)

# Each corner's Liberty is one file for every group and threshold
# voltage (the oldest release where the kit holds two) and the SRAMs'
# single view
corner_libs    = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,L R SL,\
                   $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_*.lib*))))) \
                 $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# ============================================================================
# Lane report
# ============================================================================
LANE_DIR       = $(CHECKS)/lanes
LANE_CORNERS   = SS TT FF
ROUTED_STAGE   = $(firstword $(foreach stage,6_final 5_route,$(if $(wildcard $(RESULTS)/$(stage).odb),$(stage))))
CTS_STAGE      = $(firstword $(foreach stage,4_cts 4_1_cts,$(if $(wildcard $(RESULTS)/$(stage).odb),$(stage))))

# Sign-off leaves one SPEF per corner under its output folder. The newest
# of all its folders is taken, unless SIGNOFF_OUT names one.
SIGNOFF_OUT    = $(BUILD_ROOT)/signoff*
find_spef      = $$(find $(SIGNOFF_OUT) -path '*/parasitics/*' -name '*.spef' 2>/dev/null \
                   | grep -E "(^|[/_.])$(1)[._]" | xargs -r ls -t | head -n 1)

# The estimate lays clock wires where the flow does
CLOCK_WIRE_LAYERS = $(shell sed -n 's/^export  *CLOCK_WIRE_LAYERS *= *//p' flow/config.mk)

# $(1) corner, $(2) result folder, then the design and parasitics settings
define lane_corner
	CORNER=$(1) LIBS='$(call corner_libs,$(1))' LEFS='$(CHECK_LEFS)' SDC=$(PROJECT)/constraints/func.sdc \
	  PLATFORM_DIR=$(PLATFORM_DIR) RESULT=$(2)/$(1).tsv DETAIL=$(2)/$(1)_pins.tsv $(3) \
	  $(CHECK_OPENROAD) scripts/lane_report.tcl > $(2)/$(1).log 2>&1 \
	  || { grep -E "FAIL|rror" $(2)/$(1).log | tail -n 5; echo "FAIL $(1): the timing run stopped"; exit 1; }
	! grep -E "WARNING STA-[0-9]+ .*(not found|spef)" $(2)/$(1).log
endef

# The routed netlist is read from its DEF. Read from Verilog, the flat
# names keep their escaped slashes and match none of the SPEF's names.
lane-report:
	@test -n "$(ROUTED_STAGE)" || { echo "FAIL lane-report: no routed layout (6_final or 5_route) in $(RESULTS)"; exit 1; }
	$(MAKE) --no-print-directory $(CHECK_LAYOUT)/$(ROUTED_STAGE).def
	@mkdir -p $(LANE_DIR)/routed
	rm -f $(LANE_DIR)/routed/*.tsv
	for corner in $(LANE_CORNERS); do \
	  spef=$(call find_spef,$$corner); \
	  test -n "$$spef" || { echo "FAIL lane-report: no $$corner SPEF from sign-off under $(BUILD_ROOT)/signoff*"; exit 1; }; \
	  test "$$spef" -nt $(RESULTS)/$(ROUTED_STAGE).odb || { echo "FAIL lane-report: $$spef is older than the layout"; exit 1; }; \
	  echo "$$corner: $$spef"; \
	  $(MAKE) --no-print-directory lane-corner CORNER=$$corner LANE_OUT=$(LANE_DIR)/routed \
	    LANE_DESIGN="DEF=$(CHECK_LAYOUT)/$(ROUTED_STAGE).def SPEF=$$spef" || exit 1; \
	done
	python3 scripts/lane_table.py --report $(LANE_DIR)/lane_report.rpt \
	  --title "Lane and clock tree report: $(ROUTED_STAGE), extracted parasitics from sign-off" \
	  $(foreach corner,$(LANE_CORNERS),$(corner)=$(LANE_DIR)/routed/$(corner).tsv)

lane-corner:
	$(call lane_corner,$(CORNER),$(LANE_OUT),$(LANE_DESIGN))

# The clock-tree stage with parasitics estimated from placement. It tells
# how the tree is heading and is not the lane report.
lane-estimate:
	@test -n "$(CTS_STAGE)" || { echo "FAIL lane-estimate: no clock-tree stage in $(RESULTS)"; exit 1; }
	$(MAKE) --no-print-directory $(CHECK_LAYOUT)/$(CTS_STAGE).def
	@mkdir -p $(LANE_DIR)/estimate
	rm -f $(LANE_DIR)/estimate/*.tsv
	for corner in $(LANE_CORNERS); do \
	  $(MAKE) --no-print-directory lane-corner CORNER=$$corner LANE_OUT=$(LANE_DIR)/estimate \
	    LANE_DESIGN="DEF=$(CHECK_LAYOUT)/$(CTS_STAGE).def ESTIMATE=1 CLOCK_WIRE_LAYERS='$(CLOCK_WIRE_LAYERS)'" \
	    || exit 1; \
	done
	python3 scripts/lane_table.py --report $(LANE_DIR)/lane_estimate.rpt \
	  --title "ESTIMATE, not the lane report: $(CTS_STAGE), parasitics estimated from placement" \
	  $(foreach corner,$(LANE_CORNERS),$(corner)=$(LANE_DIR)/estimate/$(corner).tsv)

# The clock-tree stage read with a SPEF in which the wire of orxb_i[7]
# carries two thousand times its capacitance. Lane B's spread must fail.
LANE_BAD_SPEF  = $(LANE_DIR)/broken/TT_estimate.spef

lane-report-bad:
	@test -n "$(CTS_STAGE)" || { echo "FAIL lane-report-bad: no clock-tree stage in $(RESULTS)"; exit 1; }
	$(MAKE) --no-print-directory $(CHECK_LAYOUT)/$(CTS_STAGE).def
	@mkdir -p $(LANE_DIR)/broken
	rm -f $(LANE_DIR)/broken/*.tsv
	$(MAKE) --no-print-directory lane-corner CORNER=TT LANE_OUT=$(LANE_DIR)/broken \
	  LANE_DESIGN="DEF=$(CHECK_LAYOUT)/$(CTS_STAGE).def ESTIMATE=1 CLOCK_WIRE_LAYERS='$(CLOCK_WIRE_LAYERS)' ESTIMATE_SPEF=$(LANE_BAD_SPEF)"
	python3 scripts/break_spef.py $(LANE_BAD_SPEF) $(LANE_DIR)/broken/TT.spef --net 'orxb_i[7]' --factor 2000
	$(MAKE) --no-print-directory lane-corner CORNER=TT LANE_OUT=$(LANE_DIR)/broken \
	  LANE_DESIGN="DEF=$(CHECK_LAYOUT)/$(CTS_STAGE).def SPEF=$(LANE_DIR)/broken/TT.spef"
	if python3 scripts/lane_table.py --report $(LANE_DIR)/broken/lane_report.rpt --title "Broken SPEF" \
	     TT=$(LANE_DIR)/broken/TT.tsv; then \
	  echo "lane-report-bad: the report passed a broken SPEF"; exit 1; fi
	grep -qE "^lane B data minus clock spread .* !" $(LANE_DIR)/broken/lane_report.rpt \
	  || { echo "lane-report-bad: lane B's spread did not fail"; exit 1; }
	@echo "lane-report-bad: the report failed as expected"

# ============================================================================
# Layout targets
# ============================================================================
TARGETS_DIR    = $(CHECKS)/targets

check-targets: $(CHECK_LAYOUT)/2_floorplan.def $(CHECK_LAYOUT)/$(CHECK_STAGE).def
	@mkdir -p $(TARGETS_DIR)
	@echo "check-targets: floorplan and $(CHECK_STAGE)$(if $(filter 6_final,$(CHECK_STAGE)),, (no final layout yet))"
	LEFS='$(CHECK_LEFS)' FLOORPLAN_DEF=$< LAYOUT_DEF=$(word 2,$^) \
	  $(CHECK_OPENROAD) scripts/check_targets.tcl > $(TARGETS_DIR)/targets.log 2>&1 \
	  || { grep -E "^(PASS|FAIL)|rror|check-targets" $(TARGETS_DIR)/targets.log; exit 1; }
	grep -E "^(PASS|FAIL)|check-targets" $(TARGETS_DIR)/targets.log

# The outline turned on its side with a quarter of its rows dropped, and
# every cell moved to SLVT. All four targets must fail.
check-targets-bad: $(CHECK_LAYOUT)/2_floorplan.def $(CHECK_LAYOUT)/$(CHECK_STAGE).def
	@mkdir -p $(TARGETS_DIR)
	python3 scripts/break_targets.py floorplan $< $(TARGETS_DIR)/broken_floorplan.def
	python3 scripts/break_targets.py layout --slvt-lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(word 2,$^) $(TARGETS_DIR)/broken_layout.def
	if LEFS='$(CHECK_LEFS)' FLOORPLAN_DEF=$(TARGETS_DIR)/broken_floorplan.def LAYOUT_DEF=$(TARGETS_DIR)/broken_layout.def \
	     $(CHECK_OPENROAD) scripts/check_targets.tcl > $(TARGETS_DIR)/broken.log 2>&1; then \
	  echo "check-targets-bad: the check passed a broken layout"; exit 1; fi
	grep -E "^(PASS|FAIL)" $(TARGETS_DIR)/broken.log || true
	for target in slvt_share utilization aspect long_side; do \
	  grep -q "^FAIL $$target " $(TARGETS_DIR)/broken.log || { echo "check-targets-bad: no $$target failure"; exit 1; }; \
	done
	@echo "check-targets-bad: the check failed as expected"

# ============================================================================
# All of them
# ============================================================================
# Run after sign-off, whose SPEF the lane report reads. Every check runs,
# and the failures are listed at the end.
OWN_CHECKS     = check-scan check-scan-bad check-reset-x check-reset-x-bad lane-report lane-report-bad \
                 check-targets check-targets-bad

own-checks:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/own_checks.txt
	@failed=0; for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check > $(CHECKS)/$$check.out 2>&1; then verdict=PASS; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-20s %s %5d s\n' $$check $$verdict $$(( $$(date +%s) - start )) | tee -a $(CHECKS)/own_checks.txt; \
	  if [ $$verdict = FAIL ]; then tail -n 8 $(CHECKS)/$$check.out | sed 's/^/    /'; fi; \
	done; \
	echo "$$(( $(words $(OWN_CHECKS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: lane-report lane-corner lane-estimate lane-report-bad check-targets check-targets-bad own-checks
