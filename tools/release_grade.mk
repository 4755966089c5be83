# ============================================================================
# release_grade.mk : release 1.2, the 1.1 GHz speed grade
# ============================================================================
# Sorts after release_eco.mk, whose patches it applies to a source copy of
# its own, with the run flags' mend after them, and lays out anew. The
# grade has its own settings, constraints, results and checks folders, none
# of which the base or release 1.1 reads.

GRADE_BUILD     = $(BUILD_ROOT)/grade_1100
GRADE_SRC       = $(GRADE_BUILD)/src
GRADE_SRC_PREFIX = build/grade_1100/src
GRADE_PATCHES   = $(ECO_PATCHES) flags/rtl.patch flags/pending.patch $(wildcard flags/bench.patch)
GRADE_RTL_FILES = $(addprefix $(GRADE_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
GRADE_SYNTH_DIR = $(GRADE_BUILD)/synth
GRADE_SYNTH     = $(GRADE_SYNTH_DIR)/$(DESIGN).v
GRADE_DESIGN    = $(GRADE_BUILD)/design.json
GRADE_SDC_DIR   = constraints/grade_1100
GRADE_FLOW      = $(PROJECT)/flow/config_1100.mk
GRADE_CONFIG    = signoff/$(DESIGN)_1100.toml
GRADE_CHECKS    = $(BUILD_ROOT)/checks_1100
GRADE_RESULTS   = $(FLOW_BUILD)/results/asap7/$(DESIGN)/grade_1100

# The bench's 1 ps precision cannot make 909 ps, so it runs at 908 ps
GRADE_PERIOD    = 0.908
GRADE_TARGET    = 0.909

GRADE_VARS      = FLOW_VARIANT=grade_1100 FLOW_CONFIG=$(GRADE_FLOW) SDC_DIR=$(GRADE_SDC_DIR) \
                  SYNTH_NETLIST=$(GRADE_SYNTH) CHECKS=$(GRADE_CHECKS) UTILIZATION_MAX=58 \
                  RESET_TB=$(GRADE_SRC)/scripts/reset_x_tb.sv \
                  HANDOFF=$(FLOW_BUILD)/handoff_1100 HANDOFF_WORK=$(FLOW_BUILD)/handoff_1100_work

# ============================================================================
# Patched sources and design description
# ============================================================================
$(GRADE_SRC)/design.json: eco/source_copy.py $(GRADE_PATCHES) design.json $(RTL_FILES) \
                          $(wildcard tb/* model/*.py scripts/*.sv sim/*.v)
	python3 eco/source_copy.py $(GRADE_SRC) $(GRADE_SRC_PREFIX) $(GRADE_PATCHES)

grade-src: $(GRADE_SRC)/design.json

$(GRADE_DESIGN): $(GRADE_SRC)/design.json scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $< $@ --clock core_clk --period-ns $(GRADE_PERIOD) --target-ns $(GRADE_TARGET) \
	  --flow-config flow/config_1100.mk --sdc $(GRADE_SDC_DIR)/func.sdc

grade-design: $(GRADE_DESIGN)

# ============================================================================
# Synthesis at 909 ps
# ============================================================================
$(GRADE_SYNTH): $(GRADE_SRC)/design.json tools/synth.tcl $(GRADE_SDC_DIR)/flow.sdc $(GRADE_SDC_DIR)/func.sdc
	@mkdir -p $(GRADE_SYNTH_DIR)
	rm -rf $(GRADE_SYNTH_DIR)/stages
	DESIGN_NAME=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) \
	  $(GATESYN) tools/synth.tcl $(GRADE_SYNTH_DIR) $(GRADE_SDC_DIR)/flow.sdc $(GRADE_RTL_FILES) \
	  > $(GRADE_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(GRADE_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-9]|PROOF-001" $(GRADE_SYNTH_DIR)/synth.log
	python3 flow/unit_cells.py $@ $(DESIGN) $(SLOW_LIBS) > $(GRADE_SYNTH_DIR)/unit_cells.tsv
	cat $(GRADE_SYNTH_DIR)/unit_cells.tsv

grade-synth: $(GRADE_SYNTH)

# ============================================================================
# Layout
# ============================================================================
grade-place:
	$(MAKE) flow-to-3_place $(GRADE_VARS)

grade-cts:
	$(MAKE) flow-to-4_cts $(GRADE_VARS)

grade-route:
	$(MAKE) flow-to-5_route $(GRADE_VARS)

grade:
	$(MAKE) grade-design
	$(MAKE) flow-to-6_gds $(GRADE_VARS)

.PHONY: grade-src grade-design grade-synth grade-place grade-cts grade-route grade

# Any other rule on the grade's folders: make grade-check-targets, say
grade-%:
	$(MAKE) $* $(GRADE_VARS)
