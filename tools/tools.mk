# tool commands
GATESYN ?= gatesyn
PNR ?= laypnr -threads 8
EQCHECK ?= eqcheck
POPPY ?= poppy

# four-state and SDF-annotated netlist simulation; timing checks are off
# because the synchronizers' first stages see real asynchronous violations
SIMULATE ?= $(POPPY) sim --threads 4 --build-threads 8
SIMULATE_TIMED ?= $(SIMULATE) +notimingchecks
export SIMULATE SIMULATE_TIMED

# per-net routing settings that the route and finish stages call
ROUTE_HOOKS ?= tools/route_hooks.tcl
export ROUTE_HOOKS

# synthesis
LANES ?= 4
SYNTH_DIR ?= build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/clinker_acq.v
FLOW_SDC ?= constraints/clinker_acq_flow.sdc
SYNTH_SDC ?= $(FLOW_SDC)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export LANES SYNTH_SDC

# the last netlist of the CI flow, proved against the RTL
EQCHECK_NETLIST ?= build/layout/5_detail_place.v
EQCHECK_DIR ?= build/eqcheck

comma := ,
space := $(subst ,, )

.PHONY: synth equivalence
.SECONDEXPANSION:

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(wildcard rtl/include/*.svh) $(SYNTH_SDC) $(wildcard constraints/*.tcl) tools/synth.tcl $$(MACRO_LIBS) $$(MACRO_LEFS)
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log

# The reference is the RTL without scan_out, which only the scan chains
# drive, and the netlist copy drops that port too. scan_en is held at 0, the
# functional mode. eqcheck runs in the real folder behind the build link,
# with its inputs one folder below.
EQCHECK_CLOCKS ?= clk_w, clk_n, clk_fec, clk_ring, scan_clk

equivalence: $(EQCHECK_NETLIST) $$(MACRO_LIBS)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	$(GATESYN) ref --top $(TOP) -G LANES=$(LANES) -I rtl/include --lib $(SLOW_LIB) $(MACRO_LIBS:%=--lib %) \
	  --remove-port scan_out --findings $(EQCHECK_DIR)/in/ref.found -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	python3 tools/drop_ports.py scan_out < $(EQCHECK_NETLIST) > $(EQCHECK_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(TOP)"; \
	  echo "verilog_design2_top: $(TOP)"; \
	  echo "liberty_files: [$(realpath $(SLOW_LIB)), $(subst $(space),$(comma) ,$(realpath $(MACRO_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQCHECK_CLOCKS)]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: [in/stages]"; \
	  echo "threads: 8"; \
	  echo "budget_wall_s: 3600"; } > $(EQCHECK_DIR)/job.yaml
	cd "$$(realpath $(EQCHECK_DIR))" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -5 eqcheck.log; exit $$status
