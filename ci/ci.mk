# CI: function, model, flow through placement and the early sign-off

.PHONY: ci ci-function ci-model ci-flow ci-early ci-floorplan ci-scan ci-xcheck

ci: ci-model ci-xcheck ci-function ci-flow ci-early ci-floorplan ci-scan

ci-function:
	signoff run signoff/binner.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
	$(MAKE) rev2-source
	signoff run signoff/binner_rev2.toml -j 8 --only design,bench,coverage,mutants --out build/signoff/ci-function-rev2

ci-model: model-test

ci-xcheck: xcheck

ci-early: ci-flow
	signoff run signoff/binner.toml -j 8 --early build/binner/3_place.odb --out build/signoff/ci-early

ci-floorplan: ci-flow
	$(MAKE) floorplan-check

ci-scan: ci-flow
	$(MAKE) scan-flush SCAN_DB=build/binner/3_place.odb
