DESIGN := eunice_arq
# eunice_arq is the default block at a window of 96; eunice_arq_w128 is the derivative at 128
LEVEL ?= eunice_arq
LEVELS := eunice_arq eunice_arq_w128
THREADS ?= 8
# a sub-make for another level must not inherit this level's folder, so the environment is not read here
BUILD_DIR := build/$(LEVEL)
RELEASE_DIR ?= $(BUILD_DIR)
RTL_DIR ?= rtl
export BUILD_DIR RTL_DIR THREADS LEVEL

ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL=$(LEVEL) is none of $(LEVELS))
endif

SHELL := /bin/bash
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS := yosys -c
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
RUNTIMES := $(BUILD_DIR)/runtimes.txt

# a derivative reads its own copy of the top in place of rtl/eunice_arq.sv
RTL := $(sort $(wildcard $(RTL_DIR)/*.sv))
LEVEL_SETTINGS :=
ifneq ($(LEVEL),eunice_arq)
RTL := $(filter-out $(RTL_DIR)/eunice_arq.sv,$(RTL)) designs/$(LEVEL)/eunice_arq.sv
LEVEL_SETTINGS := flow/$(LEVEL).tcl
endif
export RTL_FILES := $(RTL)
COMMON := flow/config.tcl flow/checks.tcl $(LEVEL_SETTINGS)
WIRE_RC := flow/wire_rc.tcl
SDC := constraints/func.sdc constraints/shift.sdc constraints/electrical.sdc
MACRO_CHECK := flow/check_macros.tcl

.DELETE_ON_ERROR:
.PHONY: all setup synth scan floorplan pdn place cts grt route eco clock-shift final views check-macros check-macros-fails \
	check-floorplan check-floorplan-fails check-constraints check-flow-fails check-stream-fails ci-flow clean FORCE

all: place

-include model/model.mk
-include signoff/signoff.mk
-include tb/bench.mk
-include scripts/checks.mk
-include scripts/power.mk

# run one stage with its log; on failure the end of the log is shown
define stage
	@mkdir -p $(LOGS)
	@echo "$(LEVEL): $(1)"
	@start=$$(date +%s); \
	$(2) > $(LOGS)/$(1).log 2>&1 || { tail -n 40 $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s, $(THREADS) threads" >> $(RUNTIMES)
endef

# run a check on a bad input, which must fail with the message given
define expect_failure
	@mkdir -p $(LOGS)
	@if $(2) > $(LOGS)/$(1).log 2>&1; then echo "$(1): the bad input passed"; exit 1; fi; \
	grep -q "$(3)" $(LOGS)/$(1).log || { echo "$(1): failed for another reason"; tail -n 20 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1): rejected as expected ($(3))"
endef

define withdrawn
	@mkdir -p $(LOGS)
	@MACRO_CHECK_FILES="$(1)" $(OPENROAD) $(MACRO_CHECK) > $(LOGS)/$(2).log 2>&1 || { cat $(LOGS)/$(2).log; exit 1; }
endef

# stage stamps hash the content of every input, the upstream result included
$(STAMPS)/%.hash: FORCE
	@sh flow/stamp.sh $@ $(filter-out FORCE,$^)

# setup: macro list without the withdrawn shapes
setup: $(BUILD_DIR)/macros.tcl
$(STAMPS)/setup.hash: flow/setup.tcl $(COMMON) $(MACRO_CHECK) $(RTL) \
	$(wildcard $(SRAM_DIR)/lef/*.lef) $(wildcard $(SRAM_DIR)/lib/*.lib)
$(BUILD_DIR)/macros.tcl: $(STAMPS)/setup.hash
	$(call stage,setup,tclsh flow/setup.tcl)
	$(call withdrawn,$@ $(RTL),check_macros_setup)

# synthesis
synth: $(BUILD_DIR)/synth.v
$(STAMPS)/synth.hash: $(BUILD_DIR)/macros.tcl $(RTL) flow/synth.tcl flow/abc.script $(COMMON) $(MACRO_CHECK)
$(BUILD_DIR)/synth.v: $(STAMPS)/synth.hash
	$(call stage,synth,$(YOSYS) flow/synth.tcl)
	$(call withdrawn,$@,check_macros_synth)
	@cat $(BUILD_DIR)/synth/cells.rpt

# scan replacement ahead of the power grid
scan: $(BUILD_DIR)/scan.odb
$(STAMPS)/scan.hash: $(BUILD_DIR)/synth.v flow/scan.tcl $(COMMON)
$(BUILD_DIR)/scan.odb: $(STAMPS)/scan.hash
	$(call stage,scan,$(OPENROAD) flow/scan.tcl)
	@cat $(BUILD_DIR)/scan/scan.rpt

floorplan: $(BUILD_DIR)/floorplan.odb
$(STAMPS)/floorplan.hash: $(BUILD_DIR)/scan.odb flow/floorplan.tcl $(COMMON) $(MACRO_CHECK)
$(BUILD_DIR)/floorplan.odb: $(STAMPS)/floorplan.hash
	$(call stage,floorplan,$(OPENROAD) flow/floorplan.tcl)
	$(call withdrawn,$@,check_macros_floorplan)
	@head -n 12 $(BUILD_DIR)/floorplan/floorplan.rpt

pdn: $(BUILD_DIR)/pdn.odb
$(STAMPS)/pdn.hash: $(BUILD_DIR)/floorplan.odb flow/pdn.tcl $(COMMON)
$(BUILD_DIR)/pdn.odb: $(STAMPS)/pdn.hash
	$(call stage,pdn,$(OPENROAD) flow/pdn.tcl)

# placement: global, scan stitching by location, repair and legalization
$(STAMPS)/gpl.hash: $(BUILD_DIR)/pdn.odb flow/global_place.tcl $(WIRE_RC) $(COMMON) $(SDC)
$(BUILD_DIR)/gpl.odb: $(STAMPS)/gpl.hash
	$(call stage,global_place,$(OPENROAD) flow/global_place.tcl)

$(STAMPS)/stitch.hash: $(BUILD_DIR)/gpl.odb flow/stitch.tcl $(COMMON)
$(BUILD_DIR)/stitch.odb: $(STAMPS)/stitch.hash
	$(call stage,stitch,$(OPENROAD) flow/stitch.tcl)
	@cat $(BUILD_DIR)/stitch/chains.rpt

place: $(BUILD_DIR)/place.odb $(BUILD_DIR)/place.png
$(STAMPS)/place.hash: $(BUILD_DIR)/stitch.odb flow/place.tcl $(WIRE_RC) $(COMMON) $(SDC)
$(BUILD_DIR)/place.odb: $(STAMPS)/place.hash
	$(call stage,place,$(OPENROAD) flow/place.tcl)
	@cat $(BUILD_DIR)/place/summary.rpt $(BUILD_DIR)/place/regions.rpt
	@head -n 16 $(BUILD_DIR)/place/failing.rpt

$(BUILD_DIR)/place.png: $(BUILD_DIR)/place.odb flow/picture.py
	$(call stage,picture,$(KLAYOUT_PYTHON) flow/picture.py $(BUILD_DIR)/place/picture.txt $@)

# clock tree, the SRAM clocks hung on it, repair at both corners
LATE := flow/timing.tcl

cts: $(BUILD_DIR)/cts.odb $(BUILD_DIR)/cts.png
$(STAMPS)/cts.hash: $(BUILD_DIR)/place.odb flow/cts.tcl flow/clock_tree.tcl $(WIRE_RC) $(LATE) $(COMMON) $(SDC)
$(BUILD_DIR)/cts.odb: $(STAMPS)/cts.hash
	$(call stage,cts,$(OPENROAD) flow/cts.tcl)
	@cat $(BUILD_DIR)/cts/sram_clocks.rpt $(BUILD_DIR)/cts/summary.rpt

# the clock network finished on a global route
$(STAMPS)/grt_clock.hash: $(BUILD_DIR)/cts.odb flow/clock_route.tcl flow/clock_tree.tcl $(WIRE_RC) $(LATE) $(COMMON) $(SDC)
$(BUILD_DIR)/grt_clock.odb: $(STAMPS)/grt_clock.hash
	$(call stage,grt_clock,$(OPENROAD) flow/clock_route.tcl)

# global route, repair at its parasitics, antenna diodes; a route with overflow fails here
grt: $(BUILD_DIR)/grt.odb $(BUILD_DIR)/grt.png
$(STAMPS)/grt.hash: $(BUILD_DIR)/grt_clock.odb flow/global_route.tcl flow/clock_tree.tcl $(WIRE_RC) $(LATE) $(COMMON) $(SDC)
$(BUILD_DIR)/grt.odb: $(STAMPS)/grt.hash
	$(call stage,grt,$(OPENROAD) flow/global_route.tcl)
	@cat $(BUILD_DIR)/grt/summary.rpt

$(STAMPS)/fill.hash: $(BUILD_DIR)/grt.odb flow/fill.tcl $(COMMON)
$(BUILD_DIR)/fill.odb: $(STAMPS)/fill.hash
	$(call stage,fill,$(OPENROAD) flow/fill.tcl)

route: $(BUILD_DIR)/route.odb $(BUILD_DIR)/route.png
$(STAMPS)/route.hash: $(BUILD_DIR)/fill.odb flow/route.tcl $(LATE) $(COMMON)
$(BUILD_DIR)/route.odb: $(STAMPS)/route.hash
	$(call stage,route,$(OPENROAD) flow/route.tcl)
	@cat $(BUILD_DIR)/route/summary.rpt

# repair on extracted parasitics of the routed block, then an incremental route of the changed nets
eco: $(BUILD_DIR)/eco.odb $(BUILD_DIR)/eco.png
$(STAMPS)/eco.hash: $(BUILD_DIR)/route.odb flow/eco.tcl flow/reference.tcl flow/netlist_diff.tcl flow/clock_tree.tcl $(LATE) $(COMMON) $(SDC)
# the derivative takes eight rounds, in the order of trials E3 to E9 on run R25's layout: the third
# functional round repaired two hold endpoints that the second left at -0.017 ns (fast), the shift round
# the shift mode's crossing paths, which the functional rounds do not time (20 endpoints at up to
# -0.019 ns), and the balancing round clk_core's registers, which spread from 1.704 to 2.504 ns on the
# extracted wires against 1.970 to 2.457 ns on the global route; a functional round follows each, and
# two follow the balancing round, whose pads took setup to -0.116 ns (+0.087 and +0.113 ns after them, trials E8 and E9)
$(BUILD_DIR)/eco.odb: $(STAMPS)/eco.hash
	$(call stage,eco_first,ECO_FROM=route.odb ECO_TO=eco_first.odb ECO_REPORTS=eco_first $(OPENROAD) flow/eco.tcl)
	@cat $(BUILD_DIR)/eco_first/summary.rpt
ifeq ($(LEVEL),eunice_arq)
	$(call stage,eco,ECO_FROM=eco_first.odb ECO_TO=eco.odb ECO_REPORTS=eco $(OPENROAD) flow/eco.tcl)
else
	$(call stage,eco_second,ECO_FROM=eco_first.odb ECO_TO=eco_second.odb ECO_REPORTS=eco_second $(OPENROAD) flow/eco.tcl)
	@cat $(BUILD_DIR)/eco_second/summary.rpt
	$(call stage,eco_third,ECO_FROM=eco_second.odb ECO_TO=eco_third.odb ECO_REPORTS=eco_third $(OPENROAD) flow/eco.tcl)
	@cat $(BUILD_DIR)/eco_third/summary.rpt
	$(call stage,eco_shift,ECO_MODE=shift ECO_FROM=eco_third.odb ECO_TO=eco_shift.odb ECO_REPORTS=eco_shift $(OPENROAD) flow/eco.tcl)
	@cat $(BUILD_DIR)/eco_shift/summary.rpt
	$(call stage,eco_fourth,ECO_FROM=eco_shift.odb ECO_TO=eco_fourth.odb ECO_REPORTS=eco_fourth $(OPENROAD) flow/eco.tcl)
	@cat $(BUILD_DIR)/eco_fourth/summary.rpt
	$(call stage,eco_balance,ECO_MODE=balance ECO_FROM=eco_fourth.odb ECO_TO=eco_balance.odb ECO_REPORTS=eco_balance $(OPENROAD) flow/eco.tcl)
	@cat $(BUILD_DIR)/eco_balance/summary.rpt
	$(call stage,eco_fifth,ECO_FROM=eco_balance.odb ECO_TO=eco_fifth.odb ECO_REPORTS=eco_fifth $(OPENROAD) flow/eco.tcl)
	@cat $(BUILD_DIR)/eco_fifth/summary.rpt
	$(call stage,eco,ECO_FROM=eco_fifth.odb ECO_TO=eco.odb ECO_REPORTS=eco $(OPENROAD) flow/eco.tcl)
endif
	@cat $(BUILD_DIR)/eco/summary.rpt

# both clock trees moved at their root to release 2.1's arrival, then an incremental route of the changed nets
clock-shift: $(BUILD_DIR)/clock_shift.odb
$(STAMPS)/clock_shift.hash: $(BUILD_DIR)/eco.odb flow/clock_shift.tcl flow/netlist_diff.tcl $(LATE) $(COMMON)
$(BUILD_DIR)/clock_shift.odb: $(STAMPS)/clock_shift.hash
	$(call stage,clock_shift,$(OPENROAD) flow/clock_shift.tcl)
	@cat $(BUILD_DIR)/clock_shift/edits.rpt

# final database, DEF and netlist, timing on extracted parasitics, and the GDS
final: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds $(BUILD_DIR)/place.png $(BUILD_DIR)/cts.png $(BUILD_DIR)/grt.png \
	$(BUILD_DIR)/route.png $(BUILD_DIR)/eco.png $(BUILD_DIR)/final.png
# the final database follows the ECO rounds at both levels. The clock root shift (make clock-shift) was
# chosen on the tree of commit 8fdc109 and is kept for that layout; the current RTL's tree meets release
# 2.1's arrival without it
export FINAL_FROM := eco
$(STAMPS)/final.hash: $(BUILD_DIR)/$(FINAL_FROM).odb flow/final.tcl flow/reference.tcl $(LATE) $(COMMON) $(SDC)
$(BUILD_DIR)/final.odb: $(STAMPS)/final.hash
	$(call stage,final,$(OPENROAD) flow/final.tcl)
	@cat $(BUILD_DIR)/final/summary.rpt

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb flow/stream.py
	$(call stage,stream,$(KLAYOUT_PYTHON) flow/stream.py $(BUILD_DIR)/final.def $@ $(DESIGN))
	@tail -n 2 $(LOGS)/stream.log

$(BUILD_DIR)/cts.png $(BUILD_DIR)/grt.png $(BUILD_DIR)/route.png $(BUILD_DIR)/eco.png $(BUILD_DIR)/final.png: $(BUILD_DIR)/%.png: $(BUILD_DIR)/%.odb flow/picture.py
	$(call stage,picture_$*,$(KLAYOUT_PYTHON) flow/picture.py $(BUILD_DIR)/$*/picture.txt $@)

# hand-off views, each corner's parasitics and each mode's timing models at each corner in a session of their own,
# because with several corners loaded every model takes the slow clock-to-output
VIEWS := $(RELEASE_DIR)/views
VIEW_PARTS := $(RELEASE_DIR)/views_parts
VIEW_CHECK := $(RELEASE_DIR)/views_check
VIEW_FAULTS := $(BUILD_DIR)/faults/views
.PHONY: check-views check-views-fails

views: $(VIEWS)/summary.rpt
$(STAMPS)/views.hash: $(RELEASE_DIR)/final.odb $(RELEASE_DIR)/final.gds flow/views.tcl $(LATE) $(COMMON) $(SDC)
$(VIEWS)/summary.rpt: $(STAMPS)/views.hash
	@rm -rf $(VIEWS) $(VIEW_PARTS)
	$(call stage,views_parasitics_slow,BUILD_DIR=$(RELEASE_DIR) VIEW_STEP=parasitics VIEW_CORNER=slow $(OPENROAD) flow/views.tcl)
	$(call stage,views_parasitics_typical,BUILD_DIR=$(RELEASE_DIR) VIEW_STEP=parasitics VIEW_CORNER=typical $(OPENROAD) flow/views.tcl)
	$(call stage,views_parasitics_fast,BUILD_DIR=$(RELEASE_DIR) VIEW_STEP=parasitics VIEW_CORNER=fast $(OPENROAD) flow/views.tcl)
	$(call stage,views_constraints_func,BUILD_DIR=$(RELEASE_DIR) VIEW_STEP=constraints VIEW_MODE=func $(OPENROAD) flow/views.tcl)
	$(call stage,views_constraints_shift,BUILD_DIR=$(RELEASE_DIR) VIEW_STEP=constraints VIEW_MODE=shift $(OPENROAD) flow/views.tcl)
	$(call stage,views_model_func_slow,BUILD_DIR=$(RELEASE_DIR) VIEW_STEP=model VIEW_MODE=func VIEW_CORNER=slow \
	  $(OPENROAD) flow/views.tcl)
	$(call stage,views_model_func_typical,BUILD_DIR=$(RELEASE_DIR) VIEW_STEP=model VIEW_MODE=func VIEW_CORNER=typical \
	  $(OPENROAD) flow/views.tcl)
	$(call stage,views_model_func_fast,BUILD_DIR=$(RELEASE_DIR) VIEW_STEP=model VIEW_MODE=func VIEW_CORNER=fast \
	  $(OPENROAD) flow/views.tcl)
	$(call stage,views_model_shift_slow,BUILD_DIR=$(RELEASE_DIR) VIEW_STEP=model VIEW_MODE=shift VIEW_CORNER=slow \
	  $(OPENROAD) flow/views.tcl)
	$(call stage,views_model_shift_typical,BUILD_DIR=$(RELEASE_DIR) VIEW_STEP=model VIEW_MODE=shift VIEW_CORNER=typical \
	  $(OPENROAD) flow/views.tcl)
	$(call stage,views_model_shift_fast,BUILD_DIR=$(RELEASE_DIR) VIEW_STEP=model VIEW_MODE=shift VIEW_CORNER=fast \
	  $(OPENROAD) flow/views.tcl)
	@cp $(RELEASE_DIR)/final.gds $(VIEWS)/$(DESIGN).gds
	@cat $(VIEW_PARTS)/design.rpt $(foreach mode,func shift,$(foreach corner,slow typical fast,$(VIEW_PARTS)/$(mode)_$(corner).rpt)) > $@
	@$(CHECKS_PYTHON) scripts/check_views.py --views $(VIEWS) --design $(DESIGN) --build $(VIEW_CHECK)
	@ls -l $(VIEWS)

# every view present, the abstract's pins and layers, self-contained constraints read back alone on the
# netlist, every set of timing models with a different clock-to-output at each corner, and the models with
# the derates later and earlier than those without them by the derates
check-views:
	@$(CHECKS_PYTHON) scripts/check_views.py --views $(VIEWS) --design $(DESIGN) --build $(VIEW_CHECK)

# the check must reject an abstract with a TopMetal2 pin and a pin on the north edge, constraints that
# source a file by its absolute path, one timing model given for every corner, a set of models without
# one shift model, and a model without derates given as the derated one
check-views-fails:
	$(call expect_failure,views_lef_top_metal2,$(CHECKS_PYTHON) scripts/check_views.py --lef tests/cases/views_faults.lef \
	  --design $(DESIGN),FAIL lef: VDD has a shape on TopMetal2)
	$(call expect_failure,views_lef_edge,$(CHECKS_PYTHON) scripts/check_views.py --lef tests/cases/views_faults.lef \
	  --design $(DESIGN),FAIL lef: egr0_tvalid is on the north edge)
	$(call expect_failure,views_sdc_source,$(CHECKS_PYTHON) scripts/check_views.py --sdc tests/cases/views_faults.sdc \
	  --design $(DESIGN),FAIL sdc: .* sources another file)
	$(call expect_failure,views_sdc_path,$(CHECKS_PYTHON) scripts/check_views.py --sdc tests/cases/views_faults.sdc \
	  --design $(DESIGN),FAIL sdc: .* names the absolute path)
	$(call expect_failure,views_liberty_corners,$(CHECKS_PYTHON) scripts/check_views.py \
	  --liberty slow=tests/cases/views_faults.lib typical=tests/cases/views_faults.lib fast=tests/cases/views_faults.lib \
	  --design $(DESIGN),FAIL liberty: slow and typical give the same clock-to-output)
	@rm -rf $(VIEW_FAULTS) && mkdir -p $(LOGS)
	@$(CHECKS_PYTHON) tests/cases/views_models.py $(VIEW_FAULTS)/clean --design $(DESIGN) && \
	  $(CHECKS_PYTHON) scripts/check_views.py --models $(VIEW_FAULTS)/clean --design $(DESIGN) > $(LOGS)/views_models_clean.log 2>&1 || \
	  { cat $(LOGS)/views_models_clean.log; echo "check-views-fails: the generated models fail without a fault"; exit 1; }
	@$(CHECKS_PYTHON) tests/cases/views_models.py $(VIEW_FAULTS)/no_shift --design $(DESIGN) --drop $(DESIGN)_shift_typical.lib
	$(call expect_failure,views_models_no_shift,$(CHECKS_PYTHON) scripts/check_views.py --models $(VIEW_FAULTS)/no_shift \
	  --design $(DESIGN),FAIL models: missing or empty: $(DESIGN)_shift_typical.lib)
	@$(CHECKS_PYTHON) tests/cases/views_models.py $(VIEW_FAULTS)/underated --design $(DESIGN) --underated $(DESIGN)_slow_derated.lib
	$(call expect_failure,views_models_underated,$(CHECKS_PYTHON) scripts/check_views.py --models $(VIEW_FAULTS)/underated \
	  --design $(DESIGN),FAIL derates func slow: clk_core max clock tree path)

# withdrawn shapes anywhere in the build
check-macros: $(BUILD_DIR)/macros.tcl
	$(call withdrawn,$(BUILD_DIR)/macros.tcl $(RTL) $(wildcard $(BUILD_DIR)/*.v $(BUILD_DIR)/*.odb),check_macros)
	@tail -n 1 $(LOGS)/check_macros.log

# the check must reject a withdrawn shape in a macro list and in RTL
check-macros-fails:
	@mkdir -p $(LOGS)
	@for case in tests/cases/withdrawn_macro_list.tcl tests/cases/withdrawn_macro.sv; do \
	  if MACRO_CHECK_FILES=$$case $(OPENROAD) $(MACRO_CHECK) > $(LOGS)/check_macros_fails.log 2>&1; then \
	    echo "check-macros-fails: $$case passed the withdrawn-shape check"; exit 1; fi; \
	  grep -q "RM_IHPSG13_1P_1024x64_c2_bm_bist" $(LOGS)/check_macros_fails.log || \
	    { echo "check-macros-fails: $$case failed for another reason"; cat $(LOGS)/check_macros_fails.log; exit 1; }; \
	  echo "check-macros-fails: $$case rejected as expected"; \
	done

check-floorplan: $(BUILD_DIR)/place.odb
	@PLACED_DB=$(BUILD_DIR)/place.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log | grep -v '^\[INFO'; \
	  exit $${PIPESTATUS[0]}

# the check must reject a placed database with known faults
check-floorplan-fails: $(BUILD_DIR)/place.odb
	@$(OPENROAD) tests/cases/floorplan_faults.tcl > $(LOGS)/floorplan_faults.log 2>&1 || { cat $(LOGS)/floorplan_faults.log; exit 1; }
	@if PLACED_DB=$(BUILD_DIR)/faults/place.odb $(OPENROAD) flow/check_floorplan.tcl > $(LOGS)/check_floorplan_fails.log 2>&1; then \
	  echo "check-floorplan-fails: the faulty database passed"; exit 1; fi
	@for fault in "north edge" "orientation" "TopMetal2" "halo" "bank order" "corridor" "frozen outline"; do \
	  grep -q "FAIL.*$$fault" $(LOGS)/check_floorplan_fails.log || \
	    { echo "check-floorplan-fails: no failure for $$fault"; cat $(LOGS)/check_floorplan_fails.log; exit 1; }; \
	done
	@echo "check-floorplan-fails: faulty database rejected as expected"
	$(call expect_failure,check_floorplan_unstitched,PLACED_DB=$(BUILD_DIR)/gpl.odb $(OPENROAD) flow/check_floorplan.tcl,chains are not stitched)

# both modes' constraints on the placed design
check-constraints: $(BUILD_DIR)/place.odb
	@for mode in func shift; do \
	  CHECK_DB=$(BUILD_DIR)/place.odb CHECK_SDC=constraints/$$mode.sdc \
	    $(OPENROAD) flow/check_constraints.tcl > $(LOGS)/check_constraints_$$mode.log 2>&1 || \
	    { tail -n 40 $(LOGS)/check_constraints_$$mode.log; exit 1; }; \
	  grep "^constraints:" $(LOGS)/check_constraints_$$mode.log; \
	done

# the flow's own stops: a name that matches nothing, an unconstrained endpoint, an illegal macro, an open supply pin
check-flow-fails: $(BUILD_DIR)/place.odb
	$(call expect_failure,unmatched_port,CHECK_DB=$(BUILD_DIR)/place.odb CHECK_SDC=tests/cases/unmatched_port.sdc \
	  $(OPENROAD) flow/check_constraints.tcl,names objects that do not exist)
	$(call expect_failure,unconstrained_output,CHECK_DB=$(BUILD_DIR)/place.odb CHECK_SDC=tests/cases/unconstrained_output.sdc \
	  $(OPENROAD) flow/check_constraints.tcl,check_setup on tests/cases/unconstrained_output.sdc is not clean)
	$(call expect_failure,macro_overlap,$(OPENROAD) tests/cases/macro_overlap.tcl,illegal macro placement)
	$(call expect_failure,unconnected_supply,$(OPENROAD) tests/cases/unconnected_supply.tcl,VDDARRAY!)

# the stream script must refuse a layout without its SRAMs
check-stream-fails:
	$(call expect_failure,stream_no_sram,$(KLAYOUT_PYTHON) flow/stream.py tests/cases/no_sram.def $(BUILD_DIR)/faults/no_sram.gds $(DESIGN),places no SRAM)

# the derivative's top: rtl/eunice_arq.sv with the planned window as its default
TOP_COPY := sh scripts/top_copy.sh
TOP_COPY_ARGS := rtl/eunice_arq.sv designs/eunice_arq_w128/eunice_arq.sv 128
TOP_COPY_FAULT := build/checks/top_copy/eunice_arq.sv
.PHONY: top-copy check-top-copy check-top-copy-fails

top-copy:
	@$(TOP_COPY) write $(TOP_COPY_ARGS)

check-top-copy:
	@$(TOP_COPY) check $(TOP_COPY_ARGS)

# a copy that differs from its source in one more line than the window default must fail
check-top-copy-fails:
	@mkdir -p $(dir $(TOP_COPY_FAULT))
	@sed 's/^  localparam int BANK_COUNT = BLOCK_WINDOW \/ 16;$$/  localparam int BANK_COUNT = BLOCK_WINDOW \/ 32;/' \
	  designs/eunice_arq_w128/eunice_arq.sv > $(TOP_COPY_FAULT)
	@! cmp -s designs/eunice_arq_w128/eunice_arq.sv $(TOP_COPY_FAULT) || { echo "check-top-copy-fails: the fault edit matched nothing"; exit 1; }
	$(call expect_failure,top_copy_other_line,$(TOP_COPY) check rtl/eunice_arq.sv $(TOP_COPY_FAULT) 128,FAIL top copy: .* differs from rtl)

ci-flow: place check-macros check-macros-fails check-floorplan check-floorplan-fails check-constraints check-flow-fails \
	check-stream-fails

clean:
	rm -rf $(BUILD_DIR)
