CHECKS := build/checks
CHECKS_PYTHON ?= python3

XPROP_SOURCES ?= $(RTL)
XPROP_BUILD ?= $(CHECKS)/xprop
XPROP_DB ?= $(FINAL_DB)
XPROP_NETLIST_BUILD ?= $(CHECKS)/xprop_netlist
SCAN_DB ?= $(BUILD_DIR)/place.odb
SCAN_REPORT ?= $(BUILD_DIR)/stitch/chains.rpt
SCAN_BUILD ?= $(CHECKS)/scan

.PHONY: check-xprop check-xprop-fails check-xprop-netlist check-scan-shift check-scan-shift-fails

# run a check on a bad input, which must fail with a line matching the pattern given
define expect_check_failure
	@mkdir -p $(CHECKS)
	@if $(2) > $(CHECKS)/$(1).log 2>&1; then cat $(CHECKS)/$(1).log; echo "$(1): the bad input passed"; exit 1; fi
	@grep -qE "$(3)" $(CHECKS)/$(1).log || \
	  { tail -n 20 $(CHECKS)/$(1).log; echo "$(1): failed for another reason"; exit 1; }
	@echo "$(1): rejected as expected"; grep -E "$(3)" $(CHECKS)/$(1).log
endef

# four-state simulation of the RTL through a joint reset
check-xprop:
	@$(CHECKS_PYTHON) scripts/check_xprop.py --build $(XPROP_BUILD) $(XPROP_SOURCES)

check-xprop-fails:
	$(call expect_check_failure,xprop_stub,$(MAKE) --no-print-directory check-xprop \
	  XPROP_SOURCES=tests/cases/xprop_stub.sv XPROP_BUILD=$(CHECKS)/xprop_stub,egr2_tlast unknown)

# the same reset on the netlist of a database, with the kit's cell and SRAM models and every gated clock watched
check-xprop-netlist:
	@$(CHECKS_PYTHON) scripts/check_xprop.py --db $(XPROP_DB) --build $(XPROP_NETLIST_BUILD) --threads $(THREADS)

# shift through every chain of the stitched netlist
check-scan-shift:
	@$(CHECKS_PYTHON) scripts/check_scan_shift.py --db $(SCAN_DB) --report $(SCAN_REPORT) \
	  --build $(SCAN_BUILD) --threads $(THREADS)

check-scan-shift-fails:
	$(call expect_check_failure,scan_missing,$(MAKE) --no-print-directory check-scan-shift \
	  SCAN_DB=$(CHECKS)/scan_missing/place.odb SCAN_BUILD=$(CHECKS)/scan_missing,place.odb does not exist)
	@test -f $(SCAN_DB) || { echo "check-scan-shift-fails: $(SCAN_DB) does not exist (make place builds it)"; exit 1; }
	@mkdir -p $(CHECKS)/scan_broken
	@SCAN_DB=$(SCAN_DB) BROKEN_DB=$(CHECKS)/scan_broken/place.odb \
	  openroad -no_init -no_splash -threads $(THREADS) -exit tests/cases/scan_break.tcl > $(CHECKS)/scan_break.log 2>&1 || \
	  { cat $(CHECKS)/scan_break.log; exit 1; }
	$(call expect_check_failure,scan_broken,$(MAKE) --no-print-directory check-scan-shift \
	  SCAN_DB=$(CHECKS)/scan_broken/place.odb SCAN_BUILD=$(CHECKS)/scan_broken,FAIL: 2 of 8 chains)
	@grep "chain 2 FAIL: the pattern arrives after" $(CHECKS)/scan_broken.log || \
	  { echo "check-scan-shift-fails: no failure for the chain that skips a flop"; exit 1; }
	@grep "chain 5 FAIL" $(CHECKS)/scan_broken.log || \
	  { echo "check-scan-shift-fails: no failure for the open chain"; exit 1; }

FINAL_DB ?= $(BUILD_DIR)/final.odb
FINAL_GDS ?= $(BUILD_DIR)/final.gds
FINAL_SPEF ?= slow=$(BUILD_DIR)/final/final_slow.spef typical=$(BUILD_DIR)/final/final_typical.spef \
  fast=$(BUILD_DIR)/final/final_fast.spef
FINAL_FLOORPLAN ?= $(BUILD_DIR)/floorplan.odb
FINAL_CHECKS ?= $(BUILD_DIR)/final_checks
FINAL_MODES ?= func shift
FINAL_LINES := '^(PASS|FAIL|SKIP|INFO|Error)'

.PHONY: check-final check-final-fails check-xprop-netlist-fails signoff-own

# the project's own checks on the routed layout; every part runs, and any failure fails the target
check-final:
	@mkdir -p $(FINAL_CHECKS)
	@status=0; \
	FINAL_DB=$(FINAL_DB) FLOORPLAN_DB=$(FINAL_FLOORPLAN) $(OPENROAD) flow/check_final.tcl > $(FINAL_CHECKS)/layout.log 2>&1 || status=1; \
	grep -E $(FINAL_LINES) $(FINAL_CHECKS)/layout.log; \
	$(KLAYOUT_PYTHON) scripts/check_top_metal.py $(FINAL_GDS) --top $(DESIGN) > $(FINAL_CHECKS)/gds.log 2>&1 || status=1; \
	cat $(FINAL_CHECKS)/gds.log; \
	for mode in $(FINAL_MODES); do \
	  FINAL_CHECK=clocks FINAL_MODE=$$mode FINAL_DB=$(FINAL_DB) FINAL_SPEF="$(FINAL_SPEF)" \
	    $(OPENROAD) flow/check_final.tcl > $(FINAL_CHECKS)/clocks_$$mode.log 2>&1 || status=1; \
	  grep -E $(FINAL_LINES) $(FINAL_CHECKS)/clocks_$$mode.log; \
	done; \
	FINAL_CHECK=test FINAL_DB=$(FINAL_DB) FINAL_SPEF="$(FINAL_SPEF)" \
	  $(OPENROAD) flow/check_final.tcl > $(FINAL_CHECKS)/test_nets.log 2>&1 || status=1; \
	grep -E $(FINAL_LINES) $(FINAL_CHECKS)/test_nets.log; \
	if [ $$status -ne 0 ]; then echo "check-final: FAIL, logs in $(FINAL_CHECKS)"; exit 1; fi; \
	echo "check-final: PASS"

# check_final's clock measure on a stage's global route, to judge a tree ahead of detailed routing;
# the typical corner's slews are read on the slow parasitics, since the estimate has no typical corner
ESTIMATE_STAGE ?= grt
ESTIMATE_DIR ?= $(BUILD_DIR)/estimate_$(ESTIMATE_STAGE)

.PHONY: clock-estimate
clock-estimate:
	@mkdir -p $(ESTIMATE_DIR)
	ROUTE_SPEF_DB=$(BUILD_DIR)/$(ESTIMATE_STAGE).odb ROUTE_SPEF_DIR=$(ESTIMATE_DIR) \
	  $(OPENROAD) scripts/route_spef.tcl > $(ESTIMATE_DIR)/spef.log 2>&1
	@for mode in $(FINAL_MODES); do \
	  FINAL_CHECK=clocks FINAL_MODE=$$mode FINAL_DB=$(BUILD_DIR)/$(ESTIMATE_STAGE).odb \
	    FINAL_SPEF="slow=$(ESTIMATE_DIR)/route_slow.spef typical=$(ESTIMATE_DIR)/route_slow.spef fast=$(ESTIMATE_DIR)/route_fast.spef" \
	    $(OPENROAD) flow/check_final.tcl > $(ESTIMATE_DIR)/clocks_$$mode.log 2>&1 || \
	    grep -q "check(s) failed" $(ESTIMATE_DIR)/clocks_$$mode.log || { cat $(ESTIMATE_DIR)/clocks_$$mode.log; exit 1; }; \
	  grep -E $(FINAL_LINES) $(ESTIMATE_DIR)/clocks_$$mode.log; \
	done

# a bad input must fail with every line named
define expect_final_failure
	@mkdir -p $(FINAL_CHECKS)
	@if $(2) > $(FINAL_CHECKS)/$(1).log 2>&1; then cat $(FINAL_CHECKS)/$(1).log; echo "$(1): the bad input passed"; exit 1; fi
	@for line in $(3); do \
	  grep -qE "$$line" $(FINAL_CHECKS)/$(1).log || \
	    { grep -E $(FINAL_LINES) $(FINAL_CHECKS)/$(1).log | tail -n 20; echo "$(1): no line matches $$line"; exit 1; }; \
	done
	@echo "$(1): rejected as expected"
endef

FINAL_FAULTS := $(FINAL_CHECKS)/faults

# tests/cases/views_clock_faults.rpt holds the clock tables of release 2.1's views with every figure 0.1 ns later
check-final-fails:
	@mkdir -p $(FINAL_FAULTS)
	@FINAL_DB=$(FINAL_DB) FAULT_DB=$(FINAL_FAULTS)/final.odb $(OPENROAD) tests/cases/final_faults.tcl > $(FINAL_FAULTS)/final_faults.log 2>&1 || \
	  { tail -n 20 $(FINAL_FAULTS)/final_faults.log; exit 1; }
	$(call expect_final_failure,final_layout_faults,FINAL_DB=$(FINAL_FAULTS)/final.odb FLOORPLAN_DB=$(FINAL_FLOORPLAN) \
	  $(OPENROAD) flow/check_final.tcl,"FAIL outline: die .* x height.* 1.6 planned" "FAIL frozen outline" "FAIL density west" "FAIL pins: .*egr0_tvalid on north edge" \
	  "FAIL TopMetal2: .*special wires" "FAIL TopMetal2: .*in wires")
	@$(KLAYOUT_PYTHON) tests/cases/top_metal2_gds.py $(FINAL_GDS) $(FINAL_FAULTS)/final.gds > $(FINAL_FAULTS)/top_metal2_gds.log 2>&1 || \
	  { cat $(FINAL_FAULTS)/top_metal2_gds.log; exit 1; }
	$(call expect_final_failure,final_gds_top_metal2,$(KLAYOUT_PYTHON) scripts/check_top_metal.py $(FINAL_FAULTS)/final.gds --top $(DESIGN),\
	  "FAIL TopMetal2: .* shapes on TopMetal2 134/0")
	$(call expect_final_failure,final_clock_faults,FINAL_CHECK=clocks FINAL_MODE=func FINAL_SDC=tests/cases/clock_faults.sdc \
	  FINAL_DB=$(FINAL_DB) FINAL_SPEF="$(FINAL_SPEF)" $(OPENROAD) flow/check_final.tcl,\
	  "FAIL skew clk_ring func slow" "FAIL insertion clk_ring func slow" "FAIL sram clock func slow: u_desc" \
	  "FAIL clock slew func (slow|typical|fast)")
	$(call expect_final_failure,final_missing_spef,FINAL_CHECK=clocks FINAL_DB=$(FINAL_DB) FINAL_SPEF=$(FINAL_FAULTS)/none.spef \
	  $(OPENROAD) flow/check_final.tcl,"none.spef does not exist")
	@FINAL_DB=$(FINAL_DB) FAULT_DB=$(FINAL_FAULTS)/scan_enable.odb $(OPENROAD) tests/cases/scan_enable_strip.tcl \
	  > $(FINAL_FAULTS)/scan_enable_strip.log 2>&1 || { tail -n 20 $(FINAL_FAULTS)/scan_enable_strip.log; exit 1; }
	$(call expect_final_failure,final_scan_enable,FINAL_CHECK=test FINAL_DB=$(FINAL_FAULTS)/scan_enable.odb FINAL_SPEF="$(FINAL_SPEF)" \
	  $(OPENROAD) flow/check_final.tcl,"FAIL scan_en slew slow" "FAIL scan_en capacitance slow")
ifeq ($(LEVEL),eunice_arq)
	$(call expect_final_failure,final_clock_shift,FINAL_CHECK=clocks FINAL_MODE=func FINAL_SDC=tests/cases/clock_shift.sdc \
	  FINAL_DB=$(FINAL_DB) FINAL_SPEF="$(FINAL_SPEF)" $(OPENROAD) flow/check_final.tcl,\
	  "FAIL arrival clk_core func slow" "FAIL arrival clk_core func typical" "FAIL arrival clk_core func fast" \
	  "FAIL arrival clk_ring func slow" "FAIL arrival clk_ring func typical" "FAIL arrival clk_ring func fast")
	$(call expect_final_failure,views_clock_shift,$(CHECKS_PYTHON) scripts/check_views.py --summary tests/cases/views_clock_faults.rpt \
	  --design $(DESIGN),"FAIL clock paths: clk_core slow" "FAIL clock paths: clk_core typical" "FAIL clock paths: clk_core fast" \
	  "FAIL clock paths: clk_ring slow" "FAIL clock paths: clk_ring typical" "FAIL clock paths: clk_ring fast")
else
	@echo "SKIP final_clock_shift, views_clock_shift: $(LEVEL) has no release 2.1 arrival to hold, and check_final says SKIP for it"
endif

check-xprop-netlist-fails:
	@mkdir -p $(FINAL_FAULTS)
	@FINAL_DB=$(FINAL_DB) FAULT_DB=$(FINAL_FAULTS)/gate_enable.odb $(OPENROAD) tests/cases/gate_enable_open.tcl \
	  > $(FINAL_FAULTS)/gate_enable_open.log 2>&1 || { tail -n 20 $(FINAL_FAULTS)/gate_enable_open.log; exit 1; }
	$(call expect_final_failure,xprop_gate_enable,$(MAKE) --no-print-directory check-xprop-netlist \
	  XPROP_DB=$(FINAL_FAULTS)/gate_enable.odb XPROP_NETLIST_BUILD=$(FINAL_FAULTS)/xprop_netlist,\
	  "check-xprop-netlist: FAIL: 1 of [0-9]+ clock gates give an unknown gated clock after the resets")
	@gate=$$(sed -n 's/^gate enable open: //p' $(FINAL_FAULTS)/gate_enable_open.log); \
	grep -F "clock gates give an unknown gated clock after the resets, first $$gate (" $(FINAL_CHECKS)/xprop_gate_enable.log || \
	  { echo "check-xprop-netlist-fails: the failure does not name the open gate $$gate"; exit 1; }

# the project's own scripts after sign-off, on the final database
signoff-own:
	@status=0; \
	for target in check-final check-scan-shift check-xprop check-xprop-netlist check-macros; do \
	  $(MAKE) --no-print-directory $$target SCAN_DB=$(FINAL_DB) SCAN_BUILD=$(FINAL_CHECKS)/scan XPROP_BUILD=$(FINAL_CHECKS)/xprop \
	    XPROP_DB=$(FINAL_DB) XPROP_NETLIST_BUILD=$(FINAL_CHECKS)/xprop_netlist || \
	    { echo "signoff-own: $$target failed"; status=1; }; \
	done; \
	exit $$status

EQUIV_BASE ?= 283895304f5d530704b131de3954534165d22864
EQUIV_BUILD ?= $(CHECKS)/equiv_gating
EQUIV_FAULTS ?= tests/cases/equiv_faults.txt
EQUIV_GATING = $(CHECKS_PYTHON) scripts/equiv_gating.py --base $(EQUIV_BASE) --jobs $(THREADS)

.PHONY: equiv-gating equiv-gating-fails

# every rtl/ module that differs from release 2.3 (commit 2838953), proved sequentially equivalent to it
equiv-gating:
	@$(EQUIV_GATING) --rtl $(RTL_DIR) --build $(EQUIV_BUILD)

# each wrong enable of the list must fail its proof at the register it names; a missing release commit, a
# changed module without a proof set-up and an edit that matches no line must stop the check before any proof
equiv-gating-fails:
	$(call expect_check_failure,equiv_base_missing,$(EQUIV_GATING) --base 0000000000000000000000000000000000000000 \
	  --rtl $(RTL_DIR) --build $(EQUIV_BUILD)/base_missing,FAIL: commit 0000000000000000000000000000000000000000 is not in this clone)
	@rm -rf $(EQUIV_BUILD)/no_setup/rtl && mkdir -p $(EQUIV_BUILD)/no_setup/rtl && cp $(RTL_DIR)/*.sv $(EQUIV_BUILD)/no_setup/rtl/
	@echo "// edited" >> $(EQUIV_BUILD)/no_setup/rtl/arq_crc32.sv
	$(call expect_check_failure,equiv_no_setup,$(EQUIV_GATING) --rtl $(EQUIV_BUILD)/no_setup/rtl \
	  --build $(EQUIV_BUILD)/no_setup,FAIL: arq_crc32 differs from release 2.3 and has no proof set-up)
	@mkdir -p $(EQUIV_BUILD)/unmatched
	@awk -F'\t' -v OFS='\t' '!done && NF == 4 && !/^#/ { $$2 = "missing " $$2; done = 1 } { print }' $(EQUIV_FAULTS) \
	  > $(EQUIV_BUILD)/unmatched/faults.txt
	$(call expect_check_failure,equiv_edit_unmatched,$(EQUIV_GATING) --rtl $(RTL_DIR) --build $(EQUIV_BUILD)/unmatched \
	  --faults $(EQUIV_BUILD)/unmatched/faults.txt,matches no line of)
	@$(EQUIV_GATING) --rtl $(RTL_DIR) --build $(EQUIV_BUILD)/faults --faults $(EQUIV_FAULTS)

UNITS_BUILD := $(BUILD_DIR)/units

.PHONY: unit-counts

# cells, flops and area by unit from a synthesis that keeps the hierarchy
# TMPDIR is set to /tmp because abc can hang with another temporary folder
unit-counts: $(BUILD_DIR)/macros.tcl
	@mkdir -p $(UNITS_BUILD)
	@TMPDIR=/tmp YOSYS_MAX_THREADS=$(THREADS) $(YOSYS) scripts/unit_counts.tcl > $(UNITS_BUILD)/unit_counts.log 2>&1 || \
	  { tail -n 40 $(UNITS_BUILD)/unit_counts.log; echo "unit-counts failed, see $(UNITS_BUILD)/unit_counts.log"; exit 1; }
	@cat $(UNITS_BUILD)/units.rpt

PROOF_MUTANT28_BUILD ?= $(CHECKS)/proof_mutant28
PROOF_MUTANT28_TIMEOUT ?= 300
PROOF_MUTANT28 = $(CHECKS_PYTHON) scripts/proof_mutant28.py --rtl $(RTL_DIR) --timeout $(PROOF_MUTANT28_TIMEOUT)

.PHONY: proof-mutant28 proof-mutant28-fails

# mutant 28 of the default draw (behind[7] held at 0 in rotate_sum of ack channel 3), proved equivalent to
# arq_ackmerge at W = 96 by a miter of the two copies from a common reset
proof-mutant28:
	@YOSYS_MAX_THREADS=$(THREADS) $(PROOF_MUTANT28) --build $(PROOF_MUTANT28_BUILD)

# a mutant that places acks 128 or more behind must fail with a counterexample, and an edit that matches
# no line must stop the check before any proof
proof-mutant28-fails:
	@mkdir -p $(PROOF_MUTANT28_BUILD)_cases
	@sed 's/^assign first/missing first/' tests/cases/mutant28_first_bit7.txt > $(PROOF_MUTANT28_BUILD)_cases/unmatched.txt
	$(call expect_check_failure,proof_mutant28_unmatched,$(PROOF_MUTANT28) --build $(PROOF_MUTANT28_BUILD)_unmatched \
	  --edit $(PROOF_MUTANT28_BUILD)_cases/unmatched.txt,FAIL: 'missing first .*' matches 0 places)
	$(call expect_check_failure,proof_mutant28_first_bit7,$(PROOF_MUTANT28) --build $(PROOF_MUTANT28_BUILD)_first_bit7 \
	  --edit tests/cases/mutant28_first_bit7.txt,FAIL: counterexample: .* differs at step)
