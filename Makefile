include tools/tools.mk

TOP          := clinker_acq
LAYOUT_DIR   := build/layout
VIEW_DIR     := $(LAYOUT_DIR)/views
LOG_DIR      := $(LAYOUT_DIR)/logs
REPORT_DIR   := $(LAYOUT_DIR)/reports
THREADS      ?= 8
PYTHON       ?= python3
export PYTHONDONTWRITEBYTECODE := 1

PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS        := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

TECH_LEF     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SLOW_LIB     := $(CELL_LIB_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB     := $(CELL_LIB_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
MACRO_LEFS   := $(SRAMS:%=$(VIEW_DIR)/%.lef)
MACRO_LIBS   := $(SRAMS:%=$(VIEW_DIR)/%_TT_1p8V_25C.lib)

# the layout runs at the slow corner alone
export SIGNOFF_ROLE := slow

export LAYOUT_DIR REPORT_DIR THREADS TOP TECH_LEF CELL_LEF SLOW_LIB FLOW_SDC SYNTH_NETLIST
export MACRO_LEFS_LIST := $(MACRO_LEFS)
export MACRO_LIBS_LIST := $(MACRO_LIBS)

FLOW_COMMON  := flow/common.tcl flow/scan_rules.tcl flow/npc_cells.tcl

.PHONY: model-check lanes
.PHONY: floorplan scan_swap global_place scan_stitch detail_place place \
        cts route final cts-timing final-timing npc-cells npc-cells-case \
        layout-checks check-floorplan check-floorplan-case tree-estimate layout-picture placed-picture \
        place-timing place-congestion ci ci-flow clean-layout FORCE

floorplan:    $(LAYOUT_DIR)/1_floorplan.odb
scan_swap:    $(LAYOUT_DIR)/2_scan_swap.odb
global_place: $(LAYOUT_DIR)/3_global_place.odb
scan_stitch:  $(LAYOUT_DIR)/4_scan_stitch.odb
detail_place: $(LAYOUT_DIR)/5_detail_place.odb
place:        detail_place
cts:          $(LAYOUT_DIR)/7_cts_repair.odb
route:        $(LAYOUT_DIR)/8_route.odb
final:        $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds

# continuous integration: the model's self-check, sign-off of the lock,
# design, bench, coverage and mutants, the flow through placement with its own
# checks, equivalence of its last netlist, the clock gates' idle windows on
# the placed netlist, the early sign-off of the placed block and the
# lane-count runs; scripts/ci.sh counts the steps
ci:
	scripts/ci.sh

# the bench with three and five lanes and the carrier in the last step
lanes:
	scripts/run_lanes.sh

# the reference model against its own expectations
MODEL_DIR := build/model-check

model-check:
	verilator --binary --timing -Wno-fatal -j 4 --top-module model_selftest -Mdir $(MODEL_DIR) \
	  -o model_selftest model/acq_model_pkg.sv tests/model_selftest.sv > $(MODEL_DIR).log 2>&1 \
	  || { tail -20 $(MODEL_DIR).log; exit 1; }
	$(MODEL_DIR)/model_selftest | grep -E "^[0-9]+ passed, 0 failed$$"

ci-flow: synth
	$(MAKE) place
	$(MAKE) place-timing
	$(MAKE) layout-checks

# placed timing in each sign-off mode at the slow corner
MODES := func_w func_n shift

place-timing: $(MODES:%=$(REPORT_DIR)/5_detail_place.%.summary.rpt)

$(REPORT_DIR)/5_detail_place.%.summary.rpt: $(LAYOUT_DIR)/5_detail_place.odb constraints/clinker_acq_%.sdc flow/mode_timing.tcl
	@echo "layout: timing in $*"
	@MODE=$* MODE_SDC=constraints/clinker_acq_$*.sdc $(PNR) -exit flow/mode_timing.tcl \
	  > $(LOG_DIR)/5_detail_place.$*.log 2>&1 || { tail -40 $(LOG_DIR)/5_detail_place.$*.log; exit 1; }
	@grep -h "^layout:" $(LOG_DIR)/5_detail_place.$*.log

# timing behind the tree in each mode, at the slow corner and for hold at the
# fast one
CORNERS := slow fast
CORNER_FLAGS_slow :=
CORNER_FLAGS_fast := SLOW_LIB=$(FAST_LIB) SIGNOFF_ROLE=fast CORNER_SUFFIX=.fast
SUFFIX_slow :=
SUFFIX_fast := .fast

cts-timing: $(foreach corner,$(CORNERS),$(MODES:%=$(REPORT_DIR)/7_cts_repair.%$(SUFFIX_$(corner)).summary.rpt))
final-timing: $(foreach corner,$(CORNERS),$(MODES:%=$(REPORT_DIR)/9_final.%$(SUFFIX_$(corner)).summary.rpt))

# $(1) stage, $(2) corner
define stage_timing
$(REPORT_DIR)/$(1).%$(SUFFIX_$(2)).summary.rpt: $(LAYOUT_DIR)/$(1).odb constraints/clinker_acq_%.sdc flow/stage_timing.tcl flow/timing_report.tcl flow/tree_report.tcl
	@echo "layout: $(1) timing in $$* at the $(2) corner"
	@STAGE=$(1) MODE=$$* MODE_SDC=constraints/clinker_acq_$$*.sdc CORNER_SUFFIX= $(CORNER_FLAGS_$(2)) $(PNR) -exit flow/stage_timing.tcl \
	  > $(LOG_DIR)/$(1).$$*$(SUFFIX_$(2)).log 2>&1 || { tail -40 $(LOG_DIR)/$(1).$$*$(SUFFIX_$(2)).log; exit 1; }
	@grep -h "^layout:" $(LOG_DIR)/$(1).$$*$(SUFFIX_$(2)).log
endef

$(foreach stage,7_cts_repair 9_final,$(foreach corner,$(CORNERS),$(eval $(call stage_timing,$(stage),$(corner)))))

layout-checks: check-floorplan check-floorplan-case npc-cells npc-cells-case tree-estimate placed-picture

# cells whose npc shapes can meet a neighbour's, read from the kit's layouts;
# the committed list must equal a fresh one, and a wrong npc layer must fail
npc-cells: | $(REPORT_DIR)
	$(PYTHON) scripts/npc_edge_cells.py --out $(REPORT_DIR)/npc_cells.tcl > $(REPORT_DIR)/npc_cells.txt \
	  || { cat $(REPORT_DIR)/npc_cells.txt; exit 1; }
	diff flow/npc_cells.tcl $(REPORT_DIR)/npc_cells.tcl

npc-cells-case: | $(REPORT_DIR)
	@if $(PYTHON) scripts/npc_edge_cells.py @tests/cases/npc_wrong_layer.args --out $(REPORT_DIR)/npc_wrong.tcl; then \
	  echo "npc_edge_cells passed a wrong npc layer"; exit 1; fi

# a trial global route of the placement, outside the CI flow
place-congestion: $(LAYOUT_DIR)/5_detail_place.odb
	@$(PNR) -exit flow/congestion.tcl > $(LOG_DIR)/5_detail_place.congestion.log 2>&1 \
	  || { tail -40 $(LOG_DIR)/5_detail_place.congestion.log; exit 1; }
	@grep -A12 "Final congestion report" $(LOG_DIR)/5_detail_place.congestion.log

# run-time views of the SRAMs
# The Liberty copy drops the 0.04 ns transition limit on the address and mask
# pins, which no cell meets and which stops slew repair at the slow corner.
# The LEF copy gives every input an antenna gate area, which the kit's LEF
# lacks, so that antenna repair sees the nets into the macros.
$(VIEW_DIR)/%_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib | $(VIEW_DIR)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

$(VIEW_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef | $(VIEW_DIR)
	awk '/^ *PIN /{pin=1} pin && /DIRECTION INPUT/{print; print "      ANTENNAGATEAREA 0.06 ;"; next} /^ *END /{pin=0} {print}' $< > $@

$(VIEW_DIR) $(LOG_DIR) $(REPORT_DIR):
	mkdir -p $@

# stage inputs by content
# Each stage has a list of checksums of its inputs, rewritten only when it
# differs, and a stage is redone only when its list changes. The databases
# themselves are order-only prerequisites of the stages, so that a stage
# redone with the same result leaves the later ones alone.
# $(1) stage, $(2) files whose content the stage depends on
define stage_inputs
$(LAYOUT_DIR)/$(1).inputs: FORCE $(2) | $(LOG_DIR) $(REPORT_DIR)
	@sha256sum $(2) > $$@.new
	@echo "threads $(THREADS)" >> $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stage_inputs,1_floorplan,$(SYNTH_NETLIST) $(FLOW_SDC) $(MACRO_LEFS) $(MACRO_LIBS) $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl))
$(eval $(call stage_inputs,2_scan_swap,$(LAYOUT_DIR)/1_floorplan.odb $(FLOW_SDC) $(FLOW_COMMON) flow/scan_swap.tcl))
$(eval $(call stage_inputs,3_global_place,$(LAYOUT_DIR)/2_scan_swap.odb $(FLOW_SDC) $(FLOW_COMMON) flow/global_place.tcl flow/timing_report.tcl))
$(eval $(call stage_inputs,4_scan_stitch,$(LAYOUT_DIR)/3_global_place.odb $(FLOW_SDC) $(FLOW_COMMON) flow/scan_stitch.tcl))
$(eval $(call stage_inputs,5_detail_place,$(LAYOUT_DIR)/4_scan_stitch.odb $(FLOW_SDC) $(FLOW_COMMON) flow/detail_place.tcl flow/timing_report.tcl flow/density_map.tcl))
$(eval $(call stage_inputs,6_cts,$(LAYOUT_DIR)/5_detail_place.odb $(FLOW_SDC) $(FLOW_COMMON) flow/cts.tcl flow/core_tree.tcl flow/tree_report.tcl))
$(eval $(call stage_inputs,7_cts_repair,$(LAYOUT_DIR)/6_cts.odb $(FLOW_SDC) $(FLOW_COMMON) flow/cts_repair.tcl flow/timing_report.tcl flow/tree_report.tcl))
$(eval $(call stage_inputs,8_route,$(LAYOUT_DIR)/7_cts_repair.odb $(FLOW_SDC) $(FLOW_COMMON) flow/route.tcl flow/timing_report.tcl $(ROUTE_HOOKS)))
$(eval $(call stage_inputs,9_final,$(LAYOUT_DIR)/8_route.odb $(FLOW_SDC) $(FLOW_COMMON) flow/finish.tcl flow/power_eco.tcl flow/tree_twins.tcl flow/timing_report.tcl flow/tree_report.tcl $(ROUTE_HOOKS)))

# $(1) stage, $(2) script
define run_stage
	@echo "layout: $(1)"
	@$(PNR) -exit $(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -40 $(LOG_DIR)/$(1).log; exit 1; }
	@grep -h "^layout:" $(LOG_DIR)/$(1).log || true
endef

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.inputs | $(SYNTH_NETLIST) $(MACRO_LEFS) $(MACRO_LIBS)
	$(call run_stage,1_floorplan,flow/floorplan.tcl)

$(LAYOUT_DIR)/2_scan_swap.odb: $(LAYOUT_DIR)/2_scan_swap.inputs | $(LAYOUT_DIR)/1_floorplan.odb
	$(call run_stage,2_scan_swap,flow/scan_swap.tcl)

$(LAYOUT_DIR)/3_global_place.odb: $(LAYOUT_DIR)/3_global_place.inputs | $(LAYOUT_DIR)/2_scan_swap.odb
	$(call run_stage,3_global_place,flow/global_place.tcl)

$(LAYOUT_DIR)/4_scan_stitch.odb: $(LAYOUT_DIR)/4_scan_stitch.inputs | $(LAYOUT_DIR)/3_global_place.odb
	$(call run_stage,4_scan_stitch,flow/scan_stitch.tcl)

# A constraint that matches nothing is only a warning of the timer, so the
# last stage's log is searched for it.
$(LAYOUT_DIR)/5_detail_place.odb: $(LAYOUT_DIR)/5_detail_place.inputs | $(LAYOUT_DIR)/4_scan_stitch.odb
	$(call run_stage,5_detail_place,flow/detail_place.tcl)
	@if grep -E "STA-[0-9]+\] .*(not found|does nothing)" $(LOG_DIR)/5_detail_place.log; then \
	  echo "layout: error: constraints that match nothing"; rm -f $@; exit 1; fi

$(LAYOUT_DIR)/6_cts.odb: $(LAYOUT_DIR)/6_cts.inputs | $(LAYOUT_DIR)/5_detail_place.odb
	$(call run_stage,6_cts,flow/cts.tcl)

$(LAYOUT_DIR)/7_cts_repair.odb: $(LAYOUT_DIR)/7_cts_repair.inputs | $(LAYOUT_DIR)/6_cts.odb
	$(call run_stage,7_cts_repair,flow/cts_repair.tcl)

$(LAYOUT_DIR)/8_route.odb: $(LAYOUT_DIR)/8_route.inputs | $(LAYOUT_DIR)/7_cts_repair.odb
	$(call run_stage,8_route,flow/route.tcl)

$(LAYOUT_DIR)/9_final.odb: $(LAYOUT_DIR)/9_final.inputs | $(LAYOUT_DIR)/8_route.odb
	$(call run_stage,9_final,flow/finish.tcl)

# the ECO stage writes final.odb, final.def and final.v
include eco.mk

$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/10_eco.odb
	@test -f $@

# GDS of the routed block, with the kit's cells and the SRAMs drawn in
GDS_FILES := $(CELL_LIB_DIR)/gds/sky130_fd_sc_hd.gds $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/10_eco.odb scripts/stream_gds.py | $(MACRO_LEFS) $(LOG_DIR)
	@echo "layout: final.gds"
	@$(PYTHON) scripts/stream_gds.py --def $(LAYOUT_DIR)/final.def --lyt $(PLATFORM_DIR)/sky130hd.lyt --top $(TOP) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)) $(addprefix --gds ,$(GDS_FILES)) --out $@ \
	  > $(LOG_DIR)/final_gds.log 2>&1 || { tail -20 $(LOG_DIR)/final_gds.log; rm -f $@; exit 1; }

# own checks on the placed block
LEF_ARGS := --lef $(TECH_LEF) --lef $(CELL_LEF) $(MACRO_LEFS:%=--lef %)

check-floorplan: $(LAYOUT_DIR)/5_detail_place.odb
	$(PYTHON) scripts/check_floorplan.py $(LEF_ARGS) --flow flow \
	  --floorplan $(LAYOUT_DIR)/2_scan_swap.def --placed $(LAYOUT_DIR)/5_detail_place.def \
	  --chains $(LAYOUT_DIR)/4_scan_chains.txt --synth $(SYNTH_NETLIST)

# the check must fail on a pin placed on the wrong edge, and on a copy of the
# placed block with one soft-bus flop swapped and one removed, for exactly
# those reasons
check-floorplan-case: $(LAYOUT_DIR)/5_detail_place.odb
	@echo "check_floorplan on a pin placed on the wrong edge, which must fail:"
	@if $(PYTHON) scripts/check_floorplan.py --lef $(TECH_LEF) --only pins \
	  --placed tests/cases/floorplan_pin_wrong_edge.def; then \
	  echo "check_floorplan passed a pin on the wrong edge"; exit 1; fi
	@echo "check_floorplan on soft-bus flops swapped and removed, which must fail:"
	@sed -f tests/cases/soft_bus_changed.sed $(LAYOUT_DIR)/5_detail_place.def > $(REPORT_DIR)/soft_bus_changed.def
	@if $(PYTHON) scripts/check_floorplan.py --lef $(TECH_LEF) --only busregs --synth $(SYNTH_NETLIST) \
	  --placed $(REPORT_DIR)/soft_bus_changed.def > $(REPORT_DIR)/soft_bus_changed.txt; then \
	  cat $(REPORT_DIR)/soft_bus_changed.txt; echo "check_floorplan passed changed soft-bus flops"; exit 1; fi
	@cat $(REPORT_DIR)/soft_bus_changed.txt
	@grep "^FAIL" $(REPORT_DIR)/soft_bus_changed.txt | diff tests/cases/soft_bus_changed.expected - \
	  || { echo "check_floorplan failed on the soft-bus case for another reason"; exit 1; }

tree-estimate: $(LAYOUT_DIR)/5_detail_place.odb
	$(PYTHON) scripts/tree_estimate.py $(LEF_ARGS) --def $(LAYOUT_DIR)/5_detail_place.def \
	  > $(REPORT_DIR)/tree_estimate.txt || { cat $(REPORT_DIR)/tree_estimate.txt; exit 1; }
	@cat $(REPORT_DIR)/tree_estimate.txt

# the routed block, and the placed one for the CI flow
layout-picture: $(LAYOUT_DIR)/final.def
	PICTURE_DEF=$< QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_picture.tcl \
	  > $(LOG_DIR)/layout_picture.log 2>&1 || { tail -20 $(LOG_DIR)/layout_picture.log; exit 1; }

placed-picture: $(LAYOUT_DIR)/5_detail_place.odb
	PICTURE_PNG=$(REPORT_DIR)/placed.png QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_picture.tcl \
	  > $(LOG_DIR)/placed_picture.log 2>&1 || { tail -20 $(LOG_DIR)/placed_picture.log; exit 1; }

clean-layout:
	rm -rf $(LAYOUT_DIR)/[0-9]_* $(LAYOUT_DIR)/10_* $(LAYOUT_DIR)/final.* $(LOG_DIR) $(REPORT_DIR)

# own checks on the routed block
CHECK_NETLIST ?= $(LAYOUT_DIR)/final.v
CHECK_DEF     ?= $(LAYOUT_DIR)/final.def
CHECK_DIR     ?= build/checks
SIGNOFF_OUT   ?= build/signoff/$(TOP)
# --release for the release bars, under which nothing may be open
SIGNOFF_FLAGS ?=

.PHONY: four-state scan-shift switch-test switch-test-grade switch-test-grade-case tree-measure tree-nets tree-nets-case gating-checks soft-bus-check own-checks signoff readme-picture

four-state:
	$(PYTHON) scripts/four_state.py --out $(CHECK_DIR)/four_state

scan-shift: $(LAYOUT_DIR)/final.def | $(MACRO_LEFS) $(MACRO_LIBS)
	$(PYTHON) scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(LAYOUT_DIR)/4_scan_chains.txt \
	  --out $(CHECK_DIR)/scan_shift

switch-test: $(LAYOUT_DIR)/final.def | $(MACRO_LEFS) $(MACRO_LIBS)
	$(PYTHON) scripts/switch_test.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) --extract \
	  --out $(CHECK_DIR)/switch_test

# the same at the 94.5 MHz grade: clk_w at 10.582 ns, no phase under 5.0 ns
switch-test-grade: $(LAYOUT_DIR)/final.def | $(MACRO_LEFS) $(MACRO_LIBS)
	$(PYTHON) scripts/switch_test.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) --extract \
	  --period-w 10.582 --min-phase 5.0 --out $(CHECK_DIR)/switch_test_grade

# the grade's run on its own delays with a minimum phase that no sink reaches
switch-test-grade-case: switch-test-grade
	@echo "switch_test at 10.582 ns with a 5.25 ns minimum phase, which must fail:"
	@if $(PYTHON) scripts/switch_test.py --netlist $(CHECK_NETLIST) --sdf $(CHECK_DIR)/switch_test_grade/CORNER.sdf \
	  --period-w 10.582 --min-phase 5.25 --switches 20 --out $(CHECK_DIR)/switch_test_grade_case \
	  > $(CHECK_DIR)/switch_test_grade_case.log 2>&1; then \
	  echo "switch_test passed a 5.25 ns minimum phase"; exit 1; fi
	@grep "FAIL" $(CHECK_DIR)/switch_test_grade_case.log

tree-measure: $(LAYOUT_DIR)/final.def | $(MACRO_LEFS) $(MACRO_LIBS)
	$(PYTHON) scripts/tree_measure.py --def $(CHECK_DEF) --extract --out $(CHECK_DIR)/tree_measure

# length and worst slew of every trunk and gate-feed net of the core tree
tree-nets: $(LAYOUT_DIR)/final.def
	mkdir -p $(CHECK_DIR)
	LAYOUT_DEF=$(CHECK_DEF) OUT_DIR=$(CHECK_DIR)/tree_nets THREADS=4 openroad -no_init -no_splash -exit \
	  scripts/tree_nets.tcl > $(CHECK_DIR)/tree_nets.log 2>&1 || { tail -20 $(CHECK_DIR)/tree_nets.log; exit 1; }
	@grep "^tree_nets:" $(CHECK_DIR)/tree_nets.log | tail -3

# with a limit of 0.45 ns the 10% margin falls to 0.405 ns, which the
# worst gate feed must fail
tree-nets-case: $(LAYOUT_DIR)/final.def
	mkdir -p $(CHECK_DIR)
	@if LAYOUT_DEF=$(CHECK_DEF) OUT_DIR=$(CHECK_DIR)/tree_nets_case THREADS=4 SLEW_LIMIT=0.45 openroad -no_init -no_splash \
	  -exit scripts/tree_nets.tcl > $(CHECK_DIR)/tree_nets_case.log 2>&1; then \
	  echo "tree_nets passed a clock net over the margin"; exit 1; fi
	@grep "FAIL: clock net slew over 0.405 ns" $(CHECK_DIR)/tree_nets_case.log

# The sign-off reports list only the worst paths of each group, which can
# leave out a leg's gating check, so the timer writes every one of them here.
gating-checks: $(LAYOUT_DIR)/final.def | $(MACRO_LEFS) $(MACRO_LIBS)
	$(PYTHON) scripts/gating_checks.py --reports $(CHECK_DIR)/gating --def $(CHECK_DEF) --extract --propagated

# the soft-bus registers of the final layout against synthesis
soft-bus-check: $(LAYOUT_DIR)/final.def
	$(PYTHON) scripts/check_floorplan.py --lef $(TECH_LEF) --only busregs --synth $(SYNTH_NETLIST) \
	  --placed $(CHECK_DEF)

# the finish stage's bound on the soft-bus slew must fail on a bound under
# the block's slew
.PHONY: power-eco-case
power-eco-case: $(LAYOUT_DIR)/9_final.odb
	@echo "soft-bus slew of 9_final against a bound of 0.1 ns, which must fail:"
	@if SLEW_BOUND=0.1 $(PNR) -exit flow/power_eco_case.tcl > $(LOG_DIR)/power_eco_case.log 2>&1; then \
	  echo "the bound passed a slew over it"; exit 1; fi
	@grep "^layout: error: soft-bus slew" $(LOG_DIR)/power_eco_case.log

# power of each unit from the sign-off's power report
POWER_INSTANCES ?= $(SIGNOFF_OUT)/power/instances.tsv
POWER_REPORT    ?= $(SIGNOFF_OUT)/report.json
POWER_NETLIST   ?= $(CHECK_NETLIST)
POWER_CASES     := power_instance_renamed power_row_cut

.PHONY: power-breakdown power-breakdown-case gate-activity gate-activity-case gate-hold-case gate-hold-runs

power-breakdown:
	$(PYTHON) scripts/power_breakdown.py --instances $(POWER_INSTANCES) --netlist $(POWER_NETLIST) \
	  --report $(POWER_REPORT)

# a row renamed to an instance that the netlist lacks, and a cut last row,
# must each fail for that reason
power-breakdown-case:
	@mkdir -p $(CHECK_DIR)/power_breakdown
	@for case in $(POWER_CASES); do \
	  echo "power_breakdown on $$case, which must fail:"; \
	  sed -f tests/cases/$$case.sed $(POWER_INSTANCES) > $(CHECK_DIR)/power_breakdown/$$case.tsv || exit 1; \
	  if $(PYTHON) scripts/power_breakdown.py --instances $(CHECK_DIR)/power_breakdown/$$case.tsv \
	    --netlist $(POWER_NETLIST) > $(CHECK_DIR)/power_breakdown/$$case.txt; then \
	    echo "power_breakdown passed $$case"; exit 1; fi; \
	  grep "FAIL" $(CHECK_DIR)/power_breakdown/$$case.txt; \
	  grep "^power_breakdown: FAIL" $(CHECK_DIR)/power_breakdown/$$case.txt | grep -q -f tests/cases/$$case.expected \
	    || { echo "power_breakdown failed on $$case for another reason"; exit 1; }; \
	done

# idle cycles of each unit and closed cycles of each clock gate in the
# workload run, with every gate held to its windows
GATE_NETLIST   ?= $(CHECK_NETLIST)
GATE_WINDOWS   ?= tests/power/gate_windows.txt
GATE_HELD_OPEN := gen_lane[1].u_lock_lane.u_clock_gate.gen_cell.u_cell

gate-activity: $(GATE_NETLIST)
	$(PYTHON) scripts/gate_activity.py --netlist $(GATE_NETLIST) --windows $(GATE_WINDOWS) \
	  --out $(CHECK_DIR)/gate_activity

# a copy of the netlist with one gate's enable tied high must fail on exactly
# that gate's windows
gate-activity-case: $(GATE_NETLIST)
	@mkdir -p $(CHECK_DIR)/gate_held_open
	@sed -f tests/cases/gate_held_open.sed $(GATE_NETLIST) > $(CHECK_DIR)/gate_held_open/netlist.v
	@echo "gate_activity with $(GATE_HELD_OPEN) held open, which must fail:"
	@if $(PYTHON) scripts/gate_activity.py --netlist $(CHECK_DIR)/gate_held_open/netlist.v --windows $(GATE_WINDOWS) \
	  --out $(CHECK_DIR)/gate_held_open > $(CHECK_DIR)/gate_held_open/result.txt; then \
	  cat $(CHECK_DIR)/gate_held_open/result.txt; echo "gate_activity passed a gate held open"; exit 1; fi
	@grep "FAIL" $(CHECK_DIR)/gate_held_open/result.txt
	@awk '$$1 == "$(GATE_HELD_OPEN)" { print $$1, $$2 }' $(GATE_WINDOWS) > $(CHECK_DIR)/gate_held_open/expected.txt
	@grep "^FAIL" $(CHECK_DIR)/gate_held_open/result.txt | awk '{ print $$2, $$3 }' \
	  | diff $(CHECK_DIR)/gate_held_open/expected.txt - \
	  || { echo "gate_activity failed on the held gate for another reason"; exit 1; }

GATE_HOLD_BROKEN := gen_lane[1].u_lock_lane.phase_increment[0]$$_DFFE_PP_

# A copy of the netlist in which that register's D is the inverse of its Q
# whenever its gate's enable is low must fail the hold rule on exactly that
# register. D stays functional while the enable is high, so the workload
# still passes.
gate-hold-case: $(GATE_NETLIST)
	@mkdir -p $(CHECK_DIR)/gate_hold_broken
	@sed -f tests/cases/gate_hold_broken.sed $(GATE_NETLIST) > $(CHECK_DIR)/gate_hold_broken/netlist.v
	@grep -q "hold_broken_mux" $(CHECK_DIR)/gate_hold_broken/netlist.v \
	  || { echo 'tests/cases/gate_hold_broken.sed found no $(GATE_HOLD_BROKEN)'; exit 1; }
	@echo 'gate_activity with $(GATE_HOLD_BROKEN) loading behind its closed gate, which must fail:'
	@if $(PYTHON) scripts/gate_activity.py --netlist $(CHECK_DIR)/gate_hold_broken/netlist.v --windows $(GATE_WINDOWS) \
	  --out $(CHECK_DIR)/gate_hold_broken > $(CHECK_DIR)/gate_hold_broken/result.txt; then \
	  cat $(CHECK_DIR)/gate_hold_broken/result.txt; echo "gate_activity passed a register that loads behind a closed gate"; exit 1; fi
	@grep "FAIL\|^hold event" $(CHECK_DIR)/gate_hold_broken/result.txt
	@echo 'hold $(GATE_HOLD_BROKEN) $(GATE_HELD_OPEN)' > $(CHECK_DIR)/gate_hold_broken/expected.txt
	@grep "^FAIL" $(CHECK_DIR)/gate_hold_broken/result.txt | awk '{ print $$2, $$3, $$4 }' \
	  | diff $(CHECK_DIR)/gate_hold_broken/expected.txt - \
	  || { echo "gate_activity failed on the broken register for another reason"; exit 1; }

# The hold rule on every run of the testbench, four simulations at a time,
# each with the thread count that SIMULATE gives it. The gate windows hold
# for the workload run alone.
GATE_RUNS ?= $(shell $(PYTHON) -c 'import json; print(" ".join(run.split("=", 1)[-1] for run in json.load(open("design.json"))["bench"]["plusargs"]))')
GATE_RUNS_DIR := $(CHECK_DIR)/gate_hold_runs

gate-hold-runs: $(GATE_NETLIST)
	@test -n "$(GATE_RUNS)" || { echo "design.json lists no testbench run"; exit 1; }
	@rm -rf $(GATE_RUNS_DIR)
	@printf '%s\n' $(GATE_RUNS) | xargs -P 4 -I {} sh -c 'mkdir -p $(GATE_RUNS_DIR)/{}; \
	  $(PYTHON) scripts/gate_activity.py --netlist $(GATE_NETLIST) --plusargs +test={} \
	    --out $(GATE_RUNS_DIR)/{} > $(GATE_RUNS_DIR)/{}/result.txt 2>&1; \
	  echo $$? > $(GATE_RUNS_DIR)/{}/status'
	@status=0; \
	for run in $(GATE_RUNS); do \
	  result=$(GATE_RUNS_DIR)/$$run/result.txt; \
	  counts=$$(sed -n "s/^gate_activity: run $$run, //p" $$result); \
	  if [ "$$(cat $(GATE_RUNS_DIR)/$$run/status 2>/dev/null)" = 0 ]; then \
	    echo "$$run: $$counts, PASS"; \
	  else \
	    echo "$$run: $${counts:-no hold count}, FAIL: $$(sed -n 's/^gate_activity: FAIL: //p' $$result)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

own-checks: four-state scan-shift switch-test switch-test-grade switch-test-grade-case tree-measure gating-checks soft-bus-check power-eco-case \
  model-check-views model-check-views-case pin-order-case abstract-case pins-check pins-check-case \
  tree-nets tree-nets-case gate-activity gate-activity-case gate-hold-case gate-hold-runs power-breakdown power-breakdown-case

# every level from the sources to GDS, the sign-off command, then the own
# checks; a failure of one check does not stop the others
signoff: final views
	status=0; \
	signoff run signoff/$(TOP).toml -j 8 $(SIGNOFF_FLAGS) -D synth=$(SYNTH_DIR) -D layout=$(LAYOUT_DIR) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# the README's picture of the routed block
readme-picture: $(LAYOUT_DIR)/final.def
	PICTURE_DEF=$< PICTURE_PNG=doc/images/routed.png PICTURE_RESOLUTION=4.5 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/layout_picture.tcl > $(LOG_DIR)/readme_picture.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/readme_picture.log; exit 1; }

# hand-off views
include views.mk

# an earlier release, built from its own commit in build/release/NAME with
# its whole sign-off under the release bars and its own checks
RELEASE ?=

.PHONY: release
release:
	scripts/release_build.sh $(RELEASE)
