# ============================================================================
# release_compact.mk : release 1.6, release 1.5 in the compact outline
# ============================================================================
# Release 1.6 lays out release 1.5's netlist (release_spare_metal.mk's
# synthesis of the patched RTL with release 1.3's operator choices) anew in
# an outline a fifth smaller, with release 1.4's spare modules and lane
# buffer chains (flow/config_compact.mk). The netlist and the patched
# sources are made by their own rules in the recipes, since this file sorts
# before the ones that name them. None of its folders is read by the other
# layouts.

COMPACT_CONFIG   = signoff/$(DESIGN)_compact.toml
COMPACT_FLOW     = $(PROJECT)/flow/config_compact.mk
COMPACT_CHECKS   = $(BUILD_ROOT)/checks_compact
COMPACT_BENCH    = $(BUILD_ROOT)/compact_bench
COMPACT_RESULTS  = $(FLOW_BUILD)/results/asap7/$(DESIGN)/compact
COMPACT_REPORTS  = $(FLOW_BUILD)/reports/asap7/$(DESIGN)/compact
COMPACT_STAGE_FILES = flow/config_spare.mk flow/place_padding.tcl $(SPARE_STAGE_FILES)

# Utilization (cells with scan twins, taps and macros over the core) at the
# floorplan as the specification states it (section 13.1), and the bound
# after placement, four points above
COMPACT_UTILIZATION     = 68.15
COMPACT_UTILIZATION_MAX = 72.15

# Spare flops per clock: 90 modules of two, six of them on the other clocks
COMPACT_CLOCK_FLOPS = core_clk:168 ring_clk:4 orxa_clk:4 orxb_clk:4

COMPACT_VARS     = FLOW_VARIANT=compact FLOW_CONFIG=$(COMPACT_FLOW) SDC_DIR=constraints \
                   SYNTH_NETLIST=$(METAL_SYNTH) CHECKS=$(COMPACT_CHECKS) \
                   UTILIZATION_TARGET=$(COMPACT_UTILIZATION) UTILIZATION_MAX=$(COMPACT_UTILIZATION_MAX) \
                   STAGE_FILES='$(COMPACT_STAGE_FILES)' UTILIZATION_BAND=1 SRAM_GATED_PINS=16 \
                   CHECK_CONFIG_BASES='$(PROJECT)/flow/config_lp.mk $(PROJECT)/flow/config_spare.mk' \
                   SPARE_PREFIX=spare_ SPARE_CLOCK_FLOPS='$(COMPACT_CLOCK_FLOPS)' \
                   RESET_TB=$(METAL_SRC)/scripts/reset_x_tb.sv LP_BENCH=$(COMPACT_BENCH) \
                   HANDOFF=$(FLOW_BUILD)/handoff_compact HANDOFF_WORK=$(FLOW_BUILD)/handoff_compact_work

# ============================================================================
# Layout
# ============================================================================
compact-floorplan:
	$(MAKE) metal-design metal-synth
	$(MAKE) flow-to-2_floorplan $(COMPACT_VARS)

compact-place:
	$(MAKE) metal-design metal-synth
	$(MAKE) flow-to-3_place $(COMPACT_VARS)

compact-cts:
	$(MAKE) metal-design metal-synth
	$(MAKE) flow-to-4_cts $(COMPACT_VARS)

compact-route:
	$(MAKE) metal-design metal-synth
	$(MAKE) flow-to-5_route $(COMPACT_VARS)

compact:
	$(MAKE) metal-design metal-synth
	$(MAKE) flow-to-6_gds $(COMPACT_VARS)

.PHONY: compact-floorplan compact-place compact-cts compact-route compact

# Any other rule on release 1.6's folders: make compact-check-floorplan, say
compact-%:
	$(MAKE) $* $(COMPACT_VARS)
