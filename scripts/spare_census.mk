# ============================================================================
# spare_census.mk : census and reach of the spare cells
# ============================================================================

SPARE_DIR        = $(CHECKS)/spare
SPARE_STAGE      = 6_final
SPARE_DEF        = $(RESULTS)/$(SPARE_STAGE).def
SPARE_MODULES    = $(RESULTS)/spare_modules.tsv
SPARE_CHAINS     = $(RESULTS)/scan_chains.tsv
SPARE_SLACK      = $(SPARE_DIR)/slack_SS.tsv

# Spares used by a metal-only change, as listed by its change script. Left
# empty, every spare must be unused. Otherwise each domain expects its
# spare flops used:unused, the used count exact and the unused one a
# minimum (near the logic in the local domains), and a module counts in the
# reach while it keeps SPARE_KEEP_GATES unused gates.
SPARE_USED       =
SPARE_FLOPS_USED = core_clk:0:4 ring_clk:3:1 orxa_clk:0:4 orxb_clk:0:4
SPARE_KEEP_GATES = 9
spare_use        = $(if $(SPARE_USED),--used $(1) --flops-used '$(SPARE_FLOPS_USED)' --keep-gates $(SPARE_KEEP_GATES))

# Module contents and widths come from the spare flow settings unless
# given on the command line
SPARE_SETTINGS   = $(PROJECT)/flow/config_spare.mk
spare_setting    = $(shell test -f $(SPARE_SETTINGS) && $(MAKE) -s --no-print-directory -f $(SPARE_SETTINGS) \
                     DESIGN_CONFIG=$(SPARE_SETTINGS) --eval 'spare-setting: ; @echo $$($(1))' spare-setting 2>/dev/null)
SPARE_GATES      = $(call spare_setting,SPARE_GATES)
SPARE_FLOP       = $(call spare_setting,SPARE_FLOP)
SPARE_FLOPS      = $(call spare_setting,SPARE_FLOPS)
SPARE_TIE        = $(call spare_setting,SPARE_TIE)
SPARE_WIDTHS     = lattice:$(call spare_setting,SPARE_MODULE_WIDTH) strip:$(call spare_setting,SPARE_STRIP_MODULE_WIDTH)
SPARE_LOCAL      = $(foreach domain,$(call spare_setting,SPARE_DOMAINS),$(firstword $(subst :, ,$(domain))))

# Limits, um and ps
SPARE_REACH      = 40
SPARE_NEAREST    = 4
SPARE_DOMAIN_MIN = 4
SPARE_TILE       = 18
SPARE_PROMISE    = 100

SPARE_CENSUS     = python3 scripts/spare_census.py \
                     --lefs '$(CHECK_LEFS)' --modules $(SPARE_MODULES) --chains $(SPARE_CHAINS) \
                     --gates '$(SPARE_GATES)' --flop '$(SPARE_FLOP)' --flops '$(SPARE_FLOPS)' \
                     --tie '$(SPARE_TIE)' --widths '$(SPARE_WIDTHS)' --local-domains '$(SPARE_LOCAL)' \
                     --reach $(SPARE_REACH) --nearest $(SPARE_NEAREST) --domain-min $(SPARE_DOMAIN_MIN) \
                     --tile $(SPARE_TILE) --promise $(SPARE_PROMISE)

# ============================================================================
# Slack per endpoint
# ============================================================================
# func at SS on sign-off's parasitics, the same run as the lane report's
$(SPARE_SLACK): $(RESULTS)/6_final.def scripts/spare_slack.tcl $(SDC_DIR)/func.sdc
	@mkdir -p $(@D)
	@test -s $(call signoff_spef,SS) || { echo "FAIL spare-census: no $(call signoff_spef,SS)"; exit 1; }
	@test $(call signoff_spef,SS) -nt $(RESULTS)/6_final.odb \
	  || { echo "FAIL spare-census: $(call signoff_spef,SS) is older than the layout"; exit 1; }
	LIBS='$(call corner_libs,SS)' LEFS='$(CHECK_LEFS)' DEF=$< SPEF=$(call signoff_spef,SS) \
	  SDC=$(PROJECT)/$(SDC_DIR)/func.sdc RESULT=$@.part \
	  $(CHECK_OPENROAD) scripts/spare_slack.tcl > $(SPARE_DIR)/slack_SS.log 2>&1 \
	  || { grep -E "FAIL|rror" $(SPARE_DIR)/slack_SS.log | tail -n 5; echo "FAIL spare-census: the timing run stopped"; exit 1; }
	grep "^spare_slack:" $(SPARE_DIR)/slack_SS.log
	mv $@.part $@

# ============================================================================
# Census
# ============================================================================
# The final layout is checked whole. On any other stage the clock tree,
# chain and slack parts cannot run, so the census fails there.
spare-census: $(SPARE_DEF) $(if $(filter 6_final,$(SPARE_STAGE)),$(SPARE_SLACK))
	@mkdir -p $(SPARE_DIR)
	rm -f $(SPARE_DIR)/census.txt
	$(SPARE_CENSUS) --def $< --stage $(SPARE_STAGE) $(if $(filter 6_final,$(SPARE_STAGE)),--slack $(SPARE_SLACK)) \
	  $(call spare_use,$(SPARE_USED)) --report $(SPARE_DIR)/census.txt

# Placement alone: the clock tree, chain and slack parts are skipped, and
# the report says so
spare-census-placed: $(RESULTS)/3_place.def
	@mkdir -p $(SPARE_DIR)
	rm -f $(SPARE_DIR)/census_placed.txt
	$(SPARE_CENSUS) --def $< --stage 3_place --placed --report $(SPARE_DIR)/census_placed.txt

# ============================================================================
# Failing twin
# ============================================================================
# A copy of the layout with one spare gate input on a functional net, one
# spare gate output driving a functional load, the ring_clk modules moved
# to the far corner and the modules around one lattice point removed. The
# census must fail on each, naming the cell, domain or point. With used
# spares, one input of a used gate also goes back to its tie and an unused
# gate is added to the table, and each must fail as a used input on a tie.
SPARE_BAD        = $(SPARE_DIR)/broken
SPARE_BAD_STAGE  = $(SPARE_STAGE)
SPARE_BAD_FAULTS = tie_input open_output domain reach $(if $(SPARE_USED),used_tie)

spare-census-bad: $(RESULTS)/$(SPARE_BAD_STAGE).def $(if $(filter 6_final,$(SPARE_BAD_STAGE)),$(SPARE_SLACK))
	rm -rf $(SPARE_BAD) && mkdir -p $(SPARE_BAD)
	python3 scripts/break_spares.py --def $< --lefs '$(CHECK_LEFS)' --modules $(SPARE_MODULES) --reach $(SPARE_REACH) \
	  $(if $(SPARE_USED),--used $(SPARE_USED) --out-used $(SPARE_BAD)/spares_used.tsv) \
	  --out-def $(SPARE_BAD)/$(SPARE_BAD_STAGE).def --out-modules $(SPARE_BAD)/spare_modules.tsv \
	  --expected $(SPARE_BAD)/expected.txt
	if $(SPARE_CENSUS) --def $(SPARE_BAD)/$(SPARE_BAD_STAGE).def --modules $(SPARE_BAD)/spare_modules.tsv \
	     --stage $(SPARE_BAD_STAGE) $(if $(filter 6_final,$(SPARE_BAD_STAGE)),--slack $(SPARE_SLACK),--placed) \
	     $(call spare_use,$(SPARE_BAD)/spares_used.tsv) \
	     --report $(SPARE_BAD)/census.txt > $(SPARE_BAD)/census.out 2>&1; then \
	  echo "spare-census-bad: the census passed a broken layout"; exit 1; fi
	grep "^FAIL" $(SPARE_BAD)/census.txt | head -n 20
	for fault in $(SPARE_BAD_FAULTS); do \
	  grep -q "^$$fault " $(SPARE_BAD)/expected.txt || { echo "spare-census-bad: no $$fault fault was made"; exit 1; }; \
	done
	while read -r fault subject; do \
	  grep -qF "FAIL $$fault $$subject" $(SPARE_BAD)/census.txt \
	    || { echo "spare-census-bad: no $$fault failure on $$subject"; exit 1; }; \
	done < $(SPARE_BAD)/expected.txt
	@echo "spare-census-bad: the census failed as expected"

.PHONY: spare-census spare-census-placed spare-census-bad
