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

step_function() {
    signoff run signoff/clinker_acq.toml -j 8 --only lock,design,bench,coverage,mutants --out build/ci/signoff-function
}

step model make model-check
step function step_function
step flow make ci-flow
step equivalence make equivalence
step gate-activity make gate-activity gate-activity-case gate-hold-case GATE_NETLIST=build/layout/5_detail_place.v CHECK_DIR=build/ci/checks
step early signoff run signoff/clinker_acq.toml -j 8 --early build/layout/5_detail_place.def --out build/ci/signoff-early
step lanes make lanes
step grade scripts/run_grade.sh
step grade-case bash -c 'scripts/run_grade.sh --case; [ $? -eq 1 ]'
step search scripts/run_search.sh
step search-case bash -c 'scripts/run_search.sh --case; [ $? -eq 1 ]'

echo "ci: $(( $(date +%s) - start )) s in all"
[ -z "$failures" ] || echo "ci: failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
