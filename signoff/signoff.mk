SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/$(LEVEL).toml
SIGNOFF_CORES ?= 8
# --record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_ARGS ?=

.PHONY: ci ci-function ci-early ci-derivative signoff check-frame check-frame-fails

ci: ci-function
	$(MAKE) check-xprop check-xprop-fails
	$(MAKE) bench-windows bench-windows-fails bench-faults
	$(MAKE) ci-flow
	$(MAKE) ci-early
	$(MAKE) check-floorplan
	$(MAKE) ci-derivative

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/$(LEVEL).function

# constraints and taps on the placed, stitched database, before the clock tree
ci-early: $(BUILD_DIR)/place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(BUILD_DIR)/place.odb

# the derivative at the planned window: its top against rtl/, its function groups and its flow through placement
ci-derivative:
	$(MAKE) check-top-copy check-top-copy-fails
	$(MAKE) LEVEL=eunice_arq_w128 ci-function
	$(MAKE) LEVEL=eunice_arq_w128 ci-flow
	$(MAKE) LEVEL=eunice_arq_w128 ci-early

# the sign-off command, then the project's own checks on the same layout and their bad inputs;
# every part runs, each in a make of its own, so that one failure does not skip the rest (run R7
# left check-frame out after signoff-own failed), and any failure fails the target
# the parts after the sign-off command, by level: the frame of release 2.1 is the default block's integrated start, which the
# derivative does not have (its outline is held by check-final's frozen outline); its top is a copy, so
# the copy check runs, and its power table on the bench workload stands beside sign-off's power figure
ifeq ($(LEVEL),eunice_arq)
SIGNOFF_OWN := signoff-own check-frame check-final-fails check-xprop-netlist-fails check-scan-shift-fails check-frame-fails
else
SIGNOFF_OWN := signoff-own check-final-fails check-xprop-netlist-fails check-scan-shift-fails check-top-copy \
  check-top-copy-fails power-table
endif

signoff: $(RELEASE_DIR)/final.odb $(RELEASE_DIR)/final.gds
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	for target in $(SIGNOFF_OWN); do \
	  $(MAKE) --no-print-directory $$target SCAN_DB=$(FINAL_DB) || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL"; exit 1; fi; \
	echo "make signoff: every part ran, see the verdict above"

# the frozen check of the sign-off command reads no start without cells, so the outline, rows and pins
# of the final layout are compared with release 2.1's here
FRAME_START := signoff/eunice_arq_frame.def
FRAME_FINAL ?= $(RELEASE_DIR)/final.def

check-frame:
	@$(CHECKS_PYTHON) scripts/check_frame.py --start $(FRAME_START) --final $(FRAME_FINAL)

check-frame-fails:
	@mkdir -p $(BUILD_DIR)/faults
	@$(CHECKS_PYTHON) tests/cases/frame_faults.py $(FRAME_START) $(BUILD_DIR)/faults/frame.def
	$(call expect_failure,frame_faults,$(CHECKS_PYTHON) scripts/check_frame.py --start $(FRAME_START) \
	  --final $(BUILD_DIR)/faults/frame.def,FAIL frame pins: 1 of 608 pins differ.*egr0_tvalid)
	@grep -q "FAIL frame die" $(LOGS)/frame_faults.log && grep -q "FAIL frame ports: .*ring_out_valid" $(LOGS)/frame_faults.log || \
	  { cat $(LOGS)/frame_faults.log; echo "check-frame-fails: no failure for the die or the missing port"; exit 1; }
