# ============================================================================
# checks.mk : the project's own checks beside sign-off
# ============================================================================

.PHONY: check-xprop check-scan check-floorplan check-flat-timing check-clock-insertion \
        check-analog-pair check-cases own-checks

check-xprop:
	bash scripts/xprop/run.sh

check-scan:
	bash scripts/scan_shift.sh npd_corr
	bash scripts/scan_shift.sh npd_top

# Final databases of both levels, every item
check-floorplan:
	env LEVEL=npd_corr CHECK_INPUT=build/npd_corr/8_final.odb openroad -threads 4 -no_init -exit scripts/check_floorplan.tcl
	env LEVEL=npd_top CHECK_INPUT=build/npd_top/8_final.odb CHECK_PARTITION=build/npd_corr/8_final.odb \
	  openroad -threads 4 -no_init -exit scripts/check_floorplan.tcl

check-flat-timing:
	bash scripts/flat_timing.sh

check-clock-insertion:
	bash scripts/clock_insertion.sh

check-analog-pair:
	bash scripts/analog_pair.sh

# Hand-off Liberty views against flat timing of their netlists and
# extractions, and the check's bad inputs: a view with one arc removed, a
# view without OCV and a top view without its forwarded-clock figures
.PHONY: check-views
check-views:
	sh scripts/check_views.sh
	bash scripts/xcheck_cases.sh tests/cases/check_views_*

check-cases:
	bash scripts/xcheck_cases.sh

own-checks: check-xprop check-scan check-floorplan check-flat-timing check-clock-insertion check-analog-pair check-cases

# ----------------------------------------------------------------------------
# The same checks on the top after its register file ECO
# ----------------------------------------------------------------------------
# The partition is unchanged, and the four-state simulation runs on the
# patched RTL.
.PHONY: own-checks-eco check-eco-xprop check-eco-scan check-eco-floorplan check-eco-flat-timing \
        check-eco-clock-insertion check-eco-analog-pair

ECO_CHECKS := build/checks/eco1

check-eco-xprop:
	XPROP_DESIGN=build/npd_top_eco1/src/designs/npd_top.json XPROP_BUILD_DIR=$(ECO_CHECKS)/xprop \
	  bash scripts/xprop/run.sh

check-eco-scan:
	TOP_NETLIST=build/signoff/npd_top-eco1/layout/final.v SCAN_BUILD_DIR=$(ECO_CHECKS)/scan \
	  bash scripts/scan_shift.sh npd_top

check-eco-floorplan:
	env LEVEL=npd_top CHECK_INPUT=build/npd_top_eco1/8_final.odb CHECK_PARTITION=build/npd_corr/8_final.odb \
	  openroad -threads 4 -no_init -exit scripts/check_floorplan.tcl

check-eco-flat-timing:
	FLAT_TOP_LEVEL=npd_top-eco1 FLAT_REPORT_DIR=$(ECO_CHECKS)/flat bash scripts/flat_timing.sh

check-eco-clock-insertion:
	FLAT_TOP_LEVEL=npd_top-eco1 FLAT_REPORT_DIR=$(ECO_CHECKS)/flat bash scripts/clock_insertion.sh

check-eco-analog-pair:
	bash scripts/analog_pair.sh build/npd_top_eco1/8_final.odb

own-checks-eco: check-eco-xprop check-eco-scan check-eco-floorplan check-eco-flat-timing \
  check-eco-clock-insertion check-eco-analog-pair
