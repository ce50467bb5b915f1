POWER_DB ?= $(BUILD_DIR)/final.odb
POWER_SPEF ?= typical=$(BUILD_DIR)/final/final_typical.spef slow=$(BUILD_DIR)/final/final_slow.spef \
  fast=$(BUILD_DIR)/final/final_fast.spef
POWER_REPORTS ?= $(BUILD_DIR)/power
POWER_ACTIVITY ?= $(POWER_REPORTS)/activity
POWER_SCOPE ?= eunice_arq_tb/dut/core
POWER_INPUTS := scripts/power_activity.py scripts/power_netlist.tcl scripts/sg13g2_slgcp_1_loop.v design.json $(BENCH_TB)

.PHONY: power-table power-table-fails

# the workload on the database's netlist; the stamp holds the database's path and content
$(POWER_ACTIVITY)/inputs.hash: FORCE
	@sh flow/stamp.sh $@ $(POWER_DB) $(POWER_INPUTS)

$(POWER_ACTIVITY)/workload.saif: $(POWER_ACTIVITY)/inputs.hash
	@$(CHECKS_PYTHON) scripts/power_activity.py --db $(POWER_DB) --build $(POWER_ACTIVITY) --threads $(THREADS)

# power by group and the register group table on the workload's activity; POWER_SPEF=global_route takes
# the parasitics from the database's global route, for a trial that is not routed yet
power-table: $(POWER_ACTIVITY)/workload.saif
	@mkdir -p $(POWER_REPORTS)
	@rm -f $(POWER_REPORTS)/power.rpt $(POWER_REPORTS)/groups.rpt
	@start=$$(date +%s); \
	MEASURE_DB=$(POWER_DB) MEASURE_SPEF="$(POWER_SPEF)" MEASURE_ACTIVITY=$(POWER_ACTIVITY)/workload.saif \
	  MEASURE_SCOPE=$(POWER_SCOPE) MEASURE_CHANGES=$(POWER_ACTIVITY)/changes.tsv MEASURE_REPORTS=$(POWER_REPORTS) \
	  $(OPENROAD) flow/measure.tcl > $(POWER_REPORTS)/measure.log 2>&1 || \
	  { grep -v '^\[INFO\|^\[WARNING' $(POWER_REPORTS)/measure.log | tail -n 20; echo "power-table: FAIL, see $(POWER_REPORTS)/measure.log"; exit 1; }; \
	echo "power-table: measure.tcl took $$(( $$(date +%s) - start )) s"
	@test -s $(POWER_REPORTS)/groups.rpt || { echo "power-table: FAIL, measure.tcl wrote no $(POWER_REPORTS)/groups.rpt"; exit 1; }
	@grep '^measure:' $(POWER_REPORTS)/measure.log
	@sed -n '1,/^total/p' $(POWER_REPORTS)/power.rpt
	@echo
	@sed -n '1,/^register groups/p' $(POWER_REPORTS)/groups.rpt
	@echo "power-table: reports in $(POWER_REPORTS)"

# a scope without the netlist leaves the pins without the workload's activity, and a missing SPEF stops the run
power-table-fails: $(POWER_ACTIVITY)/workload.saif
	$(call expect_check_failure,power_scope,$(MAKE) --no-print-directory power-table POWER_ACTIVITY=$(POWER_ACTIVITY) \
	  POWER_REPORTS=$(CHECKS)/power_scope POWER_SCOPE=eunice_arq_tb/dut,of the pins take their activity from .* 95% needed)
	$(call expect_check_failure,power_spef,$(MAKE) --no-print-directory power-table POWER_ACTIVITY=$(POWER_ACTIVITY) \
	  POWER_REPORTS=$(CHECKS)/power_spef POWER_SPEF="typical=$(CHECKS)/none.spef $(filter-out typical=%,$(POWER_SPEF))",none.spef does not exist)
