# release 1.1: the clock-select reset also resets the core
# The released RTL and bench stay as they are and make still builds the 1.0
# block from them. The ECO patches a copy of the sources, synthesizes it for
# the equivalence proof, and changes the routed 1.0 database by script.
ECO1_DIR      := build/eco1
ECO1_SOURCE   := $(ECO1_DIR)/source
ECO1_SYNTH    := $(ECO1_DIR)/synth
ECO1_LAYOUT   := $(ECO1_DIR)/layout
ECO1_CHECKS   := $(ECO1_DIR)/checks
ECO1_RTL      := eco/eco1_rtl.patch
ECO1_BENCH    := eco/eco1_bench.patch
ECO1_DESIGN   := eco/$(TOP)_eco1.json
ECO1_CONFIG   := signoff/$(TOP)_eco1.toml
ECO1_SIGNOFF  ?= build/signoff/$(TOP)_eco1
ECO1_VIEWS    := views/1.1
ECO1_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')
RELEASED      := $(wildcard rtl/*.sv rtl/include/* tb/*.sv tb/macro_models/*)

.PHONY: eco1-source eco1-synth eco1 eco1-views eco1-views-update eco1-bench-1.0 eco1-equivalence \
        eco1-splice-case eco1-four-state eco1-own-checks eco1-signoff

eco1-source: $(ECO1_SOURCE)/patched
eco1-synth: $(ECO1_SYNTH)/synthesized
eco1: $(ECO1_LAYOUT)/final.def $(ECO1_LAYOUT)/final.gds

# patched copies of the released sources
$(ECO1_SOURCE)/patched: $(ECO1_RTL) $(ECO1_BENCH) $(RELEASED)
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb $(ECO1_SOURCE)/
	patch -p1 -s -d $(ECO1_SOURCE) --no-backup-if-mismatch < $(ECO1_RTL)
	patch -p1 -s -d $(ECO1_SOURCE) --no-backup-if-mismatch < $(ECO1_BENCH)
	touch $@

# the released RTL with the new bench, on which the bench must fail
$(ECO1_DIR)/bench_1.0/patched: $(ECO1_BENCH) $(RELEASED)
	rm -rf $(ECO1_DIR)/bench_1.0
	mkdir -p $(ECO1_DIR)/bench_1.0
	cp -r rtl tb $(ECO1_DIR)/bench_1.0/
	patch -p1 -s -d $(ECO1_DIR)/bench_1.0 --no-backup-if-mismatch < $(ECO1_BENCH)
	touch $@

# synthesis of the patched RTL, which the ECO netlist is proved against
$(ECO1_SYNTH)/synthesized: $(ECO1_SOURCE)/patched
	$(MAKE) synth SYNTH_DIR=$(ECO1_SYNTH) SYNTH_NETLIST=$(ECO1_SYNTH)/$(TOP).v RTL_FILES="$(ECO1_RTL_FILES)"
	touch $@

# the ECO on the 1.0 database, redone when its inputs' content changes
ECO1_FILES := flow/eco1.tcl flow/eco1_check.tcl scripts/splice_def.py $(FLOW_COMMON)

$(ECO1_LAYOUT)/eco1.inputs: FORCE $(LAYOUT_DIR)/final.def $(ECO1_FILES)
	@mkdir -p $(ECO1_LAYOUT)/logs $(ECO1_LAYOUT)/reports
	@sha256sum $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(ECO1_FILES) > $@.new
	@echo "threads $(THREADS)" >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# The change is routed in one session, its nets are spliced into the start's
# wiring, and the spliced layout is checked and timed in each mode at both
# corners, beside the 1.0 block, failing on a negative setup slack.
$(ECO1_LAYOUT)/final.odb: $(ECO1_LAYOUT)/eco1.inputs
	@echo "layout: eco1"
	@rm -f $(ECO1_LAYOUT)/reports/eco1.* $(ECO1_LAYOUT)/final.*
	@ECO_START_DB=$(LAYOUT_DIR)/final.odb LAYOUT_DIR=$(ECO1_LAYOUT) REPORT_DIR=$(ECO1_LAYOUT)/reports \
	  $(PNR) -exit flow/eco1.tcl > $(ECO1_LAYOUT)/logs/eco1.log 2>&1 \
	  || { tail -40 $(ECO1_LAYOUT)/logs/eco1.log; exit 1; }
	@grep -h "^layout:" $(ECO1_LAYOUT)/logs/eco1.log
	@$(PYTHON) scripts/splice_def.py --start $(LAYOUT_DIR)/final.def --routed $(ECO1_LAYOUT)/eco1.routed.def \
	  --nets $(ECO1_LAYOUT)/eco1.nets --pins $(ECO1_LAYOUT)/eco1.pins --out $(ECO1_LAYOUT)/eco1.spliced.def
	@ECO_DEF=$(ECO1_LAYOUT)/eco1.spliced.def ECO_PINS=$(ECO1_LAYOUT)/eco1.pins LAYOUT_DIR=$(ECO1_LAYOUT) REPORT_DIR=$(ECO1_LAYOUT)/reports \
	  $(PNR) -exit flow/eco1_check.tcl > $(ECO1_LAYOUT)/logs/eco1_check.log 2>&1 \
	  || { tail -40 $(ECO1_LAYOUT)/logs/eco1_check.log; rm -f $@; exit 1; }
	@grep -h "^layout:" $(ECO1_LAYOUT)/logs/eco1_check.log
	@$(foreach corner,slow fast,$(foreach mode,$(ECO_MODES),\
	  $(call eco1_timing,$(LAYOUT_DIR),final,before,$(corner),$(mode),) &&)) \
	  $(foreach corner,slow fast,$(foreach mode,$(ECO_MODES),\
	  $(call eco1_timing,$(ECO1_LAYOUT),eco1,after,$(corner),$(mode),ECO_SETUP_FLOOR=0) &&)) \
	  true || { rm -f $@; exit 1; }
	@cp $(ECO1_LAYOUT)/eco1.spliced.def $(ECO1_LAYOUT)/final.def

$(ECO1_LAYOUT)/final.def $(ECO1_LAYOUT)/final.v: $(ECO1_LAYOUT)/final.odb
	@test -f $@

# timing of one mode at one corner, before the ECO on the 1.0 block and after it
# $(1) layout folder, $(2) stage, $(3) before or after, $(4) corner, $(5) mode, $(6) extra settings
define eco1_timing
{ LAYOUT_DIR=$(1) REPORT_DIR=$(ECO1_LAYOUT)/reports STAGE=$(2) MODE=$(5) MODE_SDC=constraints/$(TOP)_$(5).sdc \
    ECO_REPORT=eco1.$(3) $(ECO_CORNER_$(4)) $(6) \
    $(PNR) -exit flow/eco_timing.tcl > $(ECO1_LAYOUT)/logs/eco1.$(3).$(5).$(4).log 2>&1 \
    || { tail -40 $(ECO1_LAYOUT)/logs/eco1.$(3).$(5).$(4).log; false; }; } \
  && grep -h -e "^layout: error" -e "^layout: \(setup\|hold\) *$(5) $(4) " $(ECO1_LAYOUT)/logs/eco1.$(3).$(5).$(4).log
endef

$(ECO1_LAYOUT)/final.gds: $(ECO1_LAYOUT)/final.def scripts/stream_gds.py | $(MACRO_LEFS)
	@echo "layout: eco1 final.gds"
	@$(PYTHON) scripts/stream_gds.py --def $(ECO1_LAYOUT)/final.def --lyt $(PLATFORM_DIR)/sky130hd.lyt --top $(TOP) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)) $(addprefix --gds ,$(GDS_FILES)) --out $@ \
	  > $(ECO1_LAYOUT)/logs/final_gds.log 2>&1 || { tail -20 $(ECO1_LAYOUT)/logs/final_gds.log; rm -f $@; exit 1; }

# hand-off views of 1.1, written from the ECO database
ECO1_VIEW_VARS := FINAL_DB=$(ECO1_LAYOUT)/final.odb FINAL_GDS=$(ECO1_LAYOUT)/final.gds HANDOFF_DIR=$(ECO1_LAYOUT)/handoff

eco1-views: eco1
	$(MAKE) views $(ECO1_VIEW_VARS)

# The abstract and the pin order must equal those of 1.0, so only the timing
# models are committed again.
eco1-views-update: eco1-views
	cmp $(ECO1_LAYOUT)/handoff/$(TOP).lef $(COMMITTED_DIR)/$(TOP).lef
	cmp $(ECO1_LAYOUT)/handoff/$(TOP)_pins.csv $(COMMITTED_DIR)/$(TOP)_pins.csv
	mkdir -p $(ECO1_VIEWS)
	cp $(ECO1_LAYOUT)/handoff/$(TOP)_*_*.lib $(ECO1_VIEWS)/

# The new bench runs on the released RTL must fail, each with its own check's
# message, while every other run still passes there.
eco1-bench-1.0: $(ECO1_DIR)/bench_1.0/patched
	$(PYTHON) scripts/bench_runs.py --design design.json --source $(ECO1_DIR)/bench_1.0 \
	  --out $(ECO1_DIR)/bench_1.0/runs --expect-fail tests/cases/eco1_bench_1.0.expected

# the splice must fail when a changed net is left off its list
eco1-splice-case: eco1
	@echo "splice of the ECO with its first changed net left off the list, which must fail:"
	@sed 1d $(ECO1_LAYOUT)/eco1.nets > $(ECO1_LAYOUT)/eco1.nets.case
	@if $(PYTHON) scripts/splice_def.py --start $(LAYOUT_DIR)/final.def --routed $(ECO1_LAYOUT)/eco1.routed.def \
	  --nets $(ECO1_LAYOUT)/eco1.nets.case --out $(ECO1_LAYOUT)/eco1.case.def > $(ECO1_LAYOUT)/eco1.case.log 2>&1; then \
	  echo "the splice passed a changed net that was not listed"; exit 1; fi
	@grep "not listed as changed" $(ECO1_LAYOUT)/eco1.case.log

eco1-four-state: eco1-source
	$(PYTHON) scripts/four_state.py --design $(ECO1_DESIGN) --out $(ECO1_CHECKS)/four_state

# the own checks of the ECO database
ECO1_CHECK_VARS := CHECK_NETLIST=$(ECO1_LAYOUT)/final.v CHECK_DEF=$(ECO1_LAYOUT)/final.def CHECK_DIR=$(ECO1_CHECKS) \
                   $(ECO1_VIEW_VARS)

eco1-own-checks: eco1-four-state eco1-bench-1.0 eco1-equivalence eco1-splice-case
	$(MAKE) -k scan-shift switch-test tree-measure tree-nets gating-checks soft-bus-check model-check-views \
	  model-check-views-case pin-order-case abstract-case $(ECO1_CHECK_VARS)

# the 1.0 block, the ECO, its views, the sign-off command on it, then the own
# checks; a failure of one check does not stop the others
eco1-signoff: eco1-source eco1-synth eco1 eco1-views
	status=0; \
	signoff run $(ECO1_CONFIG) -j 8 $(SIGNOFF_FLAGS) -D start=$(LAYOUT_DIR) -D synth=$(ECO1_SYNTH) \
	  -D layout=$(ECO1_LAYOUT) --out $(ECO1_SIGNOFF) || status=1; \
	$(MAKE) -k eco1-own-checks || status=1; \
	exit $$status
