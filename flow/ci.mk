# Continuous integration targets

CI_LOGS := build/ci
CI_CORES := 4

.PHONY: ci ci-model ci-cases ci-function-part ci-function-top ci-flow ci-formal

# Run the function checks beside the flow, each with its own log and folder.
ci:
	mkdir -p $(CI_LOGS)
	$(MAKE) --no-print-directory -j 4 ci-function-part ci-function-top ci-flow ci-formal
	@echo "ci: every stage passed"

ci-model:
	python3 model/test_vtx_model.py
	python3 model/test_vtx_solver.py
	scripts/solver_check.sh

# Regenerate the bench cases from the model and fail on any difference, so a
# model change cannot leave stale expected values behind.
ci-cases: ci-model
	python3 tests/gen_part_cases.py > $(CI_LOGS)/gen_part_cases.log
	python3 tests/gen_top_cases.py > $(CI_LOGS)/gen_top_cases.log
	git diff --exit-code --stat -- tests/cases

ci-function-part: ci-cases
	signoff run signoff/vtx_part.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) \
	  --out build/signoff/ci_vtx_part 2>&1 | tee $(CI_LOGS)/vtx_part_function.log

ci-function-top: ci-cases
	signoff run signoff/vtx_top.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) \
	  --out build/signoff/ci_vtx_top 2>&1 | tee $(CI_LOGS)/vtx_top_function.log

# equivalence proofs of the mutants that the benches cannot catch
ci-formal:
	formal/run.sh -o $(CI_LOGS)/formal 2>&1 | tee $(CI_LOGS)/formal.log

# partition through global placement, then the top on the placed partition's views
ci-flow:
	$(MAKE) --no-print-directory part-gpl > $(CI_LOGS)/part_flow.log 2>&1 || { tail -n 60 $(CI_LOGS)/part_flow.log; exit 1; }
	@echo "ci: partition placed globally, log in $(CI_LOGS)/part_flow.log"
	signoff run signoff/vtx_part.toml --early $(PART)/3_gpl.odb -j $(CI_CORES) \
	  --out build/signoff/ci_vtx_part_early 2>&1 | tee $(CI_LOGS)/vtx_part_early.log
	$(MAKE) --no-print-directory part-abstract top-place top-check VTX_PART_VIEW_DIR=build/vtx_part/placed TOP_THREADS=$(CI_CORES) > $(CI_LOGS)/top_flow.log 2>&1 || { tail -n 60 $(CI_LOGS)/top_flow.log; exit 1; }
	@echo "ci: top placed and checked, log in $(CI_LOGS)/top_flow.log"
	scripts/scan_flush.sh vtx_part 2>&1 | tee $(CI_LOGS)/vtx_part_scan_flush.log
	signoff run signoff/vtx_top.toml --early $(TOP_RESULTS)/3_2_place.odb -j $(CI_CORES) -D part_views=build/vtx_part/placed \
	  --out build/signoff/ci_vtx_top_early 2>&1 | tee $(CI_LOGS)/vtx_top_early.log
