SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/eunice_arq.toml
SIGNOFF_CORES ?= 8
# --record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_ARGS ?=

.PHONY: ci ci-function ci-early signoff

ci: ci-function
	$(MAKE) check-xprop check-xprop-fails
	$(MAKE) bench-windows bench-windows-fails bench-faults
	$(MAKE) ci-flow
	$(MAKE) ci-early
	$(MAKE) check-floorplan

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/eunice_arq.function

# constraints and taps on the placed, stitched database, before the clock tree
ci-early: build/eunice_arq/place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early build/eunice_arq/place.odb

# the sign-off command, then the project's own checks on the same layout and their bad inputs;
# every part runs, and any failure fails the target
signoff: $(RELEASE_DIR)/final.odb $(RELEASE_DIR)/final.gds
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	$(MAKE) --no-print-directory check-final-fails check-scan-shift-fails SCAN_DB=$(FINAL_DB) || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL"; exit 1; fi; \
	echo "make signoff: every part ran, see the verdict above"
