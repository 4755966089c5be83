# ============================================================================
# handoff.mk : hand-off views for chip integration
# ============================================================================
# Included by the top-level Makefile after tools/flow.mk, whose RESULTS and
# LAYPNR it uses. The stand-alone constraints, the clock gate views and the
# read check are made by scripts/checks.mk.

HANDOFF         = $(FLOW_BUILD)/handoff
HANDOFF_WORK    = $(FLOW_BUILD)/handoff_work
HANDOFF_JOBS    = 4
HANDOFF_RUNS    = func_ss func_tt func_ff shift_ss shift_tt shift_ff

# ============================================================================
# Timing views and abstract
# ============================================================================
# One laypnr session for each mode and corner, on one thread, so that four
# run side by side. The abstract comes from the func session at TT.
VIEW_RUN        = $(LAYPNR) -threads 1 -exit -no_init

# RESET_ARCS=1 puts the capture clock's insertion back into the reset pins'
# setup arcs, whose path delays ignore clock latency. The arrivals added to
# each view stand in its reset_arcs table, which the package carries.
RESET_ARCS      =
reset_arcs_on   = $(filter 1,$(RESET_ARCS))
reset_arcs_table = $(HANDOFF_WORK)/$(DESIGN)_$(1)_reset_arcs.tsv

$(HANDOFF_WORK)/$(DESIGN)_%.lib: $(HANDOFF_WORK)/$(DESIGN)_%.sdc $(RESULTS)/6_final.odb flow/handoff_view.tcl \
                                 $(if $(reset_arcs_on),scripts/reset_arcs.py)
	grep -v '^set_driving_cell' $< > $(HANDOFF_WORK)/view_$*.sdc
	env FINAL_ODB=$(RESULTS)/6_final.odb SPEF=$(call signoff_spef,$(call corner_of,$*)) \
	  CORNER_LIBS='$(call handoff_libs,$(call corner_of,$*))' VIEW_SDC=$(HANDOFF_WORK)/view_$*.sdc \
	  DESIGN_NAME=$(DESIGN) VIEW_NAME=$(DESIGN)_$* VIEW_LIB=$@.tmp \
	  $(if $(filter func_tt,$*),VIEW_LEF=$(HANDOFF_WORK)/$(DESIGN).lef) \
	  $(if $(reset_arcs_on),RESET_ARCS_TABLE=$(call reset_arcs_table,$*)) \
	  $(CHECK_TIMEOUT) $(VIEW_RUN) flow/handoff_view.tcl > $(HANDOFF_WORK)/view_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/view_$*.log; echo "FAIL handoff: no $* view"; exit 1; }
	grep -q "^view: done" $(HANDOFF_WORK)/view_$*.log
	$(if $(reset_arcs_on),python3 scripts/reset_arcs.py $@.tmp $@.reset $(call reset_arcs_table,$*) && mv $@.reset $@.tmp)
	test -s $@.tmp && mv $@.tmp $@

$(HANDOFF_WORK)/$(DESIGN).lef: $(HANDOFF_WORK)/$(DESIGN)_func_tt.lib
	test -s $@ || { echo "FAIL handoff: no abstract"; exit 1; }

handoff-views: $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_WORK)/$(DESIGN)_$(run).lib $(HANDOFF_WORK)/$(DESIGN)_$(run).sdc) \
               $(HANDOFF_WORK)/$(DESIGN).lef

# ============================================================================
# Hand-off
# ============================================================================
# Every view is made anew. Sign-off extracts one RC corner, so its three
# SPEF files are one file when they compare equal. The shift views carry
# setup arcs from scan_in, the func views none (scan_in setup is false there).
HANDOFF_FILES   = $(DESIGN).gds $(DESIGN).lef $(DESIGN).v lane_report.txt \
                  $(foreach run,$(HANDOFF_RUNS),$(DESIGN)_$(run).lib $(DESIGN)_$(run).sdc) \
                  $(if $(reset_arcs_on),$(foreach run,$(HANDOFF_RUNS),$(notdir $(call reset_arcs_table,$(run)))))

# HANDOFF_REPRODUCIBLE=1 writes a package that is the same byte for byte
# whenever it is written from the same layout and sign-off. The dates in
# the GDS headers (HANDOFF_DATE) and the SPEF's *DATE (HANDOFF_SPEF_DATE)
# are fixed, and the lane report names sign-off's parasitics without the
# build folder. Packages delivered before release 1.5 were written without
# it and keep their bytes.
HANDOFF_REPRODUCIBLE =

# Further files of a release, such as a metal-only change's mask list and
# its table of spares used, go into the package as they are
HANDOFF_EXTRA   =
handoff_fixed   = $(filter 1,$(HANDOFF_REPRODUCIBLE))
HANDOFF_DATE    = 1970-01-01T00:00:00
HANDOFF_SPEF_DATE = 00:00:00 Thursday January 1, 1970
handoff_spef_date = 1,/^\*DATE /s/^\*DATE .*/*DATE "$(HANDOFF_SPEF_DATE)"/

# $(1) sign-off SPEF, $(2) the package's copy
handoff_spef_copy = $(if $(handoff_fixed),sed '$(handoff_spef_date)' $(1) > $(2) \
                      && test "$$(grep -m 1 '^\*DATE ' $(2))" = '*DATE "$(HANDOFF_SPEF_DATE)"',cp $(1) $(2))

handoff: $(RESULTS)/6_final.odb $(RESULTS)/6_final.v $(RESULTS)/6_final.gds $(RESULTS)/6_final.def
	test -s $(CHECKS)/lanes/lane_report.rpt || { echo "handoff: no lane report, run make lane-report after sign-off"; exit 1; }
	test $(CHECKS)/lanes/lane_report.rpt -nt $(RESULTS)/6_final.odb || { echo "handoff: the lane report is older than the layout"; exit 1; }
	rm -rf $(HANDOFF) $(HANDOFF_WORK) && mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views
	$(if $(handoff_fixed),python3 scripts/gds_dates.py $(RESULTS)/6_final.gds $(HANDOFF)/$(DESIGN).gds --date $(HANDOFF_DATE),\
	  cp $(RESULTS)/6_final.gds $(HANDOFF)/$(DESIGN).gds)
	cp $(RESULTS)/6_final.v $(HANDOFF)/$(DESIGN).v
	$(if $(handoff_fixed),sed -E 's#(from SPEF )/[^ ]*/(parasitics/[^/ ]+\.spef)$$#\1\2#' $(CHECKS)/lanes/lane_report.rpt > $(HANDOFF)/lane_report.txt,\
	  cp $(CHECKS)/lanes/lane_report.rpt $(HANDOFF)/lane_report.txt)
	$(if $(handoff_fixed),! grep -nE '(^|[[:space:]])/' $(HANDOFF)/lane_report.txt \
	  || { echo "FAIL handoff: a build path is left in the lane report"; exit 1; })
	cp $(HANDOFF_WORK)/$(DESIGN).lef $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_WORK)/$(DESIGN)_$(run).lib $(HANDOFF_WORK)/$(DESIGN)_$(run).sdc) $(HANDOFF)/
	$(if $(reset_arcs_on),cp $(foreach run,$(HANDOFF_RUNS),$(call reset_arcs_table,$(run))) $(HANDOFF)/)
	$(if $(HANDOFF_EXTRA),cp $(HANDOFF_EXTRA) $(HANDOFF)/)
	if cmp -s $(call signoff_spef,SS) $(call signoff_spef,TT) && cmp -s $(call signoff_spef,SS) $(call signoff_spef,FF); then \
	  $(call handoff_spef_copy,$(call signoff_spef,SS),$(HANDOFF)/$(DESIGN).spef); \
	else \
	  for corner in ss tt ff; do \
	    $(call handoff_spef_copy,$(SIGNOFF_OUT)/parasitics/$${corner^^}.spef,$(HANDOFF)/$(DESIGN)_$$corner.spef) || exit 1; \
	  done; \
	fi
	for run in $(HANDOFF_RUNS); do \
	  lib=$(HANDOFF)/$(DESIGN)_$$run.lib; \
	  arcs=$$(grep -cE 'timing_type *: *"?setup_rising' $$lib || true); \
	  scan=$$(awk '/^ *(pin|bus) *\( *"?scan_in/ { inside = 1 } inside && /timing_type *: *"?setup_rising/ { count++ } \
	              /^ *(pin|bus) *\(/ && !/scan_in/ { inside = 0 } END { print count + 0 }' $$lib); \
	  echo "$$run: $$arcs setup arcs, $$scan from scan_in"; \
	  [ $$arcs -gt 0 ] || { echo "FAIL handoff: $$lib has no setup arc"; exit 1; }; \
	  case $$run in \
	    shift_*) [ $$scan -gt 0 ] || { echo "FAIL handoff: $$lib has no scan_in setup arc"; exit 1; };; \
	    func_*)  [ $$scan -eq 0 ] || { echo "FAIL handoff: $$lib has scan_in setup arcs"; exit 1; };; \
	  esac; \
	done
	cd $(HANDOFF) && for file in $(HANDOFF_FILES) $(notdir $(HANDOFF_EXTRA)) $$(ls $(DESIGN)*.spef); do \
	  test -s $$file || { echo "FAIL handoff: $$file is missing or empty" >&2; exit 1; }; \
	  printf '%12d  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-64) $$file; \
	done > manifest.txt
	cat $(HANDOFF)/manifest.txt

.PHONY: handoff handoff-views
