# CI: function, model, both blocks' flows through placement and the early sign-off

.PHONY: ci ci-functions ci-layout ci-function ci-function4 ci-model ci-flow ci-flow-binner ci-flow-binner4 ci-early \
  ci-floorplan ci-scan ci-xcheck

# The function checks of both blocks run beside their layouts, so that CI stays near 20 minutes.
ci: ci-model ci-xcheck
	$(MAKE) --no-print-directory rev2-source
	$(MAKE) --no-print-directory -j2 ci-functions ci-layout

ci-functions: ci-function ci-function4

ci-layout: ci-flow ci-early ci-floorplan ci-scan

ci-function:
	signoff run signoff/binner.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
	$(MAKE) rev2-source
	signoff run signoff/binner_rev2.toml -j 4 --only design,bench,coverage,mutants --out build/signoff/ci-function-rev2

ci-function4:
	$(MAKE) rev2-source
	signoff run signoff/binner4.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/ci-function4

ci-model: model-test

ci-xcheck: xcheck

# The two blocks are placed side by side, each at the thread count pinned in its settings, so that CI judges
# the same placed databases that make signoff builds.
ci-flow:
	$(MAKE) rev2-source
	$(MAKE) -j2 ci-flow-binner ci-flow-binner4

ci-flow-binner:
	$(MAKE) -j1 --no-print-directory BLOCK=binner place

ci-flow-binner4:
	$(MAKE) -j1 --no-print-directory BLOCK=binner4 place

ci-early: ci-flow
	signoff run signoff/binner.toml -j 8 --early build/binner/3_place.odb --out build/signoff/ci-early
	signoff run signoff/binner4.toml -j 8 --early build/binner4/3_place.odb --out build/signoff/ci-early4

ci-floorplan: ci-flow
	$(MAKE) BLOCK=binner floorplan-check
	$(MAKE) BLOCK=binner4 floorplan-check

ci-scan: ci-flow
	$(MAKE) BLOCK=binner scan-flush SCAN_DB=build/binner/3_place.odb
	$(MAKE) BLOCK=binner4 scan-flush SCAN_DB=build/binner4/3_place.odb CHECKS_DIR=build/binner4/checks
