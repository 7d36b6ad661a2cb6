# ============================================================================
# handoff_chip.mk : chip-level SDC of the forwarded-clock ports
# ============================================================================

.PHONY: handoff-chip check-chip-constraints

# ----------------------------------------------------------------------------
# One SDC for each corner, from the delivered functional SDC and view
# ----------------------------------------------------------------------------
# Written after the views, from the functional SDC and view of the corner,
# so that both hold the same figures.
HANDOFF_CHIP_FILES := $(foreach corner,$(HANDOFF_CORNERS),npd_top/npd_top_chip_$(corner).sdc)

handoff-chip: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_CHIP_FILES))

$(HANDOFF_DIR)/npd_top/npd_top_chip_%.sdc: $(HANDOFF_DIR)/npd_top/npd_top_func_%.sdc $(HANDOFF_DIR)/npd_top/npd_top_func_%.lib
	mkdir -p $(HANDOFF_LOGS)
	CHIP_CORNER=$* CHIP_SOURCE=$(word 1,$^) CHIP_VIEW=$(word 2,$^) CHIP_OUT=$@ \
	  sta -no_init -no_splash -exit $(COMMON)/handoff_chip.tcl > $(HANDOFF_LOGS)/npd_top_chip_$*.log 2>&1 \
	  || { tail -3 $(HANDOFF_LOGS)/npd_top_chip_$*.log; exit 1; }
	@grep '^HANDOFF CHIP PASS' $(HANDOFF_LOGS)/npd_top_chip_$*.log

# ----------------------------------------------------------------------------
# Read back in a chip wrapper, then the bad inputs
# ----------------------------------------------------------------------------
# Every case must fail with the outcome on its "# expect:" line. Each keeps
# its reports in a folder of its own.
CHIP_DIR   ?= $(HANDOFF_DIR)
CHIP_CASES := $(wildcard tests/cases/handoff_chip_*.edit)

check-chip-constraints:
	CHIP_DIR=$(CHIP_DIR) sh $(COMMON)/handoff_chip_check.sh
	@failed=0; \
	for case_file in $(CHIP_CASES); do \
	  name=$$(basename $$case_file); \
	  expect=$$(sed -n 's/^# expect: //p' $$case_file | head -1); \
	  log=build/checks/chip_cases/$$name.log; \
	  mkdir -p build/checks/chip_cases; \
	  CHIP_DIR=$(CHIP_DIR) CHIP_REPORT_DIR=build/checks/chip_cases/$$name.reports \
	    sh $(COMMON)/handoff_chip_check.sh $$case_file > $$log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep -E '^CHIP CONSTRAINTS' $$log | tail -1); \
	  if [ -n "$$expect" ] && [ $$status -ne 0 ] && grep -q -E "$$expect" $$log; then \
	    echo "CASE $$name: as expected: $$verdict"; \
	  else \
	    echo "CASE $$name: NOT as expected (status $$status, wanted /$$expect/): $$verdict"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -ne 0 ] || [ -z "$(CHIP_CASES)" ]; then \
	  echo "CHIP CASES FAIL: $$failed cases did not show their expected outcome"; \
	  exit 1; \
	fi; \
	echo "CHIP CASES PASS: $(words $(CHIP_CASES)) of $(words $(CHIP_CASES)) cases showed their expected outcome"
