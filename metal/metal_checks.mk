# ============================================================================
# metal_checks.mk : release 1.5's own checks of the metal-only change
# ============================================================================
# The wiring comparison holds every net but the spare patch's touched ones,
# clock nets included, to release 1.4's final DEF, and names the touched
# nets in the DRC deck's sampled windows once the mask list has read them;
# its failing twin moves one point of a clock wire.
METAL_WIRING_DIR = $(METAL_CHECKS)/wiring

metal-wiring: $(METAL_RESULTS)/6_final.def $(SPARE_RESULTS)/6_final.def
	@mkdir -p $(METAL_WIRING_DIR)
	python3 metal/wiring_compare.py $(SPARE_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.def \
	  $(METAL_RESULTS)/edits.nets $(if $(wildcard $(METAL_WINDOWS)),--windows $(METAL_WINDOWS)) \
	  --report $(METAL_WIRING_DIR)/wiring.txt

metal-wiring-bad: $(METAL_RESULTS)/6_final.def $(SPARE_RESULTS)/6_final.def
	@mkdir -p $(METAL_WIRING_DIR)
	python3 metal/break_wiring.py $(METAL_RESULTS)/6_final.def $(METAL_WIRING_DIR)/broken.def > $(METAL_WIRING_DIR)/broken_net.txt
	if python3 metal/wiring_compare.py $(SPARE_RESULTS)/6_final.def $(METAL_WIRING_DIR)/broken.def \
	     $(METAL_RESULTS)/edits.nets > $(METAL_WIRING_DIR)/broken.txt 2>&1; then \
	  echo "metal-wiring-bad: the comparison passed a moved clock wire"; exit 1; fi
	cat $(METAL_WIRING_DIR)/broken.txt
	grep -q "^FAIL clock nets rewired: 1 ($$(cat $(METAL_WIRING_DIR)/broken_net.txt))" $(METAL_WIRING_DIR)/broken.txt \
	  || { echo "metal-wiring-bad: no failure on the moved clock net"; exit 1; }
	@echo "metal-wiring-bad: the comparison failed as expected"
	rm -f $(METAL_WIRING_DIR)/broken.def

.PHONY: metal-wiring metal-wiring-bad

# The mask list with the DRC deck's sampled windows of the sign-off run,
# read from its clips (V1 to V7 in the platform's layer map)
METAL_WINDOWS    = $(CHECKS)/mask_list/drc_windows.txt
CUT_LAYERS       = 21/0 25/0 35/0 45/0 55/0 65/0 75/0

metal-mask-list:
	@mkdir -p $(CHECKS)/mask_list
	$(MASK_PYTHON) scripts/drc_windows.py $(SIGNOFF_OUT)/drc $(METAL_WINDOWS) $(CUT_LAYERS)
	$(MAKE) --no-print-directory mask-list MASK_LIST_WINDOWS=$(METAL_WINDOWS)

.PHONY: metal-mask-list
