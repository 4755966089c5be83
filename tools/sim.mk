# ============================================================================
# sim.mk : testbench runs on poppy and Verilator
# ============================================================================

POPPY        = poppy
VERILATOR    = verilator
SIM_THREADS  = 2
BENCH_SEED  ?= 1

SIM_ROOT    ?= $(shell readlink -f build)
SIM_BUILD    = $(SIM_ROOT)/sim
KIT_CELLS    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# ============================================================================
# Bench description
# ============================================================================
# design.json holds the sources, the bench and its runs; the macro models come
# from the sign-off configuration, as on the sign-off bench
BENCH_INFO   = python3 -c 'import json, sys, tomllib; \
  d = json.load(open("design.json")); b = d["bench"]; \
  m = [f for x in tomllib.load(open("signoff/similaun_dpd.toml", "rb")).get("macro", []) for f in x["model"]]; \
  w = sys.argv[1]; \
  print(b["top"] if w == "top" else d["clocks"][0]["period_ns"] if w == "period" else \
        "\n".join(d["files"] + m + b["files"]) if w == "files" else \
        "\n".join(b["plusargs"]))'

BENCH_TOP    = $(shell $(BENCH_INFO) top)
BENCH_PERIOD = $(shell $(BENCH_INFO) period)
BENCH_SRCS   = $(shell $(BENCH_INFO) files)

$(SIM_BUILD)/bench.f: design.json signoff/similaun_dpd.toml
	@mkdir -p $(@D)
	$(BENCH_INFO) files > $@

# ============================================================================
# Runs
# ============================================================================
# Each plusargs entry of design.json is one run, from the project root, with
# the first clock's period last. A run passes when its last line, the
# simulator's own report lines aside, is BENCH PASS and no line holds
# BENCH FAIL. $(1) is the simulator command, $(2) the log folder.
define bench_runs
	@mkdir -p $(2)
	@$(BENCH_INFO) plusargs | { \
	  passed=0; failed=0; \
	  while read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	    log=$(2)/$$name.log; \
	    start=$$(date +%s%N); \
	    $(1) $$args +period_ns=$(BENCH_PERIOD) < /dev/null > $$log 2>&1 || true; \
	    ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    last=$$(grep -v '^- ' $$log | grep -v '^[[:space:]]*$$' | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	      verdict=PASS; passed=$$((passed + 1)); \
	    else \
	      verdict=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    printf '%-28s %s %6d ms\n' "$$name" "$$verdict" "$$ms" | tee -a $(2)/summary.txt; \
	    if [ $$verdict = FAIL ]; then grep -m 3 'BENCH FAIL' $$log | sed 's/^/    /' || true; fi; \
	  done; \
	  echo "$$passed passed, $$failed failed"; \
	  [ $$failed -eq 0 ]; }
endef

POPPY_RUN    = $(POPPY) sim -f $(SIM_BUILD)/bench.f -v $(KIT_CELLS) --timescale 1ns/1ps \
               --top $(BENCH_TOP) --seed $(BENCH_SEED) --threads $(SIM_THREADS) \
               --build-threads $(SIM_THREADS) --cache $(SIM_BUILD)/poppy/cache

# Every run on poppy
bench: $(SIM_BUILD)/bench.f
	@rm -f $(SIM_BUILD)/poppy/summary.txt
	$(call bench_runs,$(POPPY_RUN),$(SIM_BUILD)/poppy)

# One run on poppy: make bench-one ARGS='+test=ring'
bench-one: $(SIM_BUILD)/bench.f
	@mkdir -p $(SIM_BUILD)/poppy
	$(POPPY_RUN) $(ARGS) +period_ns=$(BENCH_PERIOD)

# ============================================================================
# Verilator build as on the sign-off bench
# ============================================================================
VERILATED    = $(SIM_BUILD)/verilator/V$(BENCH_TOP)

$(VERILATED): $(SIM_BUILD)/bench.f $(BENCH_SRCS)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module $(BENCH_TOP) \
	  -Mdir $(@D) -j $(SIM_THREADS) -f $(SIM_BUILD)/bench.f $(KIT_CELLS) > $(@D)/build.log 2>&1 \
	  || { tail -n 20 $(@D)/build.log; exit 1; }

bench-verilator: $(VERILATED)
	@rm -f $(SIM_BUILD)/verilator/summary.txt
	$(call bench_runs,$(VERILATED),$(SIM_BUILD)/verilator)

.PHONY: bench bench-one bench-verilator
