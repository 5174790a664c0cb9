#!/usr/bin/env bash
# every landing: each step runs even after another has failed, and the
# closing line counts them
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=""
start=$(date +%s)

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local begin=$(date +%s)
    echo "ci: $name"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $(( $(date +%s) - begin )) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        tail -40 "$log"
        echo "ci: $name FAILED in $(( $(date +%s) - begin )) s"
    fi
}

# the function checks of the three releases run side by side, five threads
# each, because their mutant runs take most of the time
parallel() {
    local names=("$@")
    local begin=$(date +%s)
    local pids=()
    local name
    for name in "${names[@]}"; do
        echo "ci: $name"
        "step_$name" > "build/ci/$name.log" 2>&1 &
        pids+=($!)
    done
    local index
    for index in "${!names[@]}"; do
        name=${names[$index]}
        if wait "${pids[$index]}"; then
            passed=$((passed + 1))
            echo "ci: $name passed in $(( $(date +%s) - begin )) s"
        else
            failed=$((failed + 1))
            failures="$failures $name"
            tail -40 "build/ci/$name.log"
            echo "ci: $name FAILED in $(( $(date +%s) - begin )) s"
        fi
    done
}

step_function() {
    signoff run signoff/clinker_acq.toml -j 5 --only lock,design,bench,coverage,mutants --out build/ci/signoff-function
}

step_eco1-function() {
    make eco1-source && signoff run signoff/clinker_acq_eco1.toml -j 5 --only lock,design,bench,coverage,mutants \
        --out build/ci/signoff-eco1-function
}

step_eco2-function() {
    make eco2-source && signoff run signoff/clinker_acq_eco2.toml -j 5 --only lock,design,bench,coverage,mutants \
        --out build/ci/signoff-eco2-function
}

step model make model-check
parallel function eco1-function eco2-function
step eco1-bench-1.0 make eco1-bench-1.0
step eco2-bench-1.1 make eco2-bench-1.1
step flow make ci-flow
step equivalence make equivalence
step early signoff run signoff/clinker_acq.toml -j 8 --early build/layout/5_detail_place.def --out build/ci/signoff-early
step lanes make lanes

echo "ci: $(( $(date +%s) - start )) s in all"
[ -z "$failures" ] || echo "ci: failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
