# ============================================================================
# release_lp.mk : release 1.3, SRAM clock gating at 1.0 GHz
# ============================================================================
# Sorts after release_grade.mk, whose design description script it uses.
# Release 1.3 applies its own RTL patch after release 1.1's to a source copy
# of its own and lays it out anew at 1,000 ps in release 1.1's outline. None
# of its folders is read by the base, release 1.1 or the grade.

LP_BUILD        = $(BUILD_ROOT)/lp
LP_SRC          = $(LP_BUILD)/src
LP_SRC_PREFIX   = build/lp/src
LP_PATCHES      = $(ECO_PATCHES) lp/rtl.patch
LP_RTL_FILES    = $(addprefix $(LP_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
LP_SYNTH_DIR    = $(LP_BUILD)/synth
LP_SYNTH        = $(LP_SYNTH_DIR)/$(DESIGN).v
LP_DESIGN       = $(LP_BUILD)/design.json
LP_FLOW         = $(PROJECT)/flow/config_lp.mk
LP_CONFIG       = signoff/$(DESIGN)_lp.toml
LP_CHECKS       = $(BUILD_ROOT)/checks_lp
LP_RESULTS      = $(FLOW_BUILD)/results/asap7/$(DESIGN)/lp
LP_REPORTS      = $(FLOW_BUILD)/reports/asap7/$(DESIGN)/lp

LP_VARS         = FLOW_VARIANT=lp FLOW_CONFIG=$(LP_FLOW) SDC_DIR=constraints \
                  SYNTH_NETLIST=$(LP_SYNTH) CHECKS=$(LP_CHECKS) UTILIZATION_MAX=58 \
                  STAGE_FILES=flow/macro_gates.tcl UTILIZATION_BAND=1 SRAM_GATED_PINS=16 \
                  RESET_TB=$(LP_SRC)/scripts/reset_x_tb.sv \
                  HANDOFF=$(FLOW_BUILD)/handoff_lp HANDOFF_WORK=$(FLOW_BUILD)/handoff_lp_work

# ============================================================================
# Patched sources and design description
# ============================================================================
$(LP_SRC)/design.json: eco/source_copy.py $(LP_PATCHES) design.json $(RTL_FILES) \
                       $(wildcard tb/* model/*.py scripts/*.sv sim/*.v)
	python3 eco/source_copy.py $(LP_SRC) $(LP_SRC_PREFIX) $(LP_PATCHES)

$(LP_DESIGN): $(LP_SRC)/design.json scripts/grade_design.py
	python3 scripts/grade_design.py $< $@ --clock core_clk --period-ns 1.0 --target-ns 1.0 \
	  --flow-config flow/config_lp.mk --sdc constraints/func.sdc

lp-src: $(LP_SRC)/design.json

lp-design: $(LP_DESIGN)

# ============================================================================
# Synthesis at 1,000 ps
# ============================================================================
$(LP_SYNTH): $(LP_SRC)/design.json tools/synth.tcl constraints/flow.sdc constraints/func.sdc
	@mkdir -p $(LP_SYNTH_DIR)
	rm -rf $(LP_SYNTH_DIR)/stages
	DESIGN_NAME=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) \
	  $(GATESYN) tools/synth.tcl $(LP_SYNTH_DIR) constraints/flow.sdc $(LP_RTL_FILES) \
	  > $(LP_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(LP_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-9]|PROOF-001" $(LP_SYNTH_DIR)/synth.log
	python3 flow/unit_cells.py $@ $(DESIGN) $(SLOW_LIBS) > $(LP_SYNTH_DIR)/unit_cells.tsv
	cat $(LP_SYNTH_DIR)/unit_cells.tsv

lp-synth: $(LP_SYNTH)

# ============================================================================
# Layout
# ============================================================================
lp-place:
	$(MAKE) flow-to-3_place $(LP_VARS)

lp-cts:
	$(MAKE) flow-to-4_cts $(LP_VARS)

lp-route:
	$(MAKE) flow-to-5_route $(LP_VARS)

lp:
	$(MAKE) lp-design
	$(MAKE) flow-to-6_gds $(LP_VARS)

.PHONY: lp-src lp-design lp-synth lp-place lp-cts lp-route lp

# Any other rule on release 1.3's folders: make lp-check-targets, say
lp-%:
	$(MAKE) $* $(LP_VARS)
