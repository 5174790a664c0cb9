# release 1.2: every port behaves at each reset alone
# The released RTL and bench and the 1.1 patches stay as they are, and make
# still builds the 1.0 and 1.1 blocks from them. The 1.2 patches go on top of
# 1.1's in a copy, and the ECO changes the routed 1.1 database by script.
ECO2_DIR      := build/eco2
ECO2_SOURCE   := $(ECO2_DIR)/source
ECO2_SYNTH    := $(ECO2_DIR)/synth
ECO2_LAYOUT   := $(ECO2_DIR)/layout
ECO2_CHECKS   := $(ECO2_DIR)/checks
ECO2_RTL      := eco/eco2_rtl.patch
ECO2_BENCH    := eco/eco2_bench.patch
ECO2_DESIGN   := eco/$(TOP)_eco2.json
ECO2_CONFIG   := signoff/$(TOP)_eco2.toml
ECO2_SIGNOFF  ?= build/signoff/$(TOP)_eco2
ECO2_VIEWS    := views/1.2
ECO2_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))')

.PHONY: eco2-source eco2-synth eco2 eco2-views eco2-views-update eco2-bench-1.1 eco2-equivalence \
        eco2-wiring-case eco2-four-state eco2-own-checks eco2-signoff

eco2-source: $(ECO2_SOURCE)/patched
eco2-synth: $(ECO2_SYNTH)/synthesized
eco2: $(ECO2_LAYOUT)/final.def $(ECO2_LAYOUT)/final.gds

# patched copies of the released sources
$(ECO2_SOURCE)/patched: $(ECO1_RTL) $(ECO1_BENCH) $(ECO2_RTL) $(ECO2_BENCH) $(RELEASED)
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	cp -r rtl tb $(ECO2_SOURCE)/
	for patch in $(ECO1_RTL) $(ECO1_BENCH) $(ECO2_RTL) $(ECO2_BENCH); do \
	  patch -p1 -s -d $(ECO2_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# the 1.1 RTL with the new bench, on which the new runs must fail
$(ECO2_DIR)/bench_1.1/patched: $(ECO1_RTL) $(ECO1_BENCH) $(ECO2_BENCH) $(RELEASED)
	rm -rf $(ECO2_DIR)/bench_1.1
	mkdir -p $(ECO2_DIR)/bench_1.1
	cp -r rtl tb $(ECO2_DIR)/bench_1.1/
	for patch in $(ECO1_RTL) $(ECO1_BENCH) $(ECO2_BENCH); do \
	  patch -p1 -s -d $(ECO2_DIR)/bench_1.1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# synthesis of the patched RTL, which the ECO netlist is proved against
$(ECO2_SYNTH)/synthesized: $(ECO2_SOURCE)/patched
	$(MAKE) synth SYNTH_DIR=$(ECO2_SYNTH) SYNTH_NETLIST=$(ECO2_SYNTH)/$(TOP).v RTL_FILES="$(ECO2_RTL_FILES)"
	touch $@

# the ECO on the 1.1 database, redone when its inputs' content changes
ECO2_FILES := flow/eco2.tcl scripts/compare_wiring.py $(FLOW_COMMON)

$(ECO2_LAYOUT)/eco2.inputs: FORCE $(ECO1_LAYOUT)/final.def $(ECO2_FILES)
	@mkdir -p $(ECO2_LAYOUT)/logs $(ECO2_LAYOUT)/reports
	@sha256sum $(ECO1_LAYOUT)/final.odb $(ECO1_LAYOUT)/final.def $(ECO2_FILES) > $@.new
	@echo "threads $(THREADS)" >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# The change is routed in one session, with every other wire held, then
# compared net by net with the start and timed in each mode at both corners,
# beside the 1.1 block, failing on a negative setup slack.
$(ECO2_LAYOUT)/final.odb: $(ECO2_LAYOUT)/eco2.inputs
	@echo "layout: eco2"
	@rm -f $(ECO2_LAYOUT)/reports/eco2.* $(ECO2_LAYOUT)/final.*
	@ECO_START_DB=$(ECO1_LAYOUT)/final.odb LAYOUT_DIR=$(ECO2_LAYOUT) REPORT_DIR=$(ECO2_LAYOUT)/reports \
	  $(PNR) -exit flow/eco2.tcl > $(ECO2_LAYOUT)/logs/eco2.log 2>&1 \
	  || { tail -40 $(ECO2_LAYOUT)/logs/eco2.log; rm -f $(ECO2_LAYOUT)/final.*; exit 1; }
	@grep -h "^layout:" $(ECO2_LAYOUT)/logs/eco2.log
	@$(PYTHON) scripts/compare_wiring.py --start $(ECO1_LAYOUT)/final.def --final $(ECO2_LAYOUT)/final.def \
	  --nets $(ECO2_LAYOUT)/eco2.nets || { rm -f $(ECO2_LAYOUT)/final.*; exit 1; }
	@$(foreach corner,slow fast,$(foreach mode,$(ECO_MODES),\
	  $(call eco2_timing,$(ECO1_LAYOUT),final,before,$(corner),$(mode),) &&)) \
	  $(foreach corner,slow fast,$(foreach mode,$(ECO_MODES),\
	  $(call eco2_timing,$(ECO2_LAYOUT),final,after,$(corner),$(mode),ECO_SETUP_FLOOR=0) &&)) \
	  true || { rm -f $(ECO2_LAYOUT)/final.*; exit 1; }

$(ECO2_LAYOUT)/final.def $(ECO2_LAYOUT)/final.v: $(ECO2_LAYOUT)/final.odb
	@test -f $@

# timing of one mode at one corner, on the 1.1 block and after the ECO
# $(1) layout folder, $(2) stage, $(3) before or after, $(4) corner, $(5) mode, $(6) extra settings
define eco2_timing
{ LAYOUT_DIR=$(1) REPORT_DIR=$(ECO2_LAYOUT)/reports STAGE=$(2) MODE=$(5) MODE_SDC=constraints/$(TOP)_$(5).sdc \
    ECO_REPORT=eco2.$(3) $(ECO_CORNER_$(4)) $(6) \
    $(PNR) -exit flow/eco_timing.tcl > $(ECO2_LAYOUT)/logs/eco2.$(3).$(5).$(4).log 2>&1 \
    || { tail -40 $(ECO2_LAYOUT)/logs/eco2.$(3).$(5).$(4).log; false; }; } \
  && grep -h -e "^layout: error" -e "^layout: \(setup\|hold\) *$(5) $(4) " $(ECO2_LAYOUT)/logs/eco2.$(3).$(5).$(4).log
endef

$(ECO2_LAYOUT)/final.gds: $(ECO2_LAYOUT)/final.def scripts/stream_gds.py | $(MACRO_LEFS)
	@echo "layout: eco2 final.gds"
	@$(PYTHON) scripts/stream_gds.py --def $(ECO2_LAYOUT)/final.def --lyt $(PLATFORM_DIR)/sky130hd.lyt --top $(TOP) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)) $(addprefix --gds ,$(GDS_FILES)) --out $@ \
	  > $(ECO2_LAYOUT)/logs/final_gds.log 2>&1 || { tail -20 $(ECO2_LAYOUT)/logs/final_gds.log; rm -f $@; exit 1; }

# hand-off views of 1.2, written from the ECO database
ECO2_VIEW_VARS := FINAL_DB=$(ECO2_LAYOUT)/final.odb FINAL_GDS=$(ECO2_LAYOUT)/final.gds HANDOFF_DIR=$(ECO2_LAYOUT)/handoff

eco2-views: eco2
	$(MAKE) views $(ECO2_VIEW_VARS)

# The abstract and the pin order must equal those of 1.0, so only the timing
# models are committed again.
eco2-views-update: eco2-views
	cmp $(ECO2_LAYOUT)/handoff/$(TOP).lef $(COMMITTED_DIR)/$(TOP).lef
	cmp $(ECO2_LAYOUT)/handoff/$(TOP)_pins.csv $(COMMITTED_DIR)/$(TOP)_pins.csv
	mkdir -p $(ECO2_VIEWS)
	cp $(ECO2_LAYOUT)/handoff/$(TOP)_*_*.lib $(ECO2_VIEWS)/

# The runs that hold the new checks must fail on the 1.1 RTL, each with every
# message listed for it, while every other run still passes there.
eco2-bench-1.1: $(ECO2_DIR)/bench_1.1/patched
	$(PYTHON) scripts/bench_runs.py --design design.json --source $(ECO2_DIR)/bench_1.1 \
	  --out $(ECO2_DIR)/bench_1.1/runs --expect-fail tests/cases/eco2_bench_1.1.expected

# the wiring comparison must fail when a changed net is left off its list
eco2-wiring-case: eco2
	@echo "wiring comparison with the first changed net left off the list, which must fail:"
	@sed 1d $(ECO2_LAYOUT)/eco2.nets > $(ECO2_LAYOUT)/eco2.nets.case
	@if $(PYTHON) scripts/compare_wiring.py --start $(ECO1_LAYOUT)/final.def --final $(ECO2_LAYOUT)/final.def \
	  --nets $(ECO2_LAYOUT)/eco2.nets.case > $(ECO2_LAYOUT)/eco2.case.log 2>&1; then \
	  echo "the comparison passed a changed net that was not listed"; exit 1; fi
	@grep "not listed as changed" $(ECO2_LAYOUT)/eco2.case.log

eco2-four-state: eco2-source
	$(PYTHON) scripts/four_state.py --design $(ECO2_DESIGN) --out $(ECO2_CHECKS)/four_state

# the own checks of the ECO database
ECO2_CHECK_VARS := CHECK_NETLIST=$(ECO2_LAYOUT)/final.v CHECK_DEF=$(ECO2_LAYOUT)/final.def CHECK_DIR=$(ECO2_CHECKS) \
                   $(ECO2_VIEW_VARS)

eco2-own-checks: eco2-four-state eco2-bench-1.1 eco2-equivalence eco2-wiring-case
	$(MAKE) -k scan-shift switch-test tree-measure tree-nets gating-checks soft-bus-check model-check-views \
	  model-check-views-case pin-order-case abstract-case $(ECO2_CHECK_VARS)

# the 1.0 block, the 1.1 ECO on it, this ECO on that, its views, the
# sign-off command on it, then the own checks; a failure of one check does
# not stop the others
eco2-signoff: eco2-source eco2-synth eco2 eco2-views
	status=0; \
	signoff run $(ECO2_CONFIG) -j 8 $(SIGNOFF_FLAGS) -D start=$(ECO1_LAYOUT) -D synth=$(ECO2_SYNTH) \
	  -D layout=$(ECO2_LAYOUT) --out $(ECO2_SIGNOFF) || status=1; \
	$(MAKE) -k eco2-own-checks || status=1; \
	exit $$status
