# ============================================================================
# own_checks.mk : scan flush and reset checks, layout views for checks
# ============================================================================
# Sorts after flow.mk, whose RESULTS, SYNTH_NETLIST, PLATFORM_DIR and
# LAYPNR_RUN the rules below name in their prerequisites.

POPPY          = poppy
CHECK_THREADS  = 2
CHECK_TIMEOUT  = timeout 900

# Views of each results folder are kept apart, so that a layout built
# elsewhere (RESULTS=... on the command line) never passes for the flow's
CHECKS         = $(BUILD_ROOT)/checks
CHECK_LAYOUT   = $(CHECKS)/layout/$(subst /,_,$(patsubst $(BUILD_ROOT)/%,%,$(RESULTS)))
CHECK_STAGE    = $(if $(wildcard $(RESULTS)/6_final.odb),6_final,3_place)

# ============================================================================
# Layout views
# ============================================================================
# Private netlists and DEFs of a stage, written from its database.
# Physical cells carry no logic and have no simulation model.
$(CHECK_LAYOUT)/%.v: $(RESULTS)/%.odb
	@mkdir -p $(@D)
	echo 'read_db $<; write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $@' > $@.tcl
	$(LAYPNR_RUN) $@.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(CHECK_LAYOUT)/%.def: $(RESULTS)/%.odb
	@mkdir -p $(@D)
	echo 'read_db $<; write_def $@' > $@.tcl
	$(LAYPNR_RUN) $@.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

.PRECIOUS: $(CHECK_LAYOUT)/%.v $(CHECK_LAYOUT)/%.def

# ============================================================================
# Cell models
# ============================================================================
# The kit models RVT cells only. The LVT and SLVT cells have the same
# function, so run-time copies take their names.
KIT_MODELS     = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
CELL_MODELS    = $(CHECKS)/cells/models.f

$(CELL_MODELS): $(KIT_MODELS)
	@mkdir -p $(@D)
	@test -n "$(KIT_MODELS)" || { echo "FAIL models: none in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	rm -f $@.tmp
	for model in $(KIT_MODELS); do \
	  echo "-v $$model" >> $@.tmp; \
	  for vt in L SL; do \
	    copy=$(@D)/$$(basename $$model | sed "s/_RVT_/_$${vt}VT_/"); \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $$copy; \
	    echo "-v $$copy" >> $@.tmp; \
	  done; \
	done
	mv $@.tmp $@

# Netlists run from X in four states, without delays
CHECK_SIM      = $(CHECK_TIMEOUT) $(POPPY) sim -f $(CELL_MODELS) -nospecify --timescale 1ns/1ps \
                 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
                 sim/fakeram_256x128.v sim/fakeregfile_128x64.v

# ============================================================================
# Scan flush
# ============================================================================
SCAN_DIR       = $(CHECKS)/scan
SCAN_ORDER     = $(RESULTS)/scan_chains.tsv
SCAN_NETLIST   = $(CHECK_LAYOUT)/$(CHECK_STAGE).v

# $(1) netlist, $(2) run name
define scan_flush
	@test -f $(SCAN_ORDER) || { echo "FAIL check-scan: no chain order $(SCAN_ORDER)"; exit 1; }
	python3 scripts/scan_chains.py $(1) $(SCAN_ORDER) $(SCAN_DIR)/$(2).chains
	status=0; $(CHECK_SIM) --top scan_flush_tb scripts/scan_flush_tb.sv $(1) +chains=$(SCAN_DIR)/$(2).chains \
	  > $(SCAN_DIR)/$(2).log 2>&1 || status=$$?; \
	  grep -E "^(scan flush|chain |  chain |SCAN FLUSH)|error" $(SCAN_DIR)/$(2).log || true; \
	  [ $$status -eq 0 ] && grep -q "^SCAN FLUSH PASS: 12 chains" $(SCAN_DIR)/$(2).log \
	    && [ $$(grep -cE "^chain +[0-9]+ .* PASS$$" $(SCAN_DIR)/$(2).log) -eq 12 ]
endef

check-scan: $(SCAN_NETLIST) $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
	@echo "check-scan: $(CHECK_STAGE) netlist"
	$(call scan_flush,$<,$(CHECK_STAGE))
	@echo "check-scan: PASS"

# A copy with the SI nets of two neighbours in chain 0 traded. Chain 0
# must fail and the other eleven pass.
check-scan-bad: $(SCAN_NETLIST) $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
	python3 scripts/break_netlist.py swap-si --chains $(SCAN_ORDER) --chain 0 --position 600 $< $(SCAN_DIR)/broken.v
	if $(MAKE) --no-print-directory scan-flush-broken > $(SCAN_DIR)/broken.out 2>&1; then \
	  cat $(SCAN_DIR)/broken.out; echo "check-scan-bad: the flush passed a broken chain"; exit 1; fi
	cat $(SCAN_DIR)/broken.out
	grep -qE "^chain +0 .* FAIL$$" $(SCAN_DIR)/broken.log || { echo "check-scan-bad: chain 0 did not fail"; exit 1; }
	[ $$(grep -cE "^chain +[0-9]+ .* PASS$$" $(SCAN_DIR)/broken.log) -eq 11 ] || { echo "check-scan-bad: other chains failed too"; exit 1; }
	@echo "check-scan-bad: the flush failed as expected"

scan-flush-broken:
	$(call scan_flush,$(SCAN_DIR)/broken.v,broken)

# ============================================================================
# Reset from X
# ============================================================================
# The synthesized netlist, and the final one once it exists. Another stage
# can be named on the command line (RESET_STAGE=3_place).
RESET_DIR      = $(CHECKS)/reset
RESET_TB       = scripts/reset_x_tb.sv
RESET_STAGE    = $(if $(wildcard $(RESULTS)/6_final.odb),6_final)
RESET_NETLISTS = $(SYNTH_NETLIST) $(foreach stage,$(RESET_STAGE),$(CHECK_LAYOUT)/$(stage).v)

# $(1) netlist, $(2) log
define reset_x
	@test -f $(1) || { echo "FAIL check-reset-x: no netlist $(1)"; exit 1; }
	status=0; $(CHECK_SIM) --top reset_x_tb $(RESET_TB) $(1) > $(2) 2>&1 || status=$$?; \
	  grep -vE "^ *Time:|^$$" $(2) | tail -n 16; \
	  [ $$status -eq 0 ] && grep -q "^RESET X PASS" $(2)
endef

check-reset-x: $(CELL_MODELS) $(foreach stage,$(RESET_STAGE),$(CHECK_LAYOUT)/$(stage).v)
	@mkdir -p $(RESET_DIR)
	@echo "check-reset-x: synthesized netlist"
	$(MAKE) --no-print-directory reset-x-run RESET_NETLIST=$(SYNTH_NETLIST) RESET_LOG=$(RESET_DIR)/synth.log
	$(foreach stage,$(RESET_STAGE),@echo "check-reset-x: $(stage) netlist")
	$(foreach stage,$(RESET_STAGE),$(MAKE) --no-print-directory reset-x-run \
	  RESET_NETLIST=$(CHECK_LAYOUT)/$(stage).v RESET_LOG=$(RESET_DIR)/$(stage).log)
	@$(if $(RESET_STAGE),true,echo "check-reset-x: no final netlist yet, so only the synthesized one was run")
	@echo "check-reset-x: PASS"

reset-x-run:
	$(call reset_x,$(RESET_NETLIST),$(RESET_LOG))

# A copy of the synthesized netlist whose coef_valid flop loads its own
# state, so that its reset is gone. coef_valid must stay unknown. Once a
# final netlist exists, a copy of it gets the same fault on the last flop
# of chain 0, and scan_out bit 0 alone must stay unknown.
check-reset-x-bad: $(CELL_MODELS) $(foreach stage,$(RESET_STAGE),$(CHECK_LAYOUT)/$(stage).v)
	@mkdir -p $(RESET_DIR)
	@test -f $(SYNTH_NETLIST) || { echo "FAIL check-reset-x-bad: no synthesized netlist $(SYNTH_NETLIST)"; exit 1; }
	python3 scripts/break_netlist.py hold-flop --flop 'coef_valid_q$$_DFF_P_' $(SYNTH_NETLIST) $(RESET_DIR)/broken.v
	if $(MAKE) --no-print-directory reset-x-broken > $(RESET_DIR)/broken.out 2>&1; then \
	  cat $(RESET_DIR)/broken.out; echo "check-reset-x-bad: the check passed a flop without reset"; exit 1; fi
	cat $(RESET_DIR)/broken.out
	grep -qE "^coef_valid +control +[0-9]+ samples +[1-9]" $(RESET_DIR)/broken.log \
	  || { echo "check-reset-x-bad: coef_valid was not found unknown"; exit 1; }
	$(foreach stage,$(RESET_STAGE),$(MAKE) --no-print-directory reset-x-chain-end-bad RESET_FINAL=$(CHECK_LAYOUT)/$(stage).v)
	@$(if $(RESET_STAGE),true,echo "check-reset-x-bad: no final netlist yet, so the chain end was not broken")
	@echo "check-reset-x-bad: the check failed as expected"

reset-x-broken:
	$(call reset_x,$(RESET_DIR)/broken.v,$(RESET_DIR)/broken.log)

reset-x-chain-end-bad:
	@test -f $(SCAN_ORDER) || { echo "FAIL check-reset-x-bad: no chain order $(SCAN_ORDER)"; exit 1; }
	last=$$(awk -F'\t' '!/^#/ && $$1 == 0 { name = $$4 } END { print name }' $(SCAN_ORDER)); \
	  test -n "$$last" || { echo "FAIL check-reset-x-bad: chain 0 has no flops in $(SCAN_ORDER)"; exit 1; }; \
	  python3 scripts/break_netlist.py hold-flop --flop "$$last" $(RESET_FINAL) $(RESET_DIR)/broken_end.v
	if $(MAKE) --no-print-directory reset-x-run RESET_NETLIST=$(RESET_DIR)/broken_end.v \
	     RESET_LOG=$(RESET_DIR)/broken_end.log > $(RESET_DIR)/broken_end.out 2>&1; then \
	  cat $(RESET_DIR)/broken_end.out; echo "check-reset-x-bad: the check passed a chain that ends on a flop without reset"; exit 1; fi
	cat $(RESET_DIR)/broken_end.out
	grep -qE "^scan_out +data +[0-9]+ samples +[1-9][0-9]* unknown, .* bits 00001$$" $(RESET_DIR)/broken_end.log \
	  || { echo "check-reset-x-bad: scan_out bit 0 alone was not found unknown"; exit 1; }

.PHONY: check-scan check-scan-bad scan-flush-broken check-reset-x check-reset-x-bad reset-x-run reset-x-broken \
        reset-x-chain-end-bad

include scripts/checks.mk
