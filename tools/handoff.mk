# ============================================================================
# handoff.mk : hand-off views for chip integration
# ============================================================================
# Included by the top-level Makefile after tools/flow.mk, whose RESULTS,
# LOGS, LAYPNR_RUN and CORNER_LIBS it uses.

HANDOFF      = $(FLOW_BUILD)/handoff
HANDOFF_SDC  = $(HANDOFF)/view.sdc
VIEW_CORNERS = slow:SS typ:TT fast:FF

handoff: $(RESULTS)/6_final.odb $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(RESULTS)/6_final.gds flow/handoff_view.tcl
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	grep -v '^set_driving_cell' constraints/func.sdc > $(HANDOFF_SDC)
	set -e; for pair in $(VIEW_CORNERS); do \
	  name=$${pair%%:*}; corner=$${pair##*:}; \
	  case $$corner in \
	    SS) libs='$(call CORNER_LIBS,SS)';; \
	    TT) libs='$(call CORNER_LIBS,TT)';; \
	    FF) libs='$(call CORNER_LIBS,FF)';; \
	  esac; \
	  lef_arg=""; [ $$name = typ ] && lef_arg="VIEW_LEF=$(HANDOFF)/$(DESIGN).lef"; \
	  env FINAL_ODB=$(RESULTS)/6_final.odb FINAL_SPEF=$(RESULTS)/6_final.spef CORNER_LIBS="$$libs" \
	    VIEW_SDC=$(HANDOFF_SDC) DESIGN_NAME=$(DESIGN) CORNER_NAME=$$name \
	    VIEW_LIB=$(HANDOFF)/$(DESIGN)_$$name.lib $$lef_arg \
	    $(LAYPNR_RUN) flow/handoff_view.tcl > $(HANDOFF)/view_$$name.log 2>&1 \
	    || { tail -20 $(HANDOFF)/view_$$name.log; exit 1; }; \
	  test -s $(HANDOFF)/$(DESIGN)_$$name.lib || { echo "handoff: no $$name view"; exit 1; }; \
	done
	test -s $(HANDOFF)/$(DESIGN).lef || { echo "handoff: no abstract"; exit 1; }
	cp $(RESULTS)/6_final.gds $(HANDOFF)/$(DESIGN).gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/$(DESIGN).v
	cp $(RESULTS)/6_final.spef $(HANDOFF)/$(DESIGN).spef
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF)/
	test -s $(CHECKS)/lanes/lane_report.rpt || { echo "handoff: no lane report, run make lane-report after sign-off"; exit 1; }
	test $(CHECKS)/lanes/lane_report.rpt -nt $(RESULTS)/6_final.odb || { echo "handoff: the lane report is older than the layout"; exit 1; }
	cp $(CHECKS)/lanes/lane_report.rpt $(HANDOFF)/lane_report.txt
	@ls -l $(HANDOFF)

.PHONY: handoff
