# ============================================================================
# release_metal.mk : release 1.5, metal-only change from the spares
# ============================================================================
# Sorts after release_lp.mk and release_spare.mk, whose variables it uses.
# Release 1.5 applies its own patches after release 1.3's to a source copy
# of its own, synthesizes it as the reference of equivalence, and changes
# release 1.4's final database by connections alone. None of its folders is
# read by the other layouts.

METAL_BUILD      = $(BUILD_ROOT)/metal
METAL_SRC        = $(METAL_BUILD)/src
METAL_SRC_PREFIX = build/metal/src
METAL_PATCHES    = $(LP_PATCHES) metal/rtl.patch $(wildcard metal/bench.patch metal/checks.patch)
METAL_RTL_FILES  = $(addprefix $(METAL_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
METAL_SYNTH_DIR  = $(METAL_BUILD)/synth
METAL_SYNTH      = $(METAL_SYNTH_DIR)/$(DESIGN).v
METAL_DESIGN     = $(METAL_BUILD)/design.json

# ============================================================================
# Patched sources and design description
# ============================================================================
$(METAL_SRC)/design.json: eco/source_copy.py $(METAL_PATCHES) design.json $(RTL_FILES) \
                          $(wildcard tb/* model/*.py scripts/*.sv sim/*.v)
	python3 eco/source_copy.py $(METAL_SRC) $(METAL_SRC_PREFIX) $(METAL_PATCHES)

$(METAL_DESIGN): $(METAL_SRC)/design.json scripts/grade_design.py
	python3 scripts/grade_design.py $< $@ --clock core_clk --period-ns 1.0 --target-ns 1.0 \
	  --flow-config flow/config_lp.mk --sdc constraints/func.sdc

metal-src: $(METAL_SRC)/design.json

metal-design: $(METAL_DESIGN)

# ============================================================================
# Synthesis at 1,000 ps
# ============================================================================
# The reference of equivalence only: the layout keeps release 1.4's cells
$(METAL_SYNTH): $(METAL_SRC)/design.json tools/synth.tcl constraints/flow.sdc constraints/func.sdc
	@mkdir -p $(METAL_SYNTH_DIR)
	rm -rf $(METAL_SYNTH_DIR)/stages
	DESIGN_NAME=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) \
	  $(GATESYN) tools/synth.tcl $(METAL_SYNTH_DIR) constraints/flow.sdc $(METAL_RTL_FILES) \
	  > $(METAL_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(METAL_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-9]|PROOF-001" $(METAL_SYNTH_DIR)/synth.log

metal-synth: $(METAL_SYNTH)

.PHONY: metal-src metal-design metal-synth
