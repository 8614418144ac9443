# continuous integration: every step runs, the summary line counts them
CI_STEPS := ci-model ci-lane-function ci-top-function ci-lane-place ci-lane-early ci-top-early ci-floorplan ci-gating ci-fourstate

.PHONY: ci $(CI_STEPS)
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 -m pytest -q model

ci-lane-function:
	signoff run signoff/pss_lane.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/lane_function

ci-top-function:
	signoff run signoff/bogda_pss.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/top_function

# the flow stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or an open supply
ci-lane-place:
	$(MAKE) --no-print-directory lane-global-place

ci-lane-early: ci-lane-place
	signoff run signoff/pss_lane.toml --early build/pss_lane/3_1_global_place.odb --out build/ci/lane_early

ci-top-early:
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/bogda_pss.toml --early build/bogda_pss/1_synth.v --out build/ci/top_early

ci-floorplan: ci-lane-place
	BLOCK=pss_lane ODB=build/pss_lane/3_1_global_place.odb openroad -exit -no_init checks/floorplan.tcl

ci-gating:
	python3 checks/gating.py

ci-fourstate:
	checks/fourstate.sh
