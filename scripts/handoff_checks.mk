# ============================================================================
# handoff_checks.mk : pin order and chain table checks for hand-off
# ============================================================================

# ============================================================================
# Pin order
# ============================================================================
# scripts/pin_order.py holds NEW_LEF_PINS, release 1.6's abstract in its
# smaller outline, to OLD_LEF, release 1.5's package LEF. Every signal pin
# must stand on the same edge (the one its shape touches), on the same
# layer and in the same order along that edge, and VDD and VSS must have
# every shape on M8 in both. Places may differ. Any abstract it cannot read
# (no SIZE, a pin without a shape, a layer that the technology LEF does not
# route) fails the check.
OLD_LEF          = $(FLOW_BUILD)/handoff_metal/$(DESIGN).lef
NEW_LEF_PINS     = $(FLOW_BUILD)/handoff_compact/$(DESIGN).lef
PIN_ORDER_DIR    = $(CHECKS)/pin_order
PIN_ORDER        = python3 scripts/pin_order.py --macro $(DESIGN) --tech $(firstword $(LAYOUT_LEFS))

pin-order:
	@test -s $(OLD_LEF) || { echo "FAIL pin-order: no old abstract $(OLD_LEF)"; exit 1; }
	@test -s $(NEW_LEF_PINS) || { echo "FAIL pin-order: no new abstract $(NEW_LEF_PINS)"; exit 1; }
	@mkdir -p $(PIN_ORDER_DIR)
	$(PIN_ORDER) $(OLD_LEF) $(NEW_LEF_PINS) > $(PIN_ORDER_DIR)/check.txt 2>&1 \
	  || { grep -v "^PASS " $(PIN_ORDER_DIR)/check.txt; exit 1; }
	grep -v "^PASS " $(PIN_ORDER_DIR)/check.txt

# A copy of the new abstract with the shapes of two neighbours on the east
# edge exchanged. The check must fail on these two pins and nothing else.
PIN_SWAP         = ref_a_i[3] ref_a_i[4]
pin_swap_quoted  = $(foreach pin,$(PIN_SWAP),'$(pin)')

pin-order-bad:
	@test -s $(OLD_LEF) || { echo "FAIL pin-order-bad: no old abstract $(OLD_LEF)"; exit 1; }
	@test -s $(NEW_LEF_PINS) || { echo "FAIL pin-order-bad: no new abstract $(NEW_LEF_PINS)"; exit 1; }
	@mkdir -p $(PIN_ORDER_DIR)
	python3 scripts/break_lef.py $(NEW_LEF_PINS) $(PIN_ORDER_DIR)/swapped.lef --swap $(pin_swap_quoted)
	if $(PIN_ORDER) $(OLD_LEF) $(PIN_ORDER_DIR)/swapped.lef > $(PIN_ORDER_DIR)/swapped.txt 2>&1; then \
	  echo "pin-order-bad: the check passed two swapped pins"; exit 1; fi
	grep -v "^PASS " $(PIN_ORDER_DIR)/swapped.txt
	for pin in $(pin_swap_quoted); do \
	  grep -qF "FAIL pin $$pin: " $(PIN_ORDER_DIR)/swapped.txt || { echo "pin-order-bad: no failure on $$pin"; exit 1; }; \
	done
	[ $$(grep -c "^FAIL" $(PIN_ORDER_DIR)/swapped.txt) -eq $(words $(PIN_SWAP)) ] \
	  || { echo "pin-order-bad: other items failed too"; exit 1; }
	@echo "pin-order-bad: the check failed as expected"

# ============================================================================
# Chain table of the integration notes
# ============================================================================
# scripts/chain_notes.py takes one release's chain table from the notes and
# compares every chain (clock, flops and, where given, polarity and pins)
# and the full load with the table that check-scan wrote from the layout's
# netlist. The flush must have passed, and its table must agree with the
# layout's chain order. CHAIN_LABEL names an RST label set before the
# table, or before the section that holds it, and CHAIN_SECTION a section
# title instead. The table needs the columns Chain, Clock and Flops (and
# may have Polarity, scan_in, scan_out and Run), and exactly one sentence
# "A full load ... takes N shift cycles" must follow it in its section.
CHAIN_NOTES      = doc/integration.rst
CHAIN_LABEL      = scan-chains-1.6
CHAIN_SECTION    =
CHAIN_TABLE      = $(SCAN_DIR)/$(CHECK_STAGE).chains
CHAIN_FLUSH_LOG  = $(SCAN_DIR)/$(CHECK_STAGE).log
CHAIN_NOTES_DIR  = $(CHECKS)/chain_notes

chain_select     = $(if $(CHAIN_SECTION),--section '$(CHAIN_SECTION)',--label '$(CHAIN_LABEL)')
CHAIN_CHECK      = python3 scripts/chain_notes.py --flush $(CHAIN_TABLE) --flush-log $(CHAIN_FLUSH_LOG) \
                     --order $(SCAN_ORDER) $(chain_select)

chain-notes:
	@test -s $(CHAIN_TABLE) || { echo "FAIL chain-notes: no flush table $(CHAIN_TABLE), check-scan runs first"; exit 1; }
	@test -s $(SCAN_ORDER) || { echo "FAIL chain-notes: no chain order $(SCAN_ORDER)"; exit 1; }
	@test $(CHAIN_TABLE) -nt $(SCAN_ORDER) || { echo "FAIL chain-notes: $(CHAIN_TABLE) is older than $(SCAN_ORDER)"; exit 1; }
	@mkdir -p $(CHAIN_NOTES_DIR)
	$(CHAIN_CHECK) $(CHAIN_NOTES) > $(CHAIN_NOTES_DIR)/check.txt 2>&1 || { cat $(CHAIN_NOTES_DIR)/check.txt; exit 1; }
	cat $(CHAIN_NOTES_DIR)/check.txt

# A copy of the notes with chain CHAIN_BAD, which needs a row of its own,
# one flop longer. The check must fail on that chain alone.
CHAIN_BAD        = 11

chain-notes-bad:
	@test -s $(CHAIN_TABLE) || { echo "FAIL chain-notes-bad: no flush table $(CHAIN_TABLE), check-scan runs first"; exit 1; }
	@mkdir -p $(CHAIN_NOTES_DIR)
	python3 scripts/break_notes.py $(CHAIN_NOTES) $(CHAIN_NOTES_DIR)/broken.rst $(chain_select) --chain $(CHAIN_BAD)
	if $(CHAIN_CHECK) $(CHAIN_NOTES_DIR)/broken.rst > $(CHAIN_NOTES_DIR)/broken.txt 2>&1; then \
	  cat $(CHAIN_NOTES_DIR)/broken.txt; echo "chain-notes-bad: the check passed a wrong chain length"; exit 1; fi
	cat $(CHAIN_NOTES_DIR)/broken.txt
	grep -q "^FAIL chain $(CHAIN_BAD): " $(CHAIN_NOTES_DIR)/broken.txt \
	  || { echo "chain-notes-bad: no failure on chain $(CHAIN_BAD)"; exit 1; }
	[ $$(grep -c "^FAIL" $(CHAIN_NOTES_DIR)/broken.txt) -eq 1 ] || { echo "chain-notes-bad: other items failed too"; exit 1; }
	@echo "chain-notes-bad: the check failed as expected"

.PHONY: pin-order pin-order-bad chain-notes chain-notes-bad
