# ============================================================================
# release_hashes.mk : rebuilt release layouts against R43's hashes
# ============================================================================
# Releases 1.1, 1.3 and 1.4 keep R43's sign-off while their final DEF, GDS
# and netlist hash as the files R43 signed off, and the sign-off version
# and every file of the platform folder are as they were. release-hashes
# writes the check's lines to RELEASE_HASHES_OUT and stops the make when a
# layout file differs or is missing. When only the sign-off version or the
# kit differs, it leaves RELEASE_HASHES_SIGNOFF and succeeds, and every
# layout must then be signed off. The caller tests that file, not the exit
# status, because make itself exits with 2 on any failure.
RELEASE_HASHES          = python3 scripts/release_hashes.py
RELEASE_HASHES_TABLE    = runs/release_files.tsv
RELEASE_HASHES_VARIANTS = eco lp spare
RELEASE_HASHES_RESULTS  = $(FLOW_BUILD)/results/asap7/$(DESIGN)
RELEASE_HASHES_OUT      = $(BUILD_ROOT)/release_hashes.txt
RELEASE_HASHES_SIGNOFF  = $(BUILD_ROOT)/release_hashes.signoff

# Set only to test the check with another sign-off version
RELEASE_HASHES_VERSION  =

# $(1) results folder
release_hashes_check    = $(RELEASE_HASHES) check --table $(RELEASE_HASHES_TABLE) --results $(1) \
                            --platform $(PLATFORM_DIR) --variants $(RELEASE_HASHES_VARIANTS) \
                            $(if $(RELEASE_HASHES_VERSION),--signoff-version '$(RELEASE_HASHES_VERSION)')

release-hashes:
	@mkdir -p $(BUILD_ROOT)
	rm -f $(RELEASE_HASHES_OUT) $(RELEASE_HASHES_SIGNOFF)
	status=0; $(call release_hashes_check,$(RELEASE_HASHES_RESULTS)) > $(RELEASE_HASHES_OUT) 2>&1 || status=$$?; \
	cat $(RELEASE_HASHES_OUT); \
	case $$status in \
	  0) ;; \
	  2) tail -n 1 $(RELEASE_HASHES_OUT) > $(RELEASE_HASHES_SIGNOFF) ;; \
	  *) exit 1 ;; \
	esac

# ============================================================================
# Failing twin
# ============================================================================
# The results folder again, through links, with one layout file replaced by
# a copy whose middle byte is changed. The check must fail with status 1
# on that file alone.
RELEASE_HASHES_BAD      = $(BUILD_ROOT)/release_hashes_bad
RELEASE_HASHES_BAD_FILE = eco/6_final.gds
release_hashes_bad_variant = $(patsubst %/,%,$(dir $(RELEASE_HASHES_BAD_FILE)))

release-hashes-bad:
	@test -s $(RELEASE_HASHES_RESULTS)/$(RELEASE_HASHES_BAD_FILE) \
	  || { echo "FAIL release-hashes-bad: no $(RELEASE_HASHES_RESULTS)/$(RELEASE_HASHES_BAD_FILE)"; exit 1; }
	rm -rf $(RELEASE_HASHES_BAD) && mkdir -p $(RELEASE_HASHES_BAD)/results/$(release_hashes_bad_variant)
	for variant in $(filter-out $(release_hashes_bad_variant),$(RELEASE_HASHES_VARIANTS)); do \
	  ln -s $(abspath $(RELEASE_HASHES_RESULTS))/$$variant $(RELEASE_HASHES_BAD)/results/$$variant; \
	done
	for file in $(abspath $(RELEASE_HASHES_RESULTS))/$(release_hashes_bad_variant)/*; do \
	  test "$$file" = $(abspath $(RELEASE_HASHES_RESULTS))/$(RELEASE_HASHES_BAD_FILE) \
	    || ln -s $$file $(RELEASE_HASHES_BAD)/results/$(release_hashes_bad_variant)/; \
	done
	$(RELEASE_HASHES) break $(RELEASE_HASHES_RESULTS)/$(RELEASE_HASHES_BAD_FILE) \
	  $(RELEASE_HASHES_BAD)/results/$(RELEASE_HASHES_BAD_FILE)
	status=0; $(call release_hashes_check,$(RELEASE_HASHES_BAD)/results) > $(RELEASE_HASHES_BAD)/check.txt 2>&1 \
	  || status=$$?; \
	grep -E "^(FAIL|SIGNOFF)" $(RELEASE_HASHES_BAD)/check.txt || true; \
	test $$status -eq 1 || { echo "release-hashes-bad: the check exited with $$status, not 1"; exit 1; }
	grep -q "^FAIL layout $(RELEASE_HASHES_BAD_FILE): differs" $(RELEASE_HASHES_BAD)/check.txt \
	  || { echo "release-hashes-bad: no failure of $(RELEASE_HASHES_BAD_FILE)"; exit 1; }
	if grep "^FAIL layout" $(RELEASE_HASHES_BAD)/check.txt | grep -v "^FAIL layout $(RELEASE_HASHES_BAD_FILE):"; then \
	  echo "release-hashes-bad: the check failed on more than the changed file"; exit 1; fi
	@echo "release-hashes-bad: the check failed as expected"

# ============================================================================
# Table
# ============================================================================
# Written from the named build of a signed-off release run, for the record.
# The sign-off version is the installed one unless RELEASE_HASHES_VERSION
# gives the run's.
RELEASE_HASHES_FROM     = $(BUILD_ROOT)
RELEASE_HASHES_RUN      = R43
RELEASE_HASHES_COMMIT   = c8a5760

release-hashes-write:
	@test -d $(RELEASE_HASHES_FROM)/flow/results/asap7/$(DESIGN) \
	  || { echo "FAIL release-hashes-write: no results under $(RELEASE_HASHES_FROM)"; exit 1; }
	$(RELEASE_HASHES) write --table $(RELEASE_HASHES_TABLE) --results $(RELEASE_HASHES_FROM)/flow/results/asap7/$(DESIGN) \
	  --platform $(PLATFORM_DIR) --variants $(RELEASE_HASHES_VARIANTS) \
	  --run $(RELEASE_HASHES_RUN) --commit $(RELEASE_HASHES_COMMIT) \
	  $(if $(RELEASE_HASHES_VERSION),--signoff-version '$(RELEASE_HASHES_VERSION)')

.PHONY: release-hashes release-hashes-bad release-hashes-write
