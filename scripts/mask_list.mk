# ============================================================================
# mask_list.mk : masks to make again for a metal-only change
# ============================================================================
# scripts/mask_list.py compares OLD_GDS, the GDS whose masks were made
# (release 1.4's, which its package carries unchanged), with NEW_GDS layer
# by layer. It fails where a device layer (the layers up to V0, the
# threshold voltage and SRAM layers) differs, where any cell but the top
# cell differs inside, where a cell other than a via is added, removed or
# placed elsewhere, and where M1 changes without MASK_LIST_M1_REASON. Every
# metal and via layer that differs is a mask to make again. The layer names
# and classes come from the platform's KLayout layer map. MASK_LIST_WINDOWS
# names a file of windows (NAME X1 Y1 X2 Y2 in um, one a line), and the
# list gives the changed area inside each.
OLD_GDS          = $(SPARE_RESULTS)/6_final.gds
NEW_GDS          = $(RESULTS)/6_final.gds
MASK_LIST_DIR    = $(CHECKS)/mask_list
MASK_LIST_M1_REASON =
MASK_LIST_WINDOWS =
MASK_PYTHON      = $(or $(PYTHON_EXE),python3)

mask_m1_option   = $(if $(MASK_LIST_M1_REASON),--m1-reason '$(MASK_LIST_M1_REASON)')

# $(1) old GDS, $(2) new GDS, $(3) result folder, $(4) further options
mask_list_run    = $(MASK_PYTHON) scripts/mask_list.py $(1) $(2) --out $(3) \
                     --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyp --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
                     $(if $(MASK_LIST_WINDOWS),--windows $(MASK_LIST_WINDOWS)) $(4)

mask-list:
	@test -s $(OLD_GDS) || { echo "FAIL mask-list: no old GDS $(OLD_GDS)"; exit 1; }
	@test -s $(NEW_GDS) || { echo "FAIL mask-list: no new GDS $(NEW_GDS)"; exit 1; }
	@mkdir -p $(MASK_LIST_DIR)
	$(call mask_list_run,$(OLD_GDS),$(NEW_GDS),$(MASK_LIST_DIR),$(mask_m1_option)) > $(MASK_LIST_DIR)/check.out 2>&1 \
	  || { cat $(MASK_LIST_DIR)/check.out; exit 1; }
	cat $(MASK_LIST_DIR)/check.out

# ============================================================================
# Failing twin
# ============================================================================
# Three copies of NEW_GDS, each with one fault the list must fail on by name:
#  - device: a GATE rectangle in the top cell;
#  - cell: a fin rectangle inside the standard cell MASK_BAD_CELL;
#  - m1: an M1 square at the corner of the die, where no M1 lies, listed
#    without a reason.
# Each copy must fail on its own fault and on nothing else.
MASK_BAD         = $(MASK_LIST_DIR)/broken
MASK_BAD_BOX     = 7/0:100,70,100.016,70.2
MASK_BAD_CELL    = SDFHx1_ASAP7_75t_R
MASK_BAD_CELL_BOX = 2/0:0.1,0.1,0.2,0.11
MASK_BAD_M1_BOX  = 19/0:0.5,0.5,1.5,1.5
mask_bad_device  = ^FAIL mask-list: device layer Gate drawing (7/0) differs
mask_bad_cell    = ^FAIL mask-list: cell $(MASK_BAD_CELL) differs inside
mask_bad_m1      = ^FAIL mask-list: M1 changes

# $(1) fault, $(2) further options
define mask_bad_run
	if $(call mask_list_run,$(OLD_GDS),$(MASK_BAD)/$(1).gds,$(MASK_BAD)/$(1),$(2)) > $(MASK_BAD)/$(1).out 2>&1; then \
	  echo "mask-list-bad: the list passed the $(1) fault"; exit 1; fi
	grep "^FAIL" $(MASK_BAD)/$(1).out | sed 's/^/  $(1): /'
endef

mask-list-bad:
	@test -s $(OLD_GDS) || { echo "FAIL mask-list-bad: no old GDS $(OLD_GDS)"; exit 1; }
	@test -s $(NEW_GDS) || { echo "FAIL mask-list-bad: no new GDS $(NEW_GDS)"; exit 1; }
	rm -rf $(MASK_BAD) && mkdir -p $(MASK_BAD)
	$(MASK_PYTHON) scripts/break_gds.py $(NEW_GDS) $(MASK_BAD)/device.gds --box $(MASK_BAD_BOX)
	$(MASK_PYTHON) scripts/break_gds.py $(NEW_GDS) $(MASK_BAD)/cell.gds --cell $(MASK_BAD_CELL) --box $(MASK_BAD_CELL_BOX)
	$(MASK_PYTHON) scripts/break_gds.py $(NEW_GDS) $(MASK_BAD)/m1.gds --box $(MASK_BAD_M1_BOX)
	$(call mask_bad_run,device,$(mask_m1_option))
	$(call mask_bad_run,cell,$(mask_m1_option))
	$(call mask_bad_run,m1,)
	grep -q "$(mask_bad_device)" $(MASK_BAD)/device.out || { echo "mask-list-bad: no failure of the device layer"; exit 1; }
	grep -q "$(mask_bad_cell)" $(MASK_BAD)/cell.out || { echo "mask-list-bad: no failure of $(MASK_BAD_CELL)"; exit 1; }
	grep -q "$(mask_bad_m1)" $(MASK_BAD)/m1.out || { echo "mask-list-bad: no failure of M1"; exit 1; }
	if grep "^FAIL" $(MASK_BAD)/device.out | grep -v "$(mask_bad_device)" \
	   || grep "^FAIL" $(MASK_BAD)/cell.out | grep -v "$(mask_bad_cell)" \
	   || grep "^FAIL" $(MASK_BAD)/m1.out | grep -v "$(mask_bad_m1)"; then \
	  echo "mask-list-bad: a fault failed on more than its own"; exit 1; fi
	@echo "mask-list-bad: the list failed as expected"

.PHONY: mask-list mask-list-bad
