# Release 2.1 is a functional ECO on release 2.0's routed database. The RTL and bench changes
# stay patches, applied to a copy, so that rtl/, tb/ and the stages up to final.odb keep
# building release 2.0, which is the ECO's start.
ECO_SRC := build/eco
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
FIX := $(BUILD_DIR)/fix
RELEASE_DIR := $(FIX)

.PHONY: eco-source fix

eco-source: $(ECO_SRC)/applied
$(ECO_SRC)/applied: $(ECO_PATCHES) $(RTL) $(wildcard tb/*.sv) tests/cases/bench_faults.txt eco/eco.mk
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests/cases
	@cp -r rtl tb $(ECO_SRC)/
	@cp tests/cases/bench_faults.txt $(ECO_SRC)/tests/cases/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || { echo "eco-source: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "eco-source: $(ECO_PATCHES) applied in $(ECO_SRC)"

$(ECO_RTL): $(ECO_SRC)/applied ;

# the fixed RTL with the release's synthesis settings
$(STAMPS)/fix_synth.hash: $(BUILD_DIR)/macros.tcl $(ECO_RTL) flow/synth.tcl flow/abc.script $(COMMON)
$(FIX)/synth.v: $(STAMPS)/fix_synth.hash
	@mkdir -p $(FIX)
	@cp $(BUILD_DIR)/macros.tcl $(FIX)/macros.tcl
	$(call stage,fix_synth,BUILD_DIR=$(FIX) RTL_DIR=$(ECO_SRC)/rtl $(YOSYS) flow/synth.tcl)
	@cat $(FIX)/synth/cells.rpt

# changed registers from both RTLs before ABC, and the patch from the mapped netlists
$(STAMPS)/fix_cones.hash: $(BUILD_DIR)/synth.v $(FIX)/synth.v $(RTL) $(ECO_RTL) flow/eco_generic.tcl flow/eco_cones.py $(COMMON)
$(FIX)/patch.tcl: $(STAMPS)/fix_cones.hash
	@mkdir -p $(FIX)/generic
	$(call stage,fix_generic_old,BUILD_DIR=$(FIX) ECO_GENERIC_RTL=rtl ECO_GENERIC_OUT=$(FIX)/generic/old.v $(YOSYS) flow/eco_generic.tcl)
	$(call stage,fix_generic_new,BUILD_DIR=$(FIX) ECO_GENERIC_RTL=$(ECO_SRC)/rtl ECO_GENERIC_OUT=$(FIX)/generic/new.v $(YOSYS) flow/eco_generic.tcl)
	$(call stage,fix_cones,python3 flow/eco_cones.py --old-generic $(FIX)/generic/old.v --new-generic $(FIX)/generic/new.v \
	  --old $(BUILD_DIR)/synth.v --new $(FIX)/synth.v --patch $@ --report $(FIX)/cones.rpt)
	@cat $(FIX)/cones.rpt

# the patch on release 2.0's routed database, then the flow's own ECO rounds and final stage
$(STAMPS)/fix_patch.hash: $(BUILD_DIR)/final.odb $(FIX)/patch.tcl flow/patch.tcl flow/timing.tcl $(COMMON) $(SDC)
$(FIX)/patch.odb: $(STAMPS)/fix_patch.hash
	$(call stage,fix_patch,BUILD_DIR=$(FIX) PATCH_START=$(BUILD_DIR)/final.odb \
	  PATCH_SPEF_SLOW=$(BUILD_DIR)/final/final_slow.spef PATCH_SPEF_FAST=$(BUILD_DIR)/final/final_fast.spef \
	  PATCH_CHAINS=$(BUILD_DIR)/stitch/chains.rpt $(OPENROAD) flow/patch.tcl)
	@head -n 9 $(FIX)/patch/patch.rpt

$(STAMPS)/fix_eco.hash: $(FIX)/patch.odb flow/patch.tcl flow/timing.tcl $(COMMON) $(SDC)
$(FIX)/eco.odb: $(STAMPS)/fix_eco.hash
	$(call stage,fix_judge,BUILD_DIR=$(FIX) PATCH_JUDGE=patch $(OPENROAD) flow/patch.tcl)
	@cat $(FIX)/patch/judge_patch.rpt
	@if [ "$$(cat $(FIX)/patch/needs_patch)" = none ]; then cp $(FIX)/patch.odb $@; else $(MAKE) --no-print-directory fix-sizing; fi
	@test -f $@

# setup repair by sizing in place, when the patched layout misses timing
.PHONY: fix-sizing
fix-sizing:
	$(call stage,fix_sizing,BUILD_DIR=$(FIX) PATCH_SIZE=1 $(OPENROAD) flow/patch.tcl)
	$(call stage,fix_judge_sized,BUILD_DIR=$(FIX) PATCH_JUDGE=sized $(OPENROAD) flow/patch.tcl)
	@cat $(FIX)/patch/judge_sized.rpt
	@cp $(FIX)/sized.odb $(FIX)/eco.odb

fix: $(FIX)/final.odb $(FIX)/final.gds $(FIX)/final.png
$(STAMPS)/fix_final.hash: $(FIX)/eco.odb flow/final.tcl flow/patch.tcl flow/timing.tcl $(COMMON) $(SDC)
$(FIX)/final.odb: $(STAMPS)/fix_final.hash
	$(call stage,fix_final,BUILD_DIR=$(FIX) $(OPENROAD) flow/final.tcl)
	@cat $(FIX)/final/summary.rpt
	$(call stage,fix_slack,BUILD_DIR=$(FIX) PATCH_AFTER=1 $(OPENROAD) flow/patch.tcl)
	@paste $(FIX)/patch/endpoints_before.rpt $(FIX)/patch/endpoints_after.rpt | \
	  awk 'NR == 1 {print "endpoint, setup and hold before and after (ns)"; next} {printf "%-48s %8s %8s %8s %8s\n", $$1, $$2, $$3, $$5, $$6}'

$(FIX)/final.gds: $(FIX)/final.odb flow/stream.py
	$(call stage,fix_stream,$(KLAYOUT_PYTHON) flow/stream.py $(FIX)/final.def $@ $(DESIGN))
	@tail -n 2 $(LOGS)/fix_stream.log

$(FIX)/final.png: $(FIX)/final.odb flow/picture.py
	$(call stage,picture_fix,$(KLAYOUT_PYTHON) flow/picture.py $(FIX)/final/picture.txt $@)

# the project's own checks judge release 2.1
FINAL_DB := $(FIX)/final.odb
FINAL_GDS := $(FIX)/final.gds
FINAL_SPEF := slow=$(FIX)/final/final_slow.spef fast=$(FIX)/final/final_fast.spef
FINAL_FAULT_TYPICAL_SPEF := $(FIX)/final/final_slow.spef
FINAL_CHECKS := $(FIX)/final_checks
SCAN_DB := $(FINAL_DB)
SCAN_REPORT := $(FIX)/patch/chains.rpt
XPROP_SOURCES := $(ECO_RTL)
SIGNOFF_CONFIG := signoff/eunice_arq_eco.toml
check-xprop ci-function ci-early: $(ECO_SRC)/applied
