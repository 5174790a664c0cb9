# hold ECO on the routed and filled block
# The margin is in ns at the fast corner with the kit's minimum RC rules. On
# the same layout the stage's timer read hold up to 0.025 ns more optimistic
# than the sign-off timer, on the input paths whose budgets follow the mean
# clock arrival. The block must keep 0.05 ns of hold at sign-off, so the
# margin is 0.05 ns plus that 0.025 ns, rounded up.
ECO_HOLD_MARGIN ?= 0.08
ECO_MODES       := func_w func_n shift
ECO_RC_RULES    := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
ECO_CORNER_fast := SLOW_LIB=$(FAST_LIB) SIGNOFF_ROLE=fast RC_RULES=$(ECO_RC_RULES).min.calibre
ECO_CORNER_slow := SLOW_LIB=$(SLOW_LIB) SIGNOFF_ROLE=slow RC_RULES=$(ECO_RC_RULES).max.calibre
ECO_FILES       := flow/eco.tcl flow/eco_timing.tcl flow/eco_report.tcl flow/timing_report.tcl

.PHONY: eco eco-case

eco: $(LAYOUT_DIR)/10_eco.odb

# the margin counts as an input of the stage
$(LAYOUT_DIR)/10_eco.settings: FORCE | $(LOG_DIR)
	@echo "hold margin $(ECO_HOLD_MARGIN)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(eval $(call stage_inputs,10_eco,$(LAYOUT_DIR)/9_final.odb $(LAYOUT_DIR)/10_eco.settings $(FLOW_SDC) \
  $(ECO_MODES:%=constraints/$(TOP)_%.sdc) $(FLOW_COMMON) $(ECO_FILES)))

# timing of one mode at one corner
# $(1) stage, $(2) before or after, $(3) corner, $(4) mode, $(5) extra settings
define eco_timing
{ STAGE=$(1) MODE=$(4) MODE_SDC=constraints/$(TOP)_$(4).sdc ECO_REPORT=10_eco.$(2) $(ECO_CORNER_$(3)) $(5) \
    $(PNR) -exit flow/eco_timing.tcl > $(LOG_DIR)/10_eco.$(2).$(4).$(3).log 2>&1 \
    || { tail -40 $(LOG_DIR)/10_eco.$(2).$(4).$(3).log; false; }; } \
  && grep -h -e "^layout: error" -e "^layout: \(setup\|hold\) *$(4) $(3) " $(LOG_DIR)/10_eco.$(2).$(4).$(3).log
endef

# Hold is timed in each mode at the fast corner, and mended on all three at
# once under the flow constraints. A changed database is timed again in each
# mode at both corners, beside 9_final at the slow one, and the stage fails
# on a negative setup slack there.
$(LAYOUT_DIR)/10_eco.odb: $(LAYOUT_DIR)/10_eco.inputs | $(LAYOUT_DIR)/9_final.odb
	@echo "layout: 10_eco"
	@rm -f $(REPORT_DIR)/10_eco.*
	@$(foreach mode,$(ECO_MODES),$(call eco_timing,9_final,before,fast,$(mode)) &&) true
	@ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(ECO_CORNER_fast) $(PNR) -exit flow/eco.tcl > $(LOG_DIR)/10_eco.log 2>&1 \
	  || { tail -40 $(LOG_DIR)/10_eco.log; rm -f $@; exit 1; }
	@grep -h "^layout:" $(LOG_DIR)/10_eco.log
	@if cmp -s $(LAYOUT_DIR)/9_final.odb $@; then \
	  echo "layout: 10_eco is 9_final unchanged, so its timing is that of 9_final"; \
	else \
	  $(foreach mode,$(ECO_MODES),$(call eco_timing,10_eco,after,fast,$(mode)) &&) \
	  $(foreach mode,$(ECO_MODES),$(call eco_timing,9_final,before,slow,$(mode)) &&) \
	  $(foreach mode,$(ECO_MODES),$(call eco_timing,10_eco,after,slow,$(mode),ECO_SETUP_FLOOR=0) &&) \
	  true || { rm -f $@ $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v; exit 1; }; \
	fi

# the setup floor must fail on a floor above the block's slack
eco-case: $(LAYOUT_DIR)/10_eco.odb
	@echo "ECO timing of func_w at the slow corner with a setup floor of 20 ns, which must fail:"
	@if STAGE=10_eco MODE=func_w MODE_SDC=constraints/$(TOP)_func_w.sdc ECO_REPORT=10_eco.case $(ECO_CORNER_slow) \
	  ECO_SETUP_FLOOR=20 $(PNR) -exit flow/eco_timing.tcl > $(LOG_DIR)/10_eco.case.log 2>&1; then \
	  echo "the setup floor passed a slack under it"; exit 1; fi
	@grep "^layout: error: setup WNS" $(LOG_DIR)/10_eco.case.log
