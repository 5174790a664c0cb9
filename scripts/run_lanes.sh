#!/usr/bin/env bash
# Builds the testbench with three and five lock lanes and runs the case with
# the carrier in the last sweep step. Lanes past step 255 must write no score
# and take no part in the compare.
set -euo pipefail
cd "$(dirname "$0")/.."

kit="${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref"
out=build/bench/lanes
rtl="rtl/acq_pkg.sv $(ls rtl/*.sv | grep -v -e '^rtl/acq_pkg.sv$' -e '^rtl/clinker_acq.sv$')"
srams="tb/macro_models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/macro_models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
cells="$kit/sky130_fd_sc_hd/verilog/primitives.v $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
bench="tb/acq_tb_pkg.sv tb/acq_clock_source.sv tb/acq_ring_bfm.sv tb/acq_sample_source.sv
       tb/acq_symbol_source.sv tb/acq_sweep_monitor.sv tb/acq_cfg_sink.sv tb/acq_soft_bus_checker.sv
       tb/clinker_acq_tb.sv"

status=0
for lanes in 3 5; do
    dir=$out/lanes_$lanes
    mkdir -p "$dir"
    # the bench sets no parameter of the design, so the top's default is changed in a copy
    sed "s/parameter int LANES = 4/parameter int LANES = $lanes/" rtl/clinker_acq.sv > "$dir/clinker_acq.sv"
    grep -q "parameter int LANES = $lanes" "$dir/clinker_acq.sv"
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
            --top-module clinker_acq_tb -GLANES=$lanes \
            -DFUNCTIONAL -DUNIT_DELAY= -Irtl -Irtl/include --Mdir "$dir/obj" \
            model/acq_model_pkg.sv $rtl "$dir/clinker_acq.sv" $cells $srams $bench > "$dir/build.log" 2>&1; then
        echo "LANES=$lanes: build failed, see $dir/build.log"
        status=1
        continue
    fi
    log=$dir/last_step.log
    if ! timeout 600 "$dir/obj/Vclinker_acq_tb" +test=last_step +period_ns=12.698 > "$log" 2>&1; then
        echo "LANES=$lanes: run failed, see $log"
        status=1
        continue
    fi
    if grep -q '^BENCH FAIL' "$log" || [ "$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)" != "BENCH PASS" ]; then
        echo "LANES=$lanes: last_step failed, see $log"
        status=1
        continue
    fi
    grep -E 'sweep:' "$log" | tail -1
    echo "LANES=$lanes: last_step passed"
done
exit $status
