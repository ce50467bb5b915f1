BENCH_BUILD ?= build/bench_windows
BENCH_WINDOWS ?= 112 128
BENCH_TESTS ?=
# design.json's runs, which sign-off's bench runs on the locked testbench, then
# one run for each test that tb/bench_tests.patch adds
BENCH_OWN_RUNS := +test=loss_before_last +test=abort_spare_word +test=holdoff_core_reset +test=file_hold_skew
BENCH_LIST := { python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]'; \
	printf '%s\n' $(BENCH_OWN_RUNS); }
BENCH_PLUSARGS ?=
BENCH_PERIOD := +period_ns=8.533

.PHONY: bench-windows bench-windows-fails bench-faults

# sources as sign-off's bench reads them
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_TB := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# make's benches build the locked testbench with the added tests, from patched copies
BENCH_PATCH := tb/bench_tests.patch
BENCH_OWN_TB := $(addprefix $(BENCH_BUILD)/tb/,$(notdir $(BENCH_TB)))

$(BENCH_BUILD)/tb/patched: $(BENCH_TB) $(BENCH_PATCH)
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp $(BENCH_TB) $(@D)/
	@patch -d $(@D) -p2 --no-backup-if-mismatch --forward < $(BENCH_PATCH) > $(@D)/patch.log 2>&1 || \
	  { cat $(@D)/patch.log; echo "bench: $(BENCH_PATCH) does not apply to $(BENCH_TB)"; exit 1; }
	@touch $@
BENCH_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	tb/sg13g2_slgcp_1.sv
# the skew hook of file_hold_skew reaches inside the design, which sign-off's
# bench may not, so it is built here alone
VERILATOR_BENCH := verilator --binary --timing --assert --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -DSYNCHRONIZER_SKEW \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	--x-initial unique --x-assign unique -j $(THREADS) --top-module eunice_arq_tb -o bench

# one run: the last line that is not Verilator's own must be BENCH PASS
define bench_run
	log=$(1).log; \
	$(2) $(BENCH_PERIOD) $(BENCH_PLUSARGS) > $$log 2>&1; \
	last=$$(grep -v '^- \|^$$' $$log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	  echo "$(3) passed"; \
	else \
	  echo "$(3) FAILED, see $$log"; grep -m 3 '^ERROR\|BENCH FAIL\|%Error\|Assertion' $$log; status=1; \
	fi
endef

# Verilator's -G reaches only the top module, which is the testbench, so each
# window is set in a copy of the top-level RTL
$(BENCH_BUILD)/w%/bench: $(BENCH_RTL) $(BENCH_BUILD)/tb/patched $(BENCH_MODELS) design.json tb/bench.mk
	@mkdir -p $(@D)
	@sed 's/parameter int BLOCK_WINDOW = [0-9]*/parameter int BLOCK_WINDOW = $*/' rtl/eunice_arq.sv > $(@D)/eunice_arq.sv
	@grep -q 'parameter int BLOCK_WINDOW = $*$$' $(@D)/eunice_arq.sv || { echo "no BLOCK_WINDOW default in rtl/eunice_arq.sv"; exit 1; }
	@echo "bench-windows: building the bench at W=$*"
	@$(VERILATOR_BENCH) --Mdir $(@D)/obj $(BENCH_MODELS) $(filter-out rtl/eunice_arq.sv,$(BENCH_RTL)) $(@D)/eunice_arq.sv \
	  $(BENCH_OWN_TB) > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }
	@cp $(@D)/obj/bench $@

# every run of design.json with its whole plusargs, at each window, and the
# window read from the ID register must be the one built; BENCH_TESTS picks
# runs by their +test= lists, for bench-windows-fails
bench-windows: $(foreach window,$(BENCH_WINDOWS),$(BENCH_BUILD)/w$(window)/bench)
	@status=0; \
	listed=$$(( $$(python3 -c 'import json; print(len(json.load(open("design.json"))["bench"]["plusargs"]))') + $(words $(BENCH_OWN_RUNS)) )); \
	for window in $(BENCH_WINDOWS); do \
	  count=0; number=0; \
	  while read -r plusargs; do \
	    number=$$((number + 1)); \
	    test=$$(echo "$$plusargs" | sed -n 's/^+test=\([^ ]*\).*/\1/p'); \
	    if [ -n "$(BENCH_TESTS)" ] && ! echo " $(BENCH_TESTS) " | grep -q " $$test "; then continue; fi; \
	    count=$$((count + 1)); \
	    $(call bench_run,$(BENCH_BUILD)/w$$window/run$$number,$(BENCH_BUILD)/w$$window/bench $$plusargs,bench-windows: W=$$window $$plusargs); \
	    grep -q "block window $$window," $(BENCH_BUILD)/w$$window/run$$number.log || \
	      { echo "bench-windows: W=$$window $$plusargs did not run at block window $$window"; status=1; }; \
	  done < <($(BENCH_LIST)); \
	  if [ -z "$(BENCH_TESTS)" ] && [ $$count -ne $$listed ]; then \
	    echo "bench-windows: W=$$window ran $$count runs, design.json and the added tests list $$listed"; status=1; \
	  fi; \
	  if [ -n "$(BENCH_TESTS)" ]; then echo "bench-windows: W=$$window ran $$count of $$listed runs, as BENCH_TESTS picks"; fi; \
	  if [ $$count -eq 0 ]; then echo "bench-windows: W=$$window ran no run"; status=1; fi; \
	done; \
	exit $$status

# a fault of tests/cases/bench_faults.txt must fail bench-windows at every window
BENCH_WINDOWS_FAULT := $(shell grep -m 1 '^+test=workload +inject=payload' tests/cases/bench_faults.txt | cut -d ' ' -f 2)

bench-windows-fails: $(foreach window,$(BENCH_WINDOWS),$(BENCH_BUILD)/w$(window)/bench)
	@if $(MAKE) --no-print-directory bench-windows BENCH_TESTS=workload BENCH_PLUSARGS="$(BENCH_WINDOWS_FAULT)" \
	  > $(BENCH_BUILD)/fails.log 2>&1; then \
	  cat $(BENCH_BUILD)/fails.log; echo "bench-windows-fails: the run with $(BENCH_WINDOWS_FAULT) passed"; exit 1; fi
	@for window in $(BENCH_WINDOWS); do \
	  grep -q "W=$$window +test=workload FAILED" $(BENCH_BUILD)/fails.log || \
	    { cat $(BENCH_BUILD)/fails.log; echo "bench-windows-fails: W=$$window failed for another reason"; exit 1; }; \
	done
	@echo "bench-windows-fails: $(BENCH_WINDOWS_FAULT) rejected as expected at W=$(BENCH_WINDOWS)"
	@if $(MAKE) --no-print-directory bench-windows BENCH_LIST="echo +test=ring" > $(BENCH_BUILD)/short.log 2>&1; then \
	  cat $(BENCH_BUILD)/short.log; echo "bench-windows-fails: a list of one run passed"; exit 1; fi
	@grep -q "ran 1 runs, design.json and the added tests list" $(BENCH_BUILD)/short.log || \
	  { cat $(BENCH_BUILD)/short.log; echo "bench-windows-fails: the short list failed for another reason"; exit 1; }
	@echo "bench-windows-fails: a list shorter than design.json's rejected as expected"

# every line of tests/cases/bench_faults.txt must end in BENCH FAIL at the design's own window
$(BENCH_BUILD)/default/bench: $(BENCH_RTL) $(BENCH_BUILD)/tb/patched $(BENCH_MODELS) design.json tb/bench.mk
	@mkdir -p $(@D)
	@echo "bench-faults: building the bench at the default window"
	@$(VERILATOR_BENCH) --Mdir $(@D)/obj $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_OWN_TB) > $(@D)/build.log 2>&1 || \
	  { tail -n 30 $(@D)/build.log; exit 1; }
	@cp $(@D)/obj/bench $@

bench-faults: $(BENCH_BUILD)/default/bench
	@status=0; number=0; \
	while read -r line; do \
	  case "$$line" in "#"*|"") continue;; esac; \
	  number=$$((number + 1)); \
	  log=$(BENCH_BUILD)/default/fault$$number.log; \
	  $(BENCH_BUILD)/default/bench $$line $(BENCH_PERIOD) > $$log 2>&1; \
	  if grep -q 'BENCH FAIL' $$log; then echo "bench-faults: $$line failed as expected"; \
	  else echo "bench-faults: $$line did not fail, see $$log"; status=1; fi; \
	done < tests/cases/bench_faults.txt; \
	exit $$status
