# ============================================================================
# release_spare.mk : release 1.4, spare cells at 1.0 GHz
# ============================================================================
# Sorts after release_lp.mk, whose source copy, design description and
# synthesized netlist it takes unchanged. Release 1.4 lays that netlist out
# anew in release 1.1's outline with spare modules fixed before global
# placement. None of its folders is read by the other layouts.

SPARE_CONFIG    = signoff/$(DESIGN)_spare.toml
SPARE_FLOW      = $(PROJECT)/flow/config_spare.mk
SPARE_CHECKS    = $(BUILD_ROOT)/checks_spare
SPARE_RESULTS   = $(FLOW_BUILD)/results/asap7/$(DESIGN)/spare
SPARE_REPORTS   = $(FLOW_BUILD)/reports/asap7/$(DESIGN)/spare
# Spare flops per clock: 96 modules of two, six of them on the other clocks
SPARE_CLOCK_FLOPS_EXPECTED = core_clk:180 ring_clk:4 orxa_clk:4 orxb_clk:4
SPARE_STAGE_FILES = flow/config_lp.mk flow/macro_gates.tcl flow/spare_cells.tcl flow/place_fixed.tcl \
                  flow/spare_domains.tcl flow/place_stitch.tcl flow/lane_buffers.tcl

SPARE_VARS      = FLOW_VARIANT=spare FLOW_CONFIG=$(SPARE_FLOW) SDC_DIR=constraints \
                  SYNTH_NETLIST=$(LP_SYNTH) CHECKS=$(SPARE_CHECKS) UTILIZATION_MAX=58 \
                  STAGE_FILES='$(SPARE_STAGE_FILES)' UTILIZATION_BAND=1 SRAM_GATED_PINS=16 \
                  CHECK_CONFIG_BASES=$(PROJECT)/flow/config_lp.mk SPARE_PREFIX=spare_ SPARE_CLOCK_FLOPS='$(SPARE_CLOCK_FLOPS_EXPECTED)' \
                  RESET_TB=$(LP_SRC)/scripts/reset_x_tb.sv LP_BENCH=$(SPARE_BENCH) \
                  HANDOFF=$(FLOW_BUILD)/handoff_spare HANDOFF_WORK=$(FLOW_BUILD)/handoff_spare_work

# ============================================================================
# Layout
# ============================================================================
spare-place: $(LP_SYNTH)
	$(MAKE) flow-to-3_place $(SPARE_VARS)

spare-cts: $(LP_SYNTH)
	$(MAKE) flow-to-4_cts $(SPARE_VARS)

spare-route: $(LP_SYNTH)
	$(MAKE) flow-to-5_route $(SPARE_VARS)

spare:
	$(MAKE) lp-design
	$(MAKE) flow-to-6_gds $(SPARE_VARS)

.PHONY: spare-place spare-cts spare-route spare

# Any other rule on release 1.4's folders: make spare-check-targets, say
spare-%:
	$(MAKE) $* $(SPARE_VARS)
