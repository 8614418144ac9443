# continuous integration: every step runs, the summary line counts them
CI_STEPS := ci-model ci-lane-function ci-top-function ci-lane-bench ci-lane-place ci-lane-early ci-top-early ci-floorplan ci-gating ci-fourstate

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

# the lane alone at 10 hypotheses, where the extra SAD words are in use
ci-lane-bench:
	OUT=build/ci/lane_bench tb/lane_bench.sh

# the flow stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or an open supply
ci-lane-place:
	$(MAKE) --no-print-directory lane-global-place

ci-lane-early: ci-lane-place
	signoff run signoff/pss_lane.toml --early build/pss_lane/3_1_global_place.odb --out build/ci/lane_early

# the top is synthesized with the lane as a black box of its RTL ports, so CI needs no routed lane
build/ci/top_synth/1_synth.v: $(TOP_RTL) $(LANE_RTL) $(SYNTH_TCL) flow/bogda_pss/setup.tcl ci/bogda_pss/setup.tcl
	@mkdir -p build/ci/top_synth
	BLOCK=bogda_pss BLOCK_DIR=ci/bogda_pss OUT=build/ci/top_synth yosys -c flow/synth.tcl > build/ci/top_synth.log 2>&1 || { tail -20 build/ci/top_synth.log; exit 1; }

ci-top-early: build/ci/top_synth/1_synth.v
	signoff run signoff/bogda_pss.toml --early build/ci/top_synth/1_synth.v --out build/ci/top_early

ci-floorplan: ci-lane-place
	BLOCK=pss_lane ODB=build/pss_lane/3_1_global_place.odb openroad -exit -no_init checks/floorplan.tcl

ci-gating: build/ci/top_synth/1_synth.v ci-lane-place
	python3 checks/gating.py --lane build/pss_lane/1_synth.v --top build/ci/top_synth/1_synth.v

ci-fourstate:
	checks/fourstate.sh
