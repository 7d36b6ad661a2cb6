# ============================================================================
# checks.mk : the project's own checks beside sign-off
# ============================================================================

.PHONY: check-xprop check-scan check-flat-timing check-clock-insertion \
        check-analog-pair check-cases own-checks

check-xprop:
	bash scripts/xprop/run.sh

check-scan:
	bash scripts/scan_shift.sh npd_corr
	bash scripts/scan_shift.sh npd_top

check-flat-timing:
	bash scripts/flat_timing.sh

check-clock-insertion:
	bash scripts/clock_insertion.sh

check-analog-pair:
	bash scripts/analog_pair.sh

check-cases:
	bash scripts/xcheck_cases.sh

own-checks: check-xprop check-scan check-flat-timing check-clock-insertion check-analog-pair check-cases
