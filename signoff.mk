# sign-off: both levels from a clean build, then the project's own checks on the same databases
OWN_CHECKS := check-floorplan-lane check-floorplan-top check-gating check-fourstate check-flat-timing check-power check-scan-shift check-bist-flat check-antenna-top check-views

.PHONY: signoff signoff-lane signoff-top own-checks $(OWN_CHECKS)
signoff:
	$(MAKE) --no-print-directory layout
	$(MAKE) --no-print-directory signoff-lane
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory own-checks

# SIGNOFF_FLAGS=--release applies the release bars, --record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff-lane:
	signoff run signoff/pss_lane.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS)

signoff-top:
	signoff run signoff/bogda_pss.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS)

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "own checks: $$check failed"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

check-floorplan-lane:
	BLOCK=pss_lane ODB=build/pss_lane/6_antenna.odb openroad -exit -no_init checks/floorplan.tcl

check-floorplan-top:
	BLOCK=bogda_pss ODB=build/bogda_pss/6_hold.odb openroad -exit -no_init checks/floorplan.tcl

check-gating:
	python3 checks/gating.py --lane build/signoff/pss_lane/layout/final.v --top build/signoff/bogda_pss/layout/final.v

check-fourstate:
	checks/fourstate.sh build/signoff/bogda_pss/layout/final.v build/signoff/pss_lane/layout/final.v

check-flat-timing:
	sta -no_init -exit checks/flat_timing.tcl

check-power:
	checks/power.sh

check-scan-shift:
	checks/scan_shift.sh

check-bist-flat:
	checks/bist_flat.sh

check-antenna-top:
	checks/antenna_strict.sh build/bogda_pss/6_final.gds bogda_pss
