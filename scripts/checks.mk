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
	CORNER=$(1) LIBS='$(call corner_libs,$(1))' LEFS='$(CHECK_LEFS)' SDC=$(PROJECT)/$(SDC_DIR)/func.sdc \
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
# Worst paths
# ============================================================================
# A report for the run record, not a check: the worst setup endpoints and
# every bound of func at SS, and the worst hold endpoints of both modes at
# FF, on sign-off's parasitics
PATHS_DIR      = $(CHECKS)/paths
PATHS_RUNS     = func:SS:1:0:1 func:FF:0:1:0 shift:FF:0:1:0 shift:SS:1:0:0

worst-paths:
	@test -n "$(ROUTED_STAGE)" || { echo "FAIL worst-paths: no routed layout (6_final or 5_route) in $(RESULTS)"; exit 1; }
	$(MAKE) --no-print-directory $(CHECK_LAYOUT)/$(ROUTED_STAGE).def
	@mkdir -p $(PATHS_DIR)
	rm -f $(PATHS_DIR)/*.tsv
	for run in $(PATHS_RUNS); do \
	  IFS=: read mode corner setup hold bounds <<< "$$run"; \
	  spef=$(call find_spef,$$corner); \
	  test -n "$$spef" || { echo "FAIL worst-paths: no $$corner SPEF from sign-off"; exit 1; }; \
	  test "$$spef" -nt $(RESULTS)/$(ROUTED_STAGE).odb || { echo "FAIL worst-paths: $$spef is older than the layout"; exit 1; }; \
	  case $$corner in SS) libs='$(call corner_libs,SS)';; FF) libs='$(call corner_libs,FF)';; esac; \
	  CORNER=$$corner MODE=$$mode LIBS="$$libs" LEFS='$(CHECK_LEFS)' DEF=$(CHECK_LAYOUT)/$(ROUTED_STAGE).def \
	    SPEF=$$spef SDC=$(PROJECT)/$(SDC_DIR)/$$mode.sdc SETUP=$$setup HOLD=$$hold BOUNDS=$$bounds \
	    REPORT=$(PATHS_DIR)/$${mode}_$$corner.tsv \
	    $(CHECK_OPENROAD) scripts/worst_paths.tcl > $(PATHS_DIR)/$${mode}_$$corner.log 2>&1 & \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	[ $$failed -eq 0 ] || { grep -h FAIL $(PATHS_DIR)/*.log; echo "FAIL worst-paths: a timing run stopped"; exit 1; }
	for run in $(PATHS_RUNS); do \
	  IFS=: read mode corner rest <<< "$$run"; \
	  test -s $(PATHS_DIR)/$${mode}_$$corner.tsv || { echo "FAIL worst-paths: no report for $$mode at $$corner"; exit 1; }; \
	done
	cat $(PATHS_DIR)/*.tsv

# ============================================================================
# Setup misses
# ============================================================================
# A report for the run record, not a check: every failing setup endpoint of
# func at SS on sign-off's parasitics, by unit and by logic depth
MISSES_DIR     = $(CHECKS)/misses

failing-endpoints:
	@test -n "$(ROUTED_STAGE)" || { echo "FAIL failing-endpoints: no routed layout (6_final or 5_route) in $(RESULTS)"; exit 1; }
	$(MAKE) --no-print-directory $(CHECK_LAYOUT)/$(ROUTED_STAGE).def
	@mkdir -p $(MISSES_DIR)
	spef=$(call find_spef,SS); \
	  test -n "$$spef" || { echo "FAIL failing-endpoints: no SS SPEF from sign-off"; exit 1; }; \
	  test "$$spef" -nt $(RESULTS)/$(ROUTED_STAGE).odb || { echo "FAIL failing-endpoints: $$spef is older than the layout"; exit 1; }; \
	  LIBS='$(call corner_libs,SS)' LEFS='$(CHECK_LEFS)' DEF=$(CHECK_LAYOUT)/$(ROUTED_STAGE).def SPEF=$$spef \
	    SDC=$(PROJECT)/$(SDC_DIR)/func.sdc REPORT=$(MISSES_DIR)/func_SS.txt \
	    $(CHECK_OPENROAD) scripts/failing_endpoints.tcl > $(MISSES_DIR)/func_SS.log 2>&1 \
	    || { tail -n 5 $(MISSES_DIR)/func_SS.log; echo "FAIL failing-endpoints: the timing run stopped"; exit 1; }
	cat $(MISSES_DIR)/func_SS.txt

# ============================================================================
# Layout targets
# ============================================================================
TARGETS_DIR    = $(CHECKS)/targets
# A grade with a fixed outline is judged after placement against
# UTILIZATION_MAX; the base at the floorplan, where its outline is sized
UTILIZATION_MAX =
TARGETS_STAGE  = $(if $(UTILIZATION_MAX),3_place,2_floorplan)

check-targets: $(CHECK_LAYOUT)/$(TARGETS_STAGE).def $(CHECK_LAYOUT)/$(CHECK_STAGE).def
	@mkdir -p $(TARGETS_DIR)
	@echo "check-targets: floorplan and $(CHECK_STAGE)$(if $(filter 6_final,$(CHECK_STAGE)),, (no final layout yet))"
	LEFS='$(CHECK_LEFS)' FLOORPLAN_DEF=$< LAYOUT_DEF=$(word 2,$^) UTILIZATION_MAX='$(UTILIZATION_MAX)' \
	  $(CHECK_OPENROAD) scripts/check_targets.tcl > $(TARGETS_DIR)/targets.log 2>&1 \
	  || { grep -E "^(PASS|FAIL)|rror|check-targets" $(TARGETS_DIR)/targets.log; exit 1; }
	grep -E "^(PASS|FAIL)|check-targets" $(TARGETS_DIR)/targets.log

# The outline turned on its side with a quarter of its rows dropped, and
# every cell moved to SLVT. All four targets must fail.
check-targets-bad: $(CHECK_LAYOUT)/$(TARGETS_STAGE).def $(CHECK_LAYOUT)/$(CHECK_STAGE).def
	@mkdir -p $(TARGETS_DIR)
	python3 scripts/break_targets.py floorplan $< $(TARGETS_DIR)/broken_floorplan.def
	python3 scripts/break_targets.py layout --slvt-lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(word 2,$^) $(TARGETS_DIR)/broken_layout.def
	if LEFS='$(CHECK_LEFS)' FLOORPLAN_DEF=$(TARGETS_DIR)/broken_floorplan.def LAYOUT_DEF=$(TARGETS_DIR)/broken_layout.def \
	     UTILIZATION_MAX='$(UTILIZATION_MAX)' \
	     $(CHECK_OPENROAD) scripts/check_targets.tcl > $(TARGETS_DIR)/broken.log 2>&1; then \
	  echo "check-targets-bad: the check passed a broken layout"; exit 1; fi
	grep -E "^(PASS|FAIL)" $(TARGETS_DIR)/broken.log || true
	for target in slvt_share utilization aspect long_side; do \
	  grep -q "^FAIL $$target " $(TARGETS_DIR)/broken.log || { echo "check-targets-bad: no $$target failure"; exit 1; }; \
	done
	@echo "check-targets-bad: the check failed as expected"

# ============================================================================
# Hand-off constraints and views
# ============================================================================
# Runs are named MODE_CORNER, corners in lower case as in the file names
corner_of      = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(word 2,$(subst _, ,$(1))))))
mode_of        = $(word 1,$(subst _, ,$(1)))
signoff_spef   = $(SIGNOFF_OUT)/parasitics/$(1).spef

# OpenSTA passes no edge through the kit's clock gates while their test
# enable is held at 1, which leaves the gated registers without a clock in
# shift mode. Each corner's SEQ views are therefore replaced by copies whose
# enabled clock arc has no condition, as at sign-off.
HANDOFF_LIBS   = $(HANDOFF_WORK)/liberty
handoff_libs   = $(foreach lib,$(call corner_libs,$(1)),\
                   $(if $(findstring _SEQ_,$(notdir $(lib))),$(HANDOFF_LIBS)/$(notdir $(lib)),$(lib)))
HANDOFF_GATES  = $(filter $(HANDOFF_LIBS)/%,$(foreach corner,SS TT FF,$(call handoff_libs,$(corner))))

$(HANDOFF_LIBS)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/icg_liberty.py
	@mkdir -p $(@D)
	python3 scripts/icg_liberty.py $< $@

# Stand-alone constraints: the block's SDC read on the final layout with
# sign-off's parasitics, its port delays resolved into plain figures
$(HANDOFF_WORK)/$(DESIGN)_%.sdc: $(RESULTS)/6_final.def scripts/handoff_sdc.tcl $(SDC_DIR)/func.sdc $(SDC_DIR)/shift.sdc \
                                 $(HANDOFF_GATES)
	@mkdir -p $(@D)
	@test -s $(call signoff_spef,$(call corner_of,$*)) || { echo "FAIL handoff-sdc: no $(call signoff_spef,$(call corner_of,$*))"; exit 1; }
	test $(call signoff_spef,$(call corner_of,$*)) -nt $(RESULTS)/6_final.odb \
	  || { echo "FAIL handoff-sdc: $(call signoff_spef,$(call corner_of,$*)) is older than the layout"; exit 1; }
	LEFS='$(CHECK_LEFS)' LIBS='$(call handoff_libs,$(call corner_of,$*))' DEF=$< \
	  SPEF=$(call signoff_spef,$(call corner_of,$*)) SDC=$(SDC_DIR)/$(call mode_of,$*).sdc \
	  MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) OUT=$@ \
	  $(CHECK_TIMEOUT) openroad -no_init -threads 1 -exit scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	  || { grep -E "FAIL|rror" $(HANDOFF_WORK)/sdc_$*.log | tail -n 5; echo "FAIL handoff-sdc: $* stopped"; exit 1; }
	test -s $@

# ============================================================================
# Hand-off read check
# ============================================================================
# Each delivered SDC is read in OpenSTA with the delivered netlist and SPEF
# and the kit's views (SEQ as the clock gate copies above) alone. Its worst
# setup and hold slack, and its worst slack at the outputs, must come within
# 2 ps of sign-off's for that mode and corner. The kit's SIMPLE views give
# ten warnings each on reading (1212, a timing group on an output pin);
# those lines alone may pass.
HANDOFF_CHECK  = $(CHECKS)/handoff
HANDOFF_ALLOW  = '^Warning 1212: $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_[A-Z]+_[A-Z]{2}_nldm_[0-9]+\.lib\.gz line [0-9]+, timing group from output port\.$$'
handoff_spef   = $(firstword $(wildcard $(1)/$(DESIGN)_$(2).spef) $(1)/$(DESIGN).spef)

# One read: RUN, READ_VIEWS (delivered files), READ_SDC and READ_OUT. The
# comparer judges the log, so a stopped read is not an error here.
handoff-read:
	@mkdir -p $(READ_OUT)
	NETLIST=$(READ_VIEWS)/$(DESIGN).v LIBS='$(call handoff_libs,$(call corner_of,$(RUN)))' \
	  SPEF=$(call handoff_spef,$(READ_VIEWS),$(word 2,$(subst _, ,$(RUN)))) \
	  SDC=$(or $(READ_SDC),$(READ_VIEWS)/$(DESIGN)_$(RUN).sdc) DESIGN=$(DESIGN) RESULT=$(READ_OUT)/$(RUN).txt \
	  $(CHECK_TIMEOUT) sta -no_init -threads 1 -exit scripts/handoff_read.tcl > $(READ_OUT)/$(RUN).log 2>&1 \
	  || echo "FAIL read: exit $$?" >> $(READ_OUT)/$(RUN).log

handoff-check: $(HANDOFF_GATES)
	@test -s $(HANDOFF)/manifest.txt || { echo "FAIL handoff-check: no hand-off in $(HANDOFF), run make handoff"; exit 1; }
	@test $(words $(wildcard $(SIGNOFF_OUT)/report.json)) -eq 1 || { echo "FAIL handoff-check: no single report.json in $(SIGNOFF_OUT)"; exit 1; }
	rm -rf $(HANDOFF_CHECK)/reads && mkdir -p $(HANDOFF_CHECK)/reads
	printf '%s\n' $(HANDOFF_RUNS) | xargs -P $(HANDOFF_JOBS) -I {} \
	  $(MAKE) --no-print-directory handoff-read RUN={} READ_VIEWS=$(HANDOFF) READ_OUT=$(HANDOFF_CHECK)/reads
	python3 scripts/handoff_compare.py --report $(SIGNOFF_OUT)/report.json --tolerance 2 --allow $(HANDOFF_ALLOW) \
	  --table $(HANDOFF_CHECK)/slack.txt \
	  $(foreach run,$(HANDOFF_RUNS),$(call mode_of,$(run)):$(call corner_of,$(run)):$(HANDOFF_CHECK)/reads/$(run).txt:$(HANDOFF_CHECK)/reads/$(run).log)

# Two broken copies of the func SDC at FF: one without core_clk, and one
# whose ref_* input budget is 600 ps later. Each must fail the check.
HANDOFF_BAD    = $(HANDOFF_CHECK)/broken
HANDOFF_BAD_RUN = func_ff

handoff-check-bad: $(HANDOFF_GATES)
	@test -s $(HANDOFF)/manifest.txt || { echo "FAIL handoff-check-bad: no hand-off in $(HANDOFF), run make handoff"; exit 1; }
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	grep -v '^create_clock -name core_clk ' $(HANDOFF)/$(DESIGN)_$(HANDOFF_BAD_RUN).sdc > $(HANDOFF_BAD)/no_clock.sdc
	awk '/^set_input_delay -clock core_clk -max .*get_ports ref_\*/ { $$5 = $$5 + 600; changed++ } { print } \
	  END { exit changed != 1 }' $(HANDOFF)/$(DESIGN)_$(HANDOFF_BAD_RUN).sdc > $(HANDOFF_BAD)/late_ref.sdc \
	  || { echo "handoff-check-bad: no ref_* budget to change"; exit 1; }
	cmp -s $(HANDOFF)/$(DESIGN)_$(HANDOFF_BAD_RUN).sdc $(HANDOFF_BAD)/no_clock.sdc && { echo "handoff-check-bad: no clock to drop"; exit 1; } || true
	for fault in no_clock late_ref; do \
	  $(MAKE) --no-print-directory handoff-read RUN=$(HANDOFF_BAD_RUN) READ_VIEWS=$(HANDOFF) \
	    READ_SDC=$(HANDOFF_BAD)/$$fault.sdc READ_OUT=$(HANDOFF_BAD)/$$fault; \
	  if python3 scripts/handoff_compare.py --report $(SIGNOFF_OUT)/report.json --tolerance 2 --allow $(HANDOFF_ALLOW) \
	       $(call mode_of,$(HANDOFF_BAD_RUN)):$(call corner_of,$(HANDOFF_BAD_RUN)):$(HANDOFF_BAD)/$$fault/$(HANDOFF_BAD_RUN).txt:$(HANDOFF_BAD)/$$fault/$(HANDOFF_BAD_RUN).log \
	       > $(HANDOFF_BAD)/$$fault.out 2>&1; then \
	    echo "handoff-check-bad: the check passed $$fault"; exit 1; fi; \
	  grep "^FAIL" $(HANDOFF_BAD)/$$fault.out | head -n 3; \
	done
	grep -q "FAIL handoff-check: .*core_clk" $(HANDOFF_BAD)/no_clock.out || { echo "handoff-check-bad: no failure naming core_clk"; exit 1; }
	grep -q "FAIL handoff-check: func FF setup: " $(HANDOFF_BAD)/late_ref.out || { echo "handoff-check-bad: no setup failure"; exit 1; }
	@echo "handoff-check-bad: the check failed as expected"

.PHONY: handoff-read handoff-check handoff-check-bad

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

.PHONY: lane-report lane-corner lane-estimate lane-report-bad worst-paths failing-endpoints check-targets check-targets-bad own-checks
