# ============================================================================
# release_spare_metal.mk : release 1.5, metal-only change from the spares
# ============================================================================
# Sorts after release_lp.mk and release_spare.mk, whose variables it uses.
# Release 1.5 applies its own patches after release 1.3's, and the run
# flags' mend after them, to a source copy of its own, synthesizes it as
# the reference of equivalence, and changes release 1.4's final database by
# connections alone. None of its folders is
# read by the other layouts.

METAL_BUILD      = $(BUILD_ROOT)/metal
METAL_SRC        = $(METAL_BUILD)/src
METAL_SRC_PREFIX = build/metal/src
METAL_PATCHES    = $(LP_PATCHES) metal/rtl.patch $(wildcard metal/bench.patch metal/checks.patch) \
                   flags/rtl.patch flags/pending.patch $(wildcard flags/bench.patch)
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
# The reference of equivalence only: the layout keeps release 1.4's cells.
# Its operators are built as in release 1.3's synthesis, whose netlist
# release 1.4 laid out, so that the proof compares like multipliers.
$(METAL_SYNTH): $(METAL_SRC)/design.json tools/synth.tcl constraints/flow.sdc constraints/func.sdc $(LP_SYNTH)
	@mkdir -p $(METAL_SYNTH_DIR)
	rm -rf $(METAL_SYNTH_DIR)/stages
	DESIGN_NAME=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) SYNTH_LIKE=$(LP_SYNTH_DIR) \
	  $(GATESYN) tools/synth.tcl $(METAL_SYNTH_DIR) constraints/flow.sdc $(METAL_RTL_FILES) \
	  > $(METAL_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(METAL_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-9]|FLOW-063|PROOF-001" $(METAL_SYNTH_DIR)/synth.log

metal-synth: $(METAL_SYNTH)

.PHONY: metal-src metal-design metal-synth

# ============================================================================
# Layout change
# ============================================================================
# Release 1.4's final layout, rebuilt by make spare, must equal run R38's
# byte for byte, since its base layers are taken as made. The spare patch
# finds its inputs and spares in it, the router lays the touched nets with
# every other net held, and their wiring is spliced into release 1.4's DEF.
# The flow's final report and GDS merge then run on the result as a flow
# variant of its own.
METAL_CONFIG     = signoff/$(DESIGN)_metal.toml
METAL_RESULTS    = $(FLOW_BUILD)/results/asap7/$(DESIGN)/metal
METAL_REPORTS    = $(FLOW_BUILD)/reports/asap7/$(DESIGN)/metal
METAL_CHECKS     = $(BUILD_ROOT)/checks_metal
METAL_WORK       = $(METAL_BUILD)/patch
METAL_START_SHA256 = 537ee82f4ad25fc1cf19fe164cd74b8eff3fe8b4fe73e0de8116e2b261baf03f
METAL_THREADS    = 4

$(METAL_WORK)/start.v: $(SPARE_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_final.def
	@mkdir -p $(@D)
	sha256sum $(SPARE_RESULTS)/6_final.def | tee $(METAL_WORK)/start_def.sha256
	grep -q "^$(METAL_START_SHA256) " $(METAL_WORK)/start_def.sha256 \
	  || { echo "FAIL metal: release 1.4's final DEF is not run R38's"; exit 1; }
	echo 'read_db $<; write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $@' > $@.tcl
	$(LAYPNR_RUN) $@.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(METAL_WORK)/edits.tcl: $(METAL_WORK)/start.v metal/spare_patch.py eco/logic_diff.py
	python3 metal/spare_patch.py --netlist $< --def $(SPARE_RESULTS)/6_final.def \
	  --lefs '$(filter-out %tech_1x_201209.lef,$(LAYOUT_LEFS))' --edits $@.part \
	  --nets $(METAL_WORK)/edits.nets --table $(METAL_WORK)/spares_used.tsv --report $(METAL_WORK)/patch_report.txt $(SLOW_LIBS)
	mv $@.part $@

$(METAL_WORK)/routed.def: $(METAL_WORK)/edits.tcl metal/eco_route.tcl
	env BASE_DEF=$(SPARE_RESULTS)/6_final.def EDITS=$< TOUCHED=$(METAL_WORK)/edits.nets \
	  RESULT_DEF=$@.part LEFS='$(LAYOUT_LEFS)' THREADS=$(METAL_THREADS) \
	  $(LAYPNR_RUN) metal/eco_route.tcl > $(METAL_WORK)/route.log 2>&1 || { tail -30 $(METAL_WORK)/route.log; exit 1; }
	grep "^eco:\|Number of violations\|LPN-0001" $(METAL_WORK)/route.log | tail -6
	mv $@.part $@

$(METAL_RESULTS)/6_1_fill.odb: $(METAL_WORK)/routed.def metal/def_splice.py
	@mkdir -p $(@D)
	python3 metal/def_splice.py $(SPARE_RESULTS)/6_final.def $< $(METAL_WORK)/edits.nets $(METAL_WORK)/spliced.def
	echo 'foreach lef {$(LAYOUT_LEFS)} { read_lef $$lef }; read_def $(METAL_WORK)/spliced.def; write_db $@.tmp' \
	  > $(METAL_WORK)/spliced.tcl
	$(LAYPNR_RUN) $(METAL_WORK)/spliced.tcl > $(METAL_WORK)/spliced.log 2>&1 || { tail -20 $(METAL_WORK)/spliced.log; exit 1; }
	cp $(SPARE_RESULTS)/6_1_fill.sdc $(SPARE_RESULTS)/6_final.sdc $(METAL_RESULTS)/
	# release 1.4's floorplan, placement and clock tree stages, which
	# release 1.5 keeps, for the checks that read them
	cp $(SPARE_RESULTS)/2_floorplan.odb $(SPARE_RESULTS)/3_place.odb $(SPARE_RESULTS)/4_cts.odb \
	  $(SPARE_RESULTS)/scan_chains.tsv $(SPARE_RESULTS)/spare_modules.tsv $(METAL_RESULTS)/
	cp $(METAL_WORK)/spares_used.tsv $(METAL_WORK)/edits.nets $(METAL_RESULTS)/
	mv $@.tmp $@
	cat $(METAL_WORK)/patch_report.txt

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_1_fill.odb flow/final_report.tcl
	rm -f $(METAL_RESULTS)/6_final.odb $(METAL_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.gds
	$(FLOW_MAKE) do-6_report
	$(FLOW_MAKE) do-gds

metal-patch: $(METAL_WORK)/edits.tcl

metal-final: $(METAL_RESULTS)/6_final.gds

.PHONY: metal-patch metal-final

# ============================================================================
# Release 1.5 as a whole
# ============================================================================
METAL_VARS       = FLOW_VARIANT=metal FLOW_CONFIG=$(SPARE_FLOW) SDC_DIR=constraints \
                   SYNTH_NETLIST=$(METAL_SYNTH) CHECKS=$(METAL_CHECKS) UTILIZATION_MAX=58 \
                   STAGE_FILES='$(SPARE_STAGE_FILES)' UTILIZATION_BAND=1 SRAM_GATED_PINS=16 \
                   CHECK_CONFIG_BASES=$(PROJECT)/flow/config_lp.mk SPARE_PREFIX=spare_ \
                   SPARE_CLOCK_FLOPS='$(SPARE_CLOCK_FLOPS_EXPECTED)' SPARE_USED=$(METAL_RESULTS)/spares_used.tsv \
                   RESET_TB=$(METAL_SRC)/scripts/reset_x_tb.sv LP_BENCH=$(METAL_BENCH) \
                   HANDOFF=$(FLOW_BUILD)/handoff_metal HANDOFF_WORK=$(FLOW_BUILD)/handoff_metal_work

metal:
	$(MAKE) spare
	$(MAKE) metal-design metal-synth
	$(MAKE) metal-final $(METAL_VARS)

.PHONY: metal

# Any other rule on release 1.5's folders: make metal-check-floorplan, say
metal-%:
	$(MAKE) $* $(METAL_VARS)

# ============================================================================
# Short bench run of release 1.5's own tests
# ============================================================================
# The refusal tests ride in the ring run of the bench, which sign-off and
# CI run on the delivered RTL; this runs them alone with the simulator,
# which passes on BENCH PASS as the last line
METAL_BENCH_DIR  = $(METAL_BUILD)/bench_refusal
METAL_BENCH_INFO = python3 -c 'import json, sys, tomllib; \
  d = json.load(open(sys.argv[1])); \
  m = [f for x in tomllib.load(open("$(METAL_CONFIG)", "rb")).get("macro", []) for f in x["model"]]; \
  print("\n".join(d["files"] + m + d["bench"]["files"]))'

metal-bench-refusal: $(METAL_SRC)/design.json
	@mkdir -p $(METAL_BENCH_DIR)
	$(METAL_BENCH_INFO) $< > $(METAL_BENCH_DIR)/bench.f
	$(POPPY) sim -f $(METAL_BENCH_DIR)/bench.f -v $(KIT_CELLS) --timescale 1ns/1ps --top $(BENCH_TOP) \
	  --seed $(BENCH_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(METAL_BENCH_DIR)/cache \
	  +test=refusal +period_ns=1.0 < /dev/null > $(METAL_BENCH_DIR)/refusal.log 2>&1 || true
	grep -m 5 "BENCH FAIL" $(METAL_BENCH_DIR)/refusal.log || true
	test "$$(grep -v '^- ' $(METAL_BENCH_DIR)/refusal.log | grep -v '^[[:space:]]*$$' | tail -n 1)" = "BENCH PASS" \
	  && ! grep -q "BENCH FAIL" $(METAL_BENCH_DIR)/refusal.log \
	  || { tail -5 $(METAL_BENCH_DIR)/refusal.log; echo "FAIL metal-bench-refusal"; exit 1; }
	@echo "metal-bench-refusal: BENCH PASS"

.PHONY: metal-bench-refusal
