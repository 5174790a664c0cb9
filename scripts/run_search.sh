#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

mode=search
if [ "${1:-}" = "--case" ]; then
    mode=case
fi

kit="${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref"
out=build/bench/search
cells="$kit/sky130_fd_sc_hd/verilog/primitives.v $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
srams="tb/macro_models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/macro_models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
bench="tb/acq_tb_pkg.sv tb/acq_clock_source.sv tb/acq_ring_bfm.sv tb/acq_cfg_sink.sv
       tests/search/acq_rrc_source.sv tests/search/acq_tone_source.sv tests/search/clinker_acq_search_tb.sv"

# builds the bench on the RTL folder $1 into the folder $2
build() {
    local rtl
    rtl="$1/acq_pkg.sv $(ls "$1"/*.sv | grep -v -e '/acq_pkg.sv$')"
    mkdir -p "$2"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
        --top-module clinker_acq_search_tb \
        -DFUNCTIONAL -DUNIT_DELAY= -I"$1" -I"$1/include" --Mdir "$2/obj" \
        model/acq_model_pkg.sv $rtl $cells $srams $bench > "$2/build.log" 2>&1
}

# One run per line: name, then its plusargs. The 0.1 MBd runs take longest and
# go first. The lines of the below runs lie at bins 181.0 (2.2%), 166.4 (10.0%)
# and 151.6 (18.0%) of HYP0, below its bin_lo of 185. At 20% the window of
# HYP0 averages to 1 or 2 in its largest bin, and whether it passes the
# peak-to-mean test depends on the symbols, so the far run lies at 18%.
# low_window reads a window from bin 2, whose lower range is empty, so the
# scan must end at bin_hi. lower_tone puts a tone's line below the window and
# its weak second harmonic inside, so that the lower-range test alone fails
# the window. At roll-offs 0.2 and 0.25 the continuous spectrum
# near bin_lo can hold more than a line that lies high in the window. Most of
# those runs use a seed on which it does.
runs=(
    "found_n_r20 +test=found_n +rolloff=0 +lower_test=0"
    "found_n_r35 +test=found_n +rolloff=2"
    "found_n_r50 +test=found_n +rolloff=3"
    # 0.1 MBd at 0.2 and 0.25 from HYP6
    "found_n_r20_s3 +test=found_n +rolloff=0 +seed=3 +lower_test=0"
    "found_n_r20_s6 +test=found_n +rolloff=0 +seed=6 +lower_test=0"
    "found_n_r20_s7 +test=found_n +rolloff=0 +seed=7 +lower_test=0"
    "found_n_r25_s2 +test=found_n +rolloff=1 +seed=2 +lower_test=0"
    "found_n_r25_s3 +test=found_n +rolloff=1 +seed=3 +lower_test=0"
    "found_w_r20 +test=found_w +rolloff=0"
    "found_w_r35 +test=found_w +rolloff=2"
    "found_w_r50 +test=found_w +rolloff=3"
    # 7 MBd at 0.2 and 0.25
    "found_w_r20_s12 +test=found_w +rolloff=0 +seed=12"
    "found_w_r20_s16 +test=found_w +rolloff=0 +seed=16"
    "found_w_r25_s2 +test=found_w +rolloff=1 +seed=2"
    "found_w_r25_s3 +test=found_w +rolloff=1 +seed=3"
    # 2 MBd on clk_n, line at bin 409.6 of HYP3
    "found_hyp3_r20_s2 +test=found_hyp3 +rolloff=0 +seed=2"
    "found_hyp3_r20_s5 +test=found_hyp3 +rolloff=0 +seed=5"
    "found_hyp3_r20_s9 +test=found_hyp3 +rolloff=0 +seed=9"
    "found_hyp3_r25_s2 +test=found_hyp3 +rolloff=1 +seed=2"
    "found_hyp3_r25_s5 +test=found_hyp3 +rolloff=1 +seed=5"
    "found_hyp3_r25_s7 +test=found_hyp3 +rolloff=1 +seed=7"
    # lines at bins 378.1, 380.9, 385.0, 393.2, 401.4, 405.5 and 409.0 of HYP3
    "upper_378_r20 +test=upper +rate=1.846 +rolloff=0 +seed=3"
    "upper_381_r20 +test=upper +rate=1.86 +rolloff=0 +seed=6"
    "upper_385_r20 +test=upper +rate=1.88 +rolloff=0 +seed=4"
    "upper_393_r20 +test=upper +rate=1.92 +rolloff=0 +seed=2"
    "upper_401_r20 +test=upper +rate=1.96 +rolloff=0 +seed=1"
    "upper_406_r20 +test=upper +rate=1.98 +rolloff=0 +seed=2"
    "upper_409_r20 +test=upper +rate=1.997 +rolloff=0 +seed=2"
    "upper_378_r25 +test=upper +rate=1.846 +rolloff=1 +seed=1"
    "upper_393_r25 +test=upper +rate=1.92 +rolloff=1 +seed=4"
    "upper_401_r25 +test=upper +rate=1.96 +rolloff=1 +seed=8"
    "upper_406_r25 +test=upper +rate=1.98 +rolloff=1 +seed=9"
    "upper_409_r25 +test=upper +rate=1.997 +rolloff=1 +seed=1"
    "below_2_r20 +test=below +rate=6.96 +rolloff=0"
    "below_10_r35 +test=below +rate=6.40 +rolloff=2"
    "below_18_r50 +test=below +rate=5.83 +rolloff=3"
    "clamp_0 +test=clamp +field=0"
    "clamp_9 +test=clamp +field=9"
    "clamp_15 +test=clamp +field=15"
    "low_window +test=clamp +field=1 +bin_lo=2"
    "lower_tone +test=lower_tone"
)

# Listed misses are run and reported, but neither fail the script nor count
# as catching a case.
misses=" "

# Runs every run on the binary $1, four at a time, with the logs in $2. Prints
# a line for each run and counts them in $passed and $missed, with the names
# of the other failed runs in $failures.
run_all() {
    local name args log run rc seconds verdict
    passed=0
    missed=0
    failures=""
    for run in "${runs[@]}"; do
        while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
            wait -n
        done
        name=${run%% *}
        args=${run#* }
        log=$2/$name.log
        rm -f "$log" "$log.rc"
        (
            begin=$(date +%s)
            timeout 150 "$1" $args > "$log" 2>&1
            echo "$? $(( $(date +%s) - begin ))" > "$log.rc"
        ) &
    done
    wait

    for run in "${runs[@]}"; do
        name=${run%% *}
        log=$2/$name.log
        read -r rc seconds < "$log.rc"
        verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)
        if [ "$rc" -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
            grep -E '^FIGURE ' "$log" | sed "s/^/$name: /"
            passed=$((passed + 1))
            if [[ "$misses" == *" $name "* ]]; then
                echo "$name: passed in $seconds s, but is a listed miss: take it off the list"
            else
                echo "$name: passed in $seconds s"
            fi
        else
            grep -E 'ERROR|%Error' "$log" | head -10
            [ "$rc" -eq 124 ] && echo "$name: timed out"
            if [[ "$misses" == *" $name "* ]]; then
                echo "$name: FAILED in $seconds s (exit $rc), listed miss, see $log"
                missed=$((missed + 1))
            else
                echo "$name: FAILED in $seconds s (exit $rc), see $log"
                failures="$failures $name"
            fi
        fi
    done
}

if [ "$mode" = search ]; then
    if ! build rtl "$out"; then
        echo "search: build failed, see $out/build.log"
        exit 2
    fi
    run_all "$out/obj/Vclinker_acq_search_tb" "$out"
    echo "search: $passed passed, $(echo $failures | wc -w) failed, $missed listed misses${failures:+ (failed:$failures)}"
    [ -z "$failures" ]
    exit $?
fi

# Each case is a patch against rtl/, applied to a copy in the build folder.
# A case is caught when at least one run that is not a listed miss fails.
shopt -s nullglob
cases=(tests/cases/search_*.patch)
if [ ${#cases[@]} -eq 0 ]; then
    echo "search: no case files in tests/cases"
    exit 2
fi

caught=0
escaped=""
for patch in "${cases[@]}"; do
    name=$(basename "$patch" .patch)
    dir=$out/cases/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r rtl "$dir/rtl"
    if ! patch -d "$dir" -p0 --forward --batch < "$patch" > "$dir/patch.log" 2>&1; then
        cat "$dir/patch.log"
        echo "$name: the patch does not apply"
        exit 2
    fi
    if ! build "$dir/rtl" "$dir"; then
        echo "$name: build failed, see $dir/build.log"
        exit 2
    fi
    echo "$name:"
    run_all "$dir/obj/Vclinker_acq_search_tb" "$dir"
    if [ -n "$failures" ]; then
        caught=$((caught + 1))
        echo "$name: failed the bench in$failures"
    else
        escaped="$escaped $name"
        echo "$name: passed the bench"
    fi
done

echo "search cases: $caught of ${#cases[@]} failed the bench${escaped:+ (passed:$escaped)}"
[ "$caught" -ne "${#cases[@]}" ]
