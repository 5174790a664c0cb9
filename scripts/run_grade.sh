#!/usr/bin/env bash
# Runs the 94.5 MHz grade bench at clk_w 10.582 ns. With --case it runs the
# bad inputs of tests/cases/grade_*.args instead. Every one of them must fail
# the bench, and only then does the script exit with 1. A build that fails or
# a missing case file exits with 2 in either mode.
set -uo pipefail
cd "$(dirname "$0")/.."

mode=grade
if [ "${1:-}" = "--case" ]; then
    mode=case
fi

kit="${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref"
out=build/bench/grade
rtl="rtl/acq_pkg.sv $(ls rtl/*.sv | grep -v -e '^rtl/acq_pkg.sv$')"
srams="tb/macro_models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/macro_models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
cells="$kit/sky130_fd_sc_hd/verilog/primitives.v $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
bench="tb/acq_tb_pkg.sv tb/acq_clock_source.sv tb/acq_ring_bfm.sv tb/acq_sample_source.sv
       tb/acq_symbol_source.sv tb/acq_sweep_monitor.sv tb/acq_cfg_sink.sv tb/acq_soft_bus_checker.sv
       tests/grade/clinker_acq_grade_tb.sv"

mkdir -p "$out"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
        --top-module clinker_acq_grade_tb \
        -DFUNCTIONAL -DUNIT_DELAY= -Irtl -Irtl/include --Mdir "$out/obj" \
        model/acq_model_pkg.sv $rtl $cells $srams $bench > "$out/build.log" 2>&1; then
    echo "grade: build failed, see $out/build.log"
    exit 2
fi

# one run per line: name, then its plusargs
runs=()
if [ "$mode" = case ]; then
    shopt -s nullglob
    for file in tests/cases/grade_*.args; do
        runs+=("$(basename "$file" .args) $(grep -v '^#' "$file" | tr '\n' ' ')")
    done
    if [ ${#runs[@]} -eq 0 ]; then
        echo "grade: no case files in tests/cases"
        exit 2
    fi
else
    runs=("top_rate +test=top_rate" "low_rates +test=low_rates" "below_bottom +test=below_bottom"
          "workload +test=workload")
fi

# Listed misses are run and reported, but do not fail the script.
misses=" "

passed=0
failed=0
missed=0
failures=""
for run in "${runs[@]}"; do
    name=${run%% *}
    args=${run#* }
    log=$out/$name.log
    begin=$(date +%s)
    timeout 120 "$out/obj/Vclinker_acq_grade_tb" $args > "$log" 2>&1
    rc=$?
    seconds=$(( $(date +%s) - begin ))
    verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)
    if [ $rc -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
        passed=$((passed + 1))
        grep -E '^FIGURE ' "$log"
        echo "$name: passed in $seconds s"
    else
        grep -E 'ERROR|%Error' "$log" | head -5
        [ $rc -eq 124 ] && echo "$name: timed out"
        if [ "$mode" = grade ] && [[ "$misses" == *" $name "* ]]; then
            missed=$((missed + 1))
            echo "$name: FAILED in $seconds s (exit $rc), listed miss, see $log"
        else
            failed=$((failed + 1))
            failures="$failures $name"
            echo "$name: FAILED in $seconds s (exit $rc), see $log"
        fi
    fi
done

if [ "$mode" = case ]; then
    echo "grade cases: $failed of ${#runs[@]} failed${failures:+ (failed:$failures)}"
    [ "$failed" -ne "${#runs[@]}" ]
    exit $?
fi
echo "grade: $passed passed, $failed failed, $missed listed misses${failures:+ (failed:$failures)}"
[ "$failed" -eq 0 ]
