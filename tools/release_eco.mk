# ============================================================================
# release_eco.mk : release 1.1 sources, synthesis and layout change
# ============================================================================
# Sorts after flow.mk and own_checks.mk, whose variables it uses. The
# release 1.0 flow stays as it is; everything below works on a patched copy
# of the sources and on the base layout's final database.

ECO_BUILD      = $(BUILD_ROOT)/eco
# The base's results, fixed, since the change's own rules run with RESULTS
# set to the change's folder
BASE_RESULTS   = $(FLOW_BUILD)/results/asap7/$(DESIGN)/base
ECO_SRC        = $(ECO_BUILD)/src
ECO_SRC_PREFIX = build/eco/src
ECO_PATCHES    = eco/rtl.patch $(wildcard eco/bench.patch eco/checks.patch)
ECO_RTL_FILES  = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# ============================================================================
# Patched sources
# ============================================================================
$(ECO_SRC)/design.json: eco/source_copy.py $(ECO_PATCHES) design.json $(RTL_FILES) \
                        $(wildcard tb/* model/*.py scripts/*.sv sim/*.v)
	python3 eco/source_copy.py $(ECO_SRC) $(ECO_SRC_PREFIX) $(ECO_PATCHES)

eco-src: $(ECO_SRC)/design.json

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================
# The same script and constraints as the base, so that every unit but the
# register bank and the top comes out as before
ECO_SYNTH_DIR  = $(ECO_BUILD)/synth
ECO_SYNTH      = $(ECO_SYNTH_DIR)/$(DESIGN).v

$(ECO_SYNTH): $(ECO_SRC)/design.json tools/synth.tcl constraints/flow.sdc constraints/func.sdc
	@mkdir -p $(ECO_SYNTH_DIR)
	rm -rf $(ECO_SYNTH_DIR)/stages
	DESIGN_NAME=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) \
	  $(GATESYN) tools/synth.tcl $(ECO_SYNTH_DIR) constraints/flow.sdc $(ECO_RTL_FILES) \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-9]|PROOF-001" $(ECO_SYNTH_DIR)/synth.log
	python3 flow/unit_cells.py $@ $(DESIGN) $(SLOW_LIBS) > $(ECO_SYNTH_DIR)/unit_cells.tsv
	cat $(ECO_SYNTH_DIR)/unit_cells.tsv

eco-synth: $(ECO_SYNTH)

.PHONY: eco-src eco-synth

# ============================================================================
# Logic patch
# ============================================================================
# The changed netlist linked flat, the base's final netlist without its
# physical cells, and their functional difference as a patch
ECO_RESULTS    = $(FLOW_BUILD)/results/asap7/$(DESIGN)/eco
ECO_FLAT       = $(ECO_BUILD)/patch/new_flat.v
ECO_BASE_NET   = $(ECO_BUILD)/patch/base.v
ECO_PATCH      = $(ECO_BUILD)/patch/patch.tcl
ECO_CLOCKS     = core_clk orxa_clk orxb_clk ring_clk

$(ECO_FLAT): $(ECO_SYNTH) eco/flat_netlist.tcl
	@mkdir -p $(@D)
	NETLIST=$< FLAT_NETLIST=$@ LIBS='$(SLOW_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=$(DESIGN) \
	  $(LAYPNR_RUN) eco/flat_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(ECO_BASE_NET): $(BASE_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	echo 'read_db $<; write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $@' > $@.tcl
	$(LAYPNR_RUN) $@.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(ECO_PATCH): $(ECO_FLAT) $(ECO_BASE_NET) eco/logic_diff.py
	rm -rf $(ECO_BUILD)/patch/proofs
	python3 eco/logic_diff.py --base $(ECO_BASE_NET) --new $(ECO_FLAT) --top $(DESIGN) \
	  --patch $@ --report $(ECO_BUILD)/patch/patch_report.txt --work $(ECO_BUILD)/patch/proofs \
	  --changed u_regs/ --changed top --hold-low scan_en $(foreach clock,$(ECO_CLOCKS),--clock $(clock)) \
	  $(SLOW_LIBS)

eco-patch: $(ECO_PATCH)

# ============================================================================
# Layout change
# ============================================================================
# The patch on the base's final database, then the flow's own final report
# and GDS merge on the result, as a flow variant of its own. The two flow
# steps run one after the other, since the merge reads the report's DEF and
# a parallel make would start both.
# The change's results folder also takes the base's floorplan and clock tree
# stages, which are its own, for the checks that read them (layout targets,
# the lane report's failing twin)
ECO_FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_PATCH) $(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.sdc $(BASE_RESULTS)/scan_chains.tsv eco/eco.tcl
	@mkdir -p $(@D)
	env BASE_ODB=$(BASE_RESULTS)/6_final.odb BASE_SDC=$(BASE_RESULTS)/6_final.sdc PATCH=$(ECO_PATCH) \
	  CHAINS_IN=$(BASE_RESULTS)/scan_chains.tsv CHAINS_OUT=$(ECO_RESULTS)/scan_chains.tsv SCAN_CHAIN=11 \
	  RESULT_ODB=$@.tmp REPORT=$(ECO_RESULTS)/eco_report.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIBS='$(call CORNER_LIBS,SS)' FAST_LIBS='$(call CORNER_LIBS,FF)' FILL_CELLS='$(ECO_FILL_CELLS)' \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) eco/eco.tcl > $(ECO_RESULTS)/eco.log 2>&1 \
	  || { tail -30 $(ECO_RESULTS)/eco.log; exit 1; }
	cp $(BASE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(BASE_RESULTS)/2_floorplan.odb $(BASE_RESULTS)/4_cts.odb $(ECO_RESULTS)/
	mv $@.tmp $@
	cat $(ECO_RESULTS)/eco_report.txt

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb flow/final_report.tcl
	rm -f $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds
	$(FLOW_MAKE) FLOW_VARIANT=eco do-6_report
	$(FLOW_MAKE) FLOW_VARIANT=eco do-gds

eco-final: $(ECO_RESULTS)/6_final.gds

.PHONY: eco-patch eco-final
