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
