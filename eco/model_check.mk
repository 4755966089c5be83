# ============================================================================
# model_check.mk : hand-off timing models against flat timing
# ============================================================================
# Method (eco/model_compare.tcl). For each of the six views, OpenSTA reads
# the delivered netlist with the delivered SPEF (flat), and, apart, the
# view's Liberty model alone in a one-cell wrapper with the block's ports
# (model). Both read the view's own stand-alone SDC, unedited: the same
# clocks, port delays, driving cell, loads, uncertainties, derates and
# exceptions. Each side gives, per port group (the port or bus name without
# its index: orxa_i, ref_valid, coef_q, scan_in, core_rst_n, ...), per kind
# (input setup, input hold, output max and output min, the last two being
# the clock-to-output arcs late and early) and per related clock, the worst
# slack of the paths from the group's inputs or to its outputs. The model's
# figure must come within the tolerance of the flat one. A group timed on one
# side only fails too. Clock ports are no data group; a constant port
# (scan_en) is untimed on both sides.
#
# Slack rather than the arc values: with the same SDC the two slacks differ
# by what the model gets wrong and nothing else, and slack takes the model
# as a reader takes it (early and late groups, derates applied by the
# reader, tables read at the operating slew and load). A view written at
# another corner moves the clock-to-output slack of every group by tens of
# ps; a table scaled by a few per cent moves its group by several ps.
#
# Path delays with -ignore_clock_latency (the reset pins) cannot be
# represented by a setup arc, which is measured from the block's clock pin
# with the insertion delay taken off. For them the compared figure is slack
# plus the target clock delay on both sides, and both raw slacks are shown:
# with the SDC's -ignore_clock_latency the model reads 30 to 240 ps more
# slack on these pins than the block has, which the chip must know.
#
# Views written with RESET_ARCS=1 (tools/handoff.mk) have the capture
# clock's early arrival at the pin's capture register put back into each
# reset pin's setup arcs. Every reset pin has one capture register per
# clock, the first stage of its synchronizer (two for the lane resets, one
# in the lane's domain and one in the ring's). With MODEL_RESET_ARCS=1
# their reset pins are held on raw slack like every other pin, within the
# group's tolerance on both sides. The arc already holds that register's
# arrival, so a difference beyond the tolerance either way is an error of
# the model. The report lists the arrival, which the flat side reads from
# the reset path, but it widens no bound. A reset pin whose paths end at
# more than one register for a clock fails, because its arc can then hold
# the arrival of only one of them.
#
# Exceptions. The wrapper reads the same SDC, so every exception on ports or
# clocks applies at the wrapper's ports as in the block (set_false_path
# -setup -to scan_out*, -from scan_in*, the resets' bounds). The writer drops
# -through and -to exceptions on internal objects; such an exception cannot
# be found in the wrapper, and any STA warning other than the kit's own
# (HANDOFF_ALLOW) fails the check, so it cannot pass unnoticed. Exceptions
# between clocks touch no boundary path of this block (every boundary arc
# relates to its own port's clock); one that did would show as a
# difference.
#
# Tolerance, per group: MODEL_CHECK_BASE plus the largest Elmore delay of
# the group's boundary nets, from the package's SPEF.
#  - The base, 1.5 ps, covers the model's tables read between their index
#    points: the operating slews (12 to 75 ps from the SDC's BUFx4) fall in
#    segments 10 to 40 ps wide of the slew axes, where the second
#    differences of the release views' constraint tables bound the chord
#    error to about 0.7 ps per axis, 1.4 ps for two; delay is close to
#    linear in load. Liberty values are rounded to 0.01 ps.
#  - The Elmore delay covers the boundary slew and load: a model holds each
#    boundary net as a lumped pin capacitance and its arcs were measured
#    from an ideal source at the port (the driving cell is taken off when
#    views are written), while flat timing drives the net's resistance from
#    the driving cell. The two part by no more than the net's own wire
#    delay, which the Elmore delay bounds (0 without wire resistance, where
#    the lumped net is exact). On release 1.0 this is 9.4 ps on ref_valid,
#    a long net, and under 2.3 ps on every other port.

MODEL_CHECK_OUT  = $(CHECKS)/handoff_models
MODEL_CHECK_JOBS = 4
MODEL_CHECK_BASE = 1.5
MODEL_RUNS       = $(HANDOFF_RUNS)
MODEL_COMPARE    = python3 eco/model_compare.py
MODEL_TOP        = $(DESIGN)_model_top
MODEL_RESET_ARCS = $(RESET_ARCS)
model_reset_arcs = $(filter 1,$(MODEL_RESET_ARCS))
# Sub-makes read the makefile that included this one
MODEL_MAKE      := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
model_empty      :=
model_space      := $(model_empty) $(model_empty)

# $(1) package folder, $(2) run: the SPEF that the run's corner reads
model_spef       = $(call handoff_spef,$(1),$(word 2,$(subst _, ,$(2))))

# $(1) package folder: what the flat side depends on, for reuse by the twin
model_inputs     = { (cd $(1) && sha256sum $(DESIGN).v $(sort $(foreach run,$(MODEL_RUNS),$(notdir $(call model_spef,$(1),$(run))))) \
                       $(foreach run,$(MODEL_RUNS),$(DESIGN)_$(run).sdc)); \
                     sha256sum eco/model_compare.tcl $(sort $(foreach run,$(MODEL_RUNS),$(call handoff_libs,$(call corner_of,$(run))))); \
                     $(if $(model_reset_arcs),echo "capture registers of the reset pins";) }

# $(1) package folder, $(2) run: the capture clock arrivals added to its reset arcs
model_reset_table = $(1)/$(DESIGN)_$(2)_reset_arcs.tsv

# $(1) target, $(2) package folder: every view written with RESET_ARCS=1
model_reset_views = $(foreach run,$(MODEL_RUNS),test -s $(call model_reset_table,$(2),$(run)) \
                      || { echo "FAIL $(1): no $(notdir $(call model_reset_table,$(2),$(run))), views written without RESET_ARCS=1"; exit 1; };) true

# $(1) result folder (flat/, model/), $(2) package folder, $(3) report
model_report     = $(MODEL_COMPARE) compare --tolerance $(MODEL_CHECK_BASE) --allow $(HANDOFF_ALLOW) --table $(3) \
                     $(if $(model_reset_arcs),--reset-arcs) \
                     $(foreach run,$(MODEL_RUNS),$(run):$(1)/flat/$(run).tsv:$(1)/model/$(run).tsv:$(1)/flat/$(run).log:$(1)/model/$(run).log:$(1)/flat/boundary_$(notdir $(call model_spef,$(2),$(run))).tsv)

# ============================================================================
# One side of one view
# ============================================================================
# ITEM is SIDE/RUN, MODEL_VIEWS the package folder, MODEL_RUN_DIR the result
# folder. The comparer judges the log, so a stopped run is no error here.
model_item_side  = $(word 1,$(subst /, ,$(ITEM)))
model_item_run   = $(word 2,$(subst /, ,$(ITEM)))

handoff-model-side:
	@mkdir -p $(MODEL_RUN_DIR)/$(model_item_side)
	@echo "$(model_item_side) $(model_item_run): $(MODEL_VIEWS)"
	@SIDE=$(model_item_side) VIEW=$(model_item_run) DESIGN=$(DESIGN) \
	  LIBS='$(call handoff_libs,$(call corner_of,$(model_item_run)))' SDC=$(MODEL_VIEWS)/$(DESIGN)_$(model_item_run).sdc \
	  NETLIST=$(MODEL_VIEWS)/$(DESIGN).v SPEF=$(call model_spef,$(MODEL_VIEWS),$(model_item_run)) \
	  MODEL=$(MODEL_VIEWS)/$(DESIGN)_$(model_item_run).lib WRAPPER=$(MODEL_RUN_DIR)/wrapper.v WRAPPER_TOP=$(MODEL_TOP) \
	  OUT=$(MODEL_RUN_DIR)/$(ITEM).tsv $(if $(model_reset_arcs),RESET_ARCS=1) \
	  $(CHECK_TIMEOUT) sta -no_init -threads 1 -exit eco/model_compare.tcl > $(MODEL_RUN_DIR)/$(ITEM).log 2>&1 \
	  || echo "FAIL model-compare: exit $$?" >> $(MODEL_RUN_DIR)/$(ITEM).log
	@grep -h "done in" $(MODEL_RUN_DIR)/$(ITEM).log | sed 's|^|  $(ITEM) |' || echo "  $(ITEM) stopped, see $(MODEL_RUN_DIR)/$(ITEM).log"

# The runs of ITEMS, MODEL_CHECK_JOBS at a time, each on one thread; the
# wrapper and the boundary nets first
handoff-model-runs:
	@mkdir -p $(MODEL_RUN_DIR)/flat $(MODEL_RUN_DIR)/model
	$(MODEL_COMPARE) wrapper $(MODEL_VIEWS)/$(DESIGN).v $(DESIGN) $(MODEL_RUN_DIR)/wrapper.v --top $(MODEL_TOP)
	$(if $(filter flat/%,$(ITEMS)),$(foreach spef,$(sort $(foreach run,$(MODEL_RUNS),$(call model_spef,$(MODEL_VIEWS),$(run)))),\
	  $(MODEL_COMPARE) boundary $(spef) $(MODEL_RUN_DIR)/flat/boundary_$(notdir $(spef)).tsv &&) true)
	printf '%s\n' $(ITEMS) | xargs -P $(MODEL_CHECK_JOBS) -I {} \
	  $(MODEL_MAKE) handoff-model-side ITEM={} MODEL_VIEWS=$(MODEL_VIEWS) MODEL_RUN_DIR=$(MODEL_RUN_DIR)

.PHONY: handoff-model-side handoff-model-runs

# ============================================================================
# The check
# ============================================================================
handoff-models: $(HANDOFF_GATES)
	@test -s $(HANDOFF)/manifest.txt || { echo "FAIL handoff-models: no hand-off in $(HANDOFF), run make handoff"; exit 1; }
	$(if $(model_reset_arcs),$(call model_reset_views,$@,$(HANDOFF)))
	rm -rf $(MODEL_CHECK_OUT)/flat $(MODEL_CHECK_OUT)/model $(MODEL_CHECK_OUT)/report.txt
	@mkdir -p $(MODEL_CHECK_OUT)
	start=$$(date +%s); \
	$(MODEL_MAKE) handoff-model-runs MODEL_VIEWS=$(HANDOFF) MODEL_RUN_DIR=$(MODEL_CHECK_OUT) \
	  ITEMS='$(addprefix flat/,$(MODEL_RUNS)) $(addprefix model/,$(MODEL_RUNS))'; \
	echo "handoff-models: flat and model runs in $$(( $$(date +%s) - start )) s"
	$(call model_inputs,$(HANDOFF)) > $(MODEL_CHECK_OUT)/flat/inputs.txt
	$(call model_report,$(MODEL_CHECK_OUT),$(HANDOFF),$(MODEL_CHECK_OUT)/report.txt)

# ============================================================================
# Failing twin
# ============================================================================
# A copy of the package (links to its files) with three views broken:
#  - func_tt is the func FF view under the TT view's library name: a TT view
#    written with another corner's delays;
#  - shift_tt has the clock-to-output tables of coef_q scaled by 1.03;
#  - shift_ff has the setup and hold tables of ref_b_q scaled by 1.10.
# The check must fail on each, naming the view and group, and on nothing
# else: the three untouched views and the untouched groups of the two scaled
# views must pass. The flat side depends only on the netlist, SPEF, SDCs and
# kit views, which the copy shares; it is taken from handoff-models when that
# ran on the same files, and run anew otherwise.
MODEL_BAD        = $(MODEL_CHECK_OUT)/broken
MODEL_BAD_VIEWS  = $(MODEL_BAD)/package

# $(1) twin folder, $(2) its package
define model_twin_runs
	$(call model_inputs,$(2)) > $(1)/flat/inputs.txt
	start=$$(date +%s); \
	if cmp -s $(1)/flat/inputs.txt $(MODEL_CHECK_OUT)/flat/inputs.txt \
	   && ls $(foreach run,$(MODEL_RUNS),$(MODEL_CHECK_OUT)/flat/$(run).tsv) > /dev/null 2>&1; then \
	  echo "$@: flat side taken from $(MODEL_CHECK_OUT)/flat, run on the same files"; \
	  cp $(MODEL_CHECK_OUT)/flat/*.tsv $(MODEL_CHECK_OUT)/flat/*.log $(1)/flat/; \
	  items='$(addprefix model/,$(MODEL_RUNS))'; \
	else \
	  items='$(addprefix flat/,$(MODEL_RUNS)) $(addprefix model/,$(MODEL_RUNS))'; \
	fi; \
	$(MODEL_MAKE) handoff-model-runs MODEL_VIEWS=$(2) MODEL_RUN_DIR=$(1) ITEMS="$$items"; \
	echo "$@: runs in $$(( $$(date +%s) - start )) s"
endef

# Groups (port, kind, clock) that fail on the package itself as a listed
# miss of tb/pending. Their lines are set aside when the twin requires the
# untouched views and groups to pass; every other group must still pass.
MODEL_LISTED     =
model_listed_re  = $(if $(MODEL_LISTED), ($(MODEL_LISTED)):,^$$)

handoff-models-bad: $(HANDOFF_GATES)
	@test -s $(HANDOFF)/manifest.txt || { echo "FAIL handoff-models-bad: no hand-off in $(HANDOFF), run make handoff"; exit 1; }
	rm -rf $(MODEL_BAD) && mkdir -p $(MODEL_BAD_VIEWS) $(MODEL_BAD)/flat
	ln -s $(abspath $(HANDOFF))/* $(MODEL_BAD_VIEWS)/
	rm $(MODEL_BAD_VIEWS)/$(DESIGN)_func_tt.lib $(MODEL_BAD_VIEWS)/$(DESIGN)_shift_tt.lib $(MODEL_BAD_VIEWS)/$(DESIGN)_shift_ff.lib
	$(MODEL_COMPARE) break $(HANDOFF)/$(DESIGN)_func_ff.lib $(MODEL_BAD_VIEWS)/$(DESIGN)_func_tt.lib --library $(DESIGN)_func_tt
	$(MODEL_COMPARE) break $(HANDOFF)/$(DESIGN)_shift_tt.lib $(MODEL_BAD_VIEWS)/$(DESIGN)_shift_tt.lib --scale 1.03 --pins '^coef_q\['
	$(MODEL_COMPARE) break $(HANDOFF)/$(DESIGN)_shift_ff.lib $(MODEL_BAD_VIEWS)/$(DESIGN)_shift_ff.lib --scale 1.10 --pins '^ref_b_q\['
	$(call model_twin_runs,$(MODEL_BAD),$(MODEL_BAD_VIEWS))
	if $(call model_report,$(MODEL_BAD),$(MODEL_BAD_VIEWS),$(MODEL_BAD)/report.txt) > $(MODEL_BAD)/check.out 2>&1; then \
	  echo "handoff-models-bad: the check passed a broken package"; exit 1; fi
	@echo "handoff-models-bad: failures per view:"; grep "^FAIL" $(MODEL_BAD)/check.out | awk '{ print "  " $$3 }' | sort | uniq -c
	grep -E "^FAIL handoff-models: (shift_tt|shift_ff) |^FAIL handoff-models: func_tt coef_i " $(MODEL_BAD)/check.out
	for fault in 'func_tt coef_i output_max' 'func_tt coef_q output_min' 'shift_tt coef_q output_max' \
	             'shift_tt coef_q output_min' 'shift_ff ref_b_q input_setup' 'shift_ff ref_b_q input_hold'; do \
	  grep -q "^FAIL handoff-models: $$fault " $(MODEL_BAD)/check.out || { echo "handoff-models-bad: no failure of $$fault"; exit 1; }; \
	done
	@echo "handoff-models-bad: $$(grep -cE '^FAIL handoff-models: .*$(model_listed_re)' $(MODEL_BAD)/check.out) failures of listed groups set aside ($(or $(MODEL_LISTED),none))"
	if grep -E "^FAIL handoff-models: ($(subst $(model_space),|,$(filter-out func_tt shift_tt shift_ff,$(MODEL_RUNS))))[ :]" $(MODEL_BAD)/check.out \
	   | grep -vE "$(model_listed_re)"; then \
	  echo "handoff-models-bad: an untouched view failed"; exit 1; fi
	if grep -E "^FAIL handoff-models: (shift_tt|shift_ff)[ :]" $(MODEL_BAD)/check.out | grep -vE "shift_tt coef_q |shift_ff ref_b_q " \
	   | grep -vE "$(model_listed_re)"; then \
	  echo "handoff-models-bad: an untouched group of a scaled view failed"; exit 1; fi
	@echo "handoff-models-bad: the check failed as expected"

# ============================================================================
# Failing twins of the reset arcs
# ============================================================================
# For views written with RESET_ARCS=1: two copies of the package, each with
# the setup arcs of one reset pin in one view changed. The optimistic twin
# takes the arrivals of the view's table off again, as the view session
# wrote the arcs. The pessimistic twin adds MODEL_RESET_SHIFT (ps) to
# every entry of the delivered arcs, which already carry the arrival. 10 ps
# is four times the largest reset tolerance (2.3 ps) and less than the
# smallest arrival (42 ps at FF), so a bound widened by the arrival would
# pass it. Each twin must fail on every clock of its pin, on the side of its
# fault, and on nothing else.
MODEL_RESET_BAD             = $(MODEL_CHECK_OUT)/broken_reset
MODEL_RESET_BAD_RUN         = func_ss
MODEL_RESET_BAD_PIN         = core_rst_n
MODEL_RESET_PESSIMISTIC     = $(MODEL_CHECK_OUT)/broken_reset_pessimistic
MODEL_RESET_PESSIMISTIC_RUN = func_ff
MODEL_RESET_PESSIMISTIC_PIN = orxa_rst_n
MODEL_RESET_SHIFT           = 10

# $(1) twin folder, $(2) run, $(3) pin, $(4) side of the fault, $(5) options of scripts/reset_arcs.py
define model_reset_twin
	@test -s $(HANDOFF)/manifest.txt || { echo "FAIL $@: no hand-off in $(HANDOFF), run make handoff"; exit 1; }
	@test -n "$(model_reset_arcs)" || { echo "FAIL $@: MODEL_RESET_ARCS is not 1"; exit 1; }
	$(call model_reset_views,$@,$(HANDOFF))
	rm -rf $(1) && mkdir -p $(1)/package $(1)/flat
	ln -s $(abspath $(HANDOFF))/* $(1)/package/
	rm $(1)/package/$(DESIGN)_$(2).lib
	python3 scripts/reset_arcs.py $(HANDOFF)/$(DESIGN)_$(2).lib $(1)/package/$(DESIGN)_$(2).lib \
	  $(call model_reset_table,$(HANDOFF),$(2)) --pins '^$(3)$$' $(5)
	$(call model_twin_runs,$(1),$(1)/package)
	if $(call model_report,$(1),$(1)/package,$(1)/report.txt) > $(1)/check.out 2>&1; then \
	  echo "$@: the check passed a broken package"; exit 1; fi
	@echo "$@: failures:"; grep "^FAIL" $(1)/check.out | sed 's/^/  /'
	clocks=$$(awk -F'\t' '$$1 == "$(3)" { print $$2 }' $(call model_reset_table,$(HANDOFF),$(2))); \
	test -n "$$clocks" || { echo "$@: no clock of $(3) in $(notdir $(call model_reset_table,$(HANDOFF),$(2)))"; exit 1; }; \
	for clock in $$clocks; do \
	  grep -qE "^FAIL handoff-models: $(2) $(3) input_setup $$clock: .*, model $(4)" $(1)/check.out \
	    || { echo "$@: no $(4) failure of $(3) to $$clock in $(2)"; exit 1; }; \
	done
	if grep "^FAIL" $(1)/check.out | grep -vE "^FAIL handoff-models: $(2) $(3) input_setup " | grep -vE "$(model_listed_re)"; then \
	  echo "$@: another group or view failed"; exit 1; fi
	@echo "$@: the check failed as expected"
endef

handoff-models-reset-bad: $(HANDOFF_GATES)
	$(call model_reset_twin,$(MODEL_RESET_BAD),$(MODEL_RESET_BAD_RUN),$(MODEL_RESET_BAD_PIN),optimistic,--subtract)

handoff-models-reset-pessimistic-bad: $(HANDOFF_GATES)
	$(call model_reset_twin,$(MODEL_RESET_PESSIMISTIC),$(MODEL_RESET_PESSIMISTIC_RUN),$(MODEL_RESET_PESSIMISTIC_PIN),pessimistic,--shift $(MODEL_RESET_SHIFT))

# Both twins, one after the other
handoff-models-reset-twins:
	$(MODEL_MAKE) handoff-models-reset-bad
	$(MODEL_MAKE) handoff-models-reset-pessimistic-bad

.PHONY: handoff-models handoff-models-bad handoff-models-reset-bad handoff-models-reset-pessimistic-bad handoff-models-reset-twins
