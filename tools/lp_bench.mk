# ============================================================================
# lp_bench.mk : release 1.3 macro clock and shift burst runs
# ============================================================================
# This file sorts before release_lp.mk, own_checks.mk and sim.mk. Their
# variables (LP_SRC, LP_SYNTH, POPPY, KIT_CELLS, SIM_THREADS, BENCH_SEED)
# are used in recipes alone, which make expands once every include has
# been read, and the source copy is made by a nested make.
#
# Every run is the locked bench's workload test on the release 1.3 sources,
# with lp/macro_clock_check.sv bound to the macro models. Each run has a
# folder of its own under $(LP_BENCH), with its file list, log, exit status
# and run time, and the per-pin table of the macro clock pins.

LP_BENCH        = $(BUILD_ROOT)/lp_bench
LP_BENCH_TEST   = +test=workload
LP_BENCH_JOBS   = 2
LP_BENCH_TIME   = timeout 600
NETLIST         =

LP_BENCH_SIM    = $(LP_BENCH_TIME) $(POPPY) sim --timescale 1ns/1ps --seed $(BENCH_SEED) \
                  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# Bench files of the source copy and the macro models of the sign-off
# configuration, as in sim.mk, or the first clock's period
LP_BENCH_INFO   = python3 -c 'import json, os, sys, tomllib; \
  d = json.load(open(sys.argv[1])); \
  m = [f for x in tomllib.load(open("signoff/similaun_dpd.toml", "rb")).get("macro", []) for f in x["model"]]; \
  print("\n".join(m + [os.path.realpath(f) for f in d["bench"]["files"]]) if sys.argv[2] == "files" \
        else d["clocks"][0]["period_ns"])'

# ============================================================================
# Runs
# ============================================================================
# $(1) run folder, $(2) fault of lp/rtl_variant.py. The folder's sources.f
# lists the RTL, the macro models and the bench, and period holds the core
# clock period of the runs.
define lp_bench_sources
	@mkdir -p $(1)
	python3 lp/rtl_variant.py $(LP_SRC)/design.json $(1) $(2)
	@{ cat $(1)/rtl.f; $(LP_BENCH_INFO) $(LP_SRC)/design.json files; } > $(1)/sources.f
	@$(LP_BENCH_INFO) $(LP_SRC)/design.json period > $(1)/period
endef

# $(1) run folder, $(2) top, $(3) more sources and options. The exit status
# and the run time in milliseconds are kept in the folder's status file.
define lp_bench_run
	rm -f $(1)/run.log $(1)/status
	status=0; start=$$(date +%s%N); \
	  $(LP_BENCH_SIM) --cache $(1)/cache -f $(1)/sources.f --top $(2) lp/macro_clock_check.sv $(3) \
	    $(LP_BENCH_TEST) +period_ns=$$(cat $(1)/period) \
	    < /dev/null > $(1)/run.log 2>&1 || status=$$?; \
	  echo "$$status $$(( ($$(date +%s%N) - start) / 1000000 ))" > $(1)/status
endef

# A run passes with exit status 0, BENCH PASS, no BENCH FAIL and no error
# report of the simulator
define lp_bench_passed
	@read status ms < $(1)/status; \
	  if [ "$$status" -eq 0 ] && grep -qx "BENCH PASS" $(1)/run.log && ! grep -q "BENCH FAIL" $(1)/run.log \
	     && ! grep -q "^ERROR" $(1)/run.log; then \
	    echo "$(notdir $(1)): the run passed in $$ms ms"; \
	  else \
	    grep -m 20 -E "^ERROR|BENCH FAIL|error" $(1)/run.log; \
	    echo "FAIL $(notdir $(1)): exit status $$status after $$ms ms, see $(1)/run.log"; exit 1; \
	  fi
endef

# A failing twin's run must end with error reports and an exit status other
# than 0, and not by the time limit
define lp_bench_failed
	@read status ms < $(1)/status; \
	  if [ "$$status" -eq 124 ]; then echo "FAIL $(notdir $(1)): the run reached its time limit"; exit 1; fi; \
	  if [ "$$status" -ne 0 ] && grep -q "^ERROR" $(1)/run.log; then \
	    echo "$(notdir $(1)): the run failed in $$ms ms, exit status $$status"; \
	  else \
	    echo "FAIL $(notdir $(1)): exit status $$status and no error report after $$ms ms"; exit 1; \
	  fi
	@grep -m 4 "^ERROR" $(1)/run.log | sed 's/similaun_dpd_tb\.dut\.//'
endef

# ============================================================================
# Macro clock check
# ============================================================================
# Every macro clock pin rises in exactly the cycles whose enable at the macro
# was high, and its inputs hold across its edge. The per-pin table is kept
# as clock.tsv for the power record. NETLIST=file runs the same check on a
# gate-level netlist.
lp-clock-check: $(if $(NETLIST),lp-clock-check-netlist,lp-clock-check-rtl)

lp-clock-check-rtl:
	$(MAKE) --no-print-directory lp-src
	$(call lp_bench_sources,$(LP_BENCH)/workload,none)
	$(call lp_bench_run,$(LP_BENCH)/workload,similaun_dpd_tb,-v $(KIT_CELLS))
	$(call lp_bench_passed,$(LP_BENCH)/workload)
	python3 lp/clock_table.py $(LP_BENCH)/workload/run.log --tsv $(LP_BENCH)/workload/clock.tsv
	@echo "lp-clock-check: PASS, table in $(LP_BENCH)/workload/clock.tsv"

# The gate of u_obs_a_mem held open in a copy: that pin alone must fail
lp-clock-check-bad:
	$(MAKE) --no-print-directory lp-src
	$(call lp_bench_sources,$(LP_BENCH)/open_gate,open_gate)
	$(call lp_bench_run,$(LP_BENCH)/open_gate,similaun_dpd_tb,-v $(KIT_CELLS))
	$(call lp_bench_failed,$(LP_BENCH)/open_gate)
	python3 lp/clock_table.py $(LP_BENCH)/open_gate/run.log --expect 'u_capture.u_obs_a_mem.u_mem/clk=count,edge' \
	  || { echo "lp-clock-check-bad: the check did not fail on u_obs_a_mem's clk alone"; exit 1; }
	@echo "lp-clock-check-bad: the check failed as expected"

# The gated clock of u_obs_a_mem reaches the macro after its input
# registers in a copy: the race check must report that pin alone
lp-race-check-bad:
	$(MAKE) --no-print-directory lp-src
	$(call lp_bench_sources,$(LP_BENCH)/late_clock,late_clock)
	$(call lp_bench_run,$(LP_BENCH)/late_clock,similaun_dpd_tb,-v $(KIT_CELLS))
	$(call lp_bench_failed,$(LP_BENCH)/late_clock)
	python3 lp/clock_table.py $(LP_BENCH)/late_clock/run.log --expect 'u_capture.u_obs_a_mem.u_mem/clk=race' \
	  || { echo "lp-race-check-bad: the race check did not report u_obs_a_mem's clk alone"; exit 1; }
	@echo "lp-race-check-bad: the check failed as expected"

# ============================================================================
# Macro clock check on a netlist
# ============================================================================
# The synthesized netlist of release 1.3 (make lp-synth) or the one named by
# NETLIST, with the kit's cell models and without delays, as the scan flush
# and reset runs of own_checks.mk. The cell model list is made in this
# folder by own_checks.mk's rule.
LP_NETLIST      = $(firstword $(realpath $(or $(NETLIST),$(LP_SYNTH))) $(abspath $(or $(NETLIST),$(LP_SYNTH))))
LP_NETLIST_RUN  = $(LP_BENCH)/netlist_$(subst /,_,$(patsubst $(BUILD_ROOT)/%,%,$(LP_NETLIST)))

lp-clock-check-netlist:
	@test -f $(LP_NETLIST) || { echo "FAIL lp-clock-check-netlist: no netlist $(LP_NETLIST) (make lp-synth)"; exit 1; }
	$(MAKE) --no-print-directory lp-src
	$(MAKE) --no-print-directory CHECKS=$(LP_BENCH) $(LP_BENCH)/cells/models.f
	@mkdir -p $(LP_NETLIST_RUN)
	@{ echo $(LP_NETLIST); $(LP_BENCH_INFO) $(LP_SRC)/design.json files; } > $(LP_NETLIST_RUN)/sources.f
	@$(LP_BENCH_INFO) $(LP_SRC)/design.json period > $(LP_NETLIST_RUN)/period
	$(call lp_bench_run,$(LP_NETLIST_RUN),similaun_dpd_tb,-f $(LP_BENCH)/cells/models.f -nospecify)
	python3 lp/clock_table.py $(LP_NETLIST_RUN)/run.log --tsv $(LP_NETLIST_RUN)/clock.tsv \
	  || { echo "FAIL lp-clock-check-netlist: $(LP_NETLIST)"; exit 1; }
	$(call lp_bench_passed,$(LP_NETLIST_RUN))
	@echo "lp-clock-check-netlist: PASS on $(LP_NETLIST)"

# ============================================================================
# Shift burst
# ============================================================================
# scan_en high for a burst between the first capture and its solve
# (lp/shift_burst_tb.sv). The run must pass, every gate must have been
# opened by scan_en for the whole burst, and every pin must have as many
# enabled cycles as in lp-clock-check's run, so that no access was due in
# the burst.
lp-shift-burst: lp-clock-check-rtl
	$(call lp_bench_sources,$(LP_BENCH)/burst,none)
	$(call lp_bench_run,$(LP_BENCH)/burst,shift_burst_tb,-v $(KIT_CELLS) lp/shift_burst_tb.sv)
	$(call lp_bench_passed,$(LP_BENCH)/burst)
	grep "^SHIFT BURST" $(LP_BENCH)/burst/run.log
	python3 lp/clock_table.py $(LP_BENCH)/burst/run.log --burst --enabled-as $(LP_BENCH)/workload/clock.tsv
	@echo "lp-shift-burst: PASS"

# Macro enables tied high in copies, all 128x64 wen_in in one and all
# 256x128 ce_in in the other. Each run must fail, with accesses in the
# burst on the tied pins. The coefficients stay right: in the burst a tied
# macro repeats its last write or reads the address it last accessed, so it
# is the macro clock check that fails. The bench's verdict is shown.
lp-shift-burst-bad:
	$(MAKE) --no-print-directory lp-src
	$(call lp_bench_sources,$(LP_BENCH)/burst_tied_wen,tied_wen)
	$(call lp_bench_run,$(LP_BENCH)/burst_tied_wen,shift_burst_tb,-v $(KIT_CELLS) lp/shift_burst_tb.sv)
	$(call lp_bench_failed,$(LP_BENCH)/burst_tied_wen)
	python3 lp/clock_table.py $(LP_BENCH)/burst_tied_wen/run.log --burst --expect '*/wclk=shift' \
	  || { echo "lp-shift-burst-bad: no access in the burst on every wclk pin alone"; exit 1; }
	$(call lp_bench_sources,$(LP_BENCH)/burst_tied_ce,tied_ce)
	$(call lp_bench_run,$(LP_BENCH)/burst_tied_ce,shift_burst_tb,-v $(KIT_CELLS) lp/shift_burst_tb.sv)
	$(call lp_bench_failed,$(LP_BENCH)/burst_tied_ce)
	python3 lp/clock_table.py $(LP_BENCH)/burst_tied_ce/run.log --burst --expect '*/clk=shift' \
	  || { echo "lp-shift-burst-bad: no access in the burst on every 256x128 clk pin alone"; exit 1; }
	@echo "lp-shift-burst-bad: the burst failed as expected on both"

# ============================================================================
# All of them
# ============================================================================
# The source copy first, then the runs side by side
lp-bench:
	$(MAKE) --no-print-directory lp-src
	$(MAKE) --no-print-directory -j $(LP_BENCH_JOBS) lp-clock-check-rtl lp-clock-check-bad lp-race-check-bad \
	  lp-shift-burst lp-shift-burst-bad

.PHONY: lp-clock-check lp-clock-check-rtl lp-clock-check-bad lp-race-check-bad lp-clock-check-netlist \
        lp-shift-burst lp-shift-burst-bad lp-bench
