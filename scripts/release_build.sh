#!/usr/bin/env bash
# Builds a named earlier release from its own commit, in a folder of its own
# under the build folder, and runs that release's whole sign-off with the
# release bars and its own checks there, as its make target defines them.
#
#   scripts/release_build.sh 1.2        (make release RELEASE=1.2)
#
# The release's sources, flow, constraints and configuration are those of its
# commit; nothing of the current checkout is used. No lock lies beside the
# folder, so the sign-off command reports its lock check as not applicable.
# The script ends with the sign-off verdict line and the status of the own
# checks, and fails unless the verdict is SIGNOFF PASS and every own check
# passed.
set -uo pipefail
cd "$(dirname "$0")/.."

release=${1:-}
case "$release" in
    1.0) commit=53e5e3c; goal=signoff;      config=clinker_acq ;;
    1.1) commit=ecf5068; goal=eco1-signoff; config=clinker_acq_eco1 ;;
    1.2) commit=9b5272e; goal=eco2-signoff; config=clinker_acq_eco2 ;;
    2.0) commit=27df46d; goal=signoff;      config=clinker_acq ;;
    3.0) commit=d4e3941; goal=signoff;      config=clinker_acq ;;
    *) echo "release: give one of 1.0, 1.1, 1.2, 2.0, 3.0 (got '$release')"; exit 2 ;;
esac

if ! git cat-file -e "$commit^{commit}" 2>/dev/null; then
    echo "release: commit $commit of release $release is not in this repository"
    exit 2
fi

folder=build/release/$release
rm -rf "$folder"
mkdir -p "$folder/source/build"
git archive "$commit" | tar -x -C "$folder/source" || { echo "release: cannot unpack $commit"; exit 2; }
echo "release $release: sources of commit $(git rev-parse "$commit") in $folder/source"

begin=$(date +%s)
make -C "$folder/source" "$goal" SIGNOFF_FLAGS=--release > "$folder/make.log" 2>&1
status=$?
seconds=$(( $(date +%s) - begin ))

report=$folder/source/build/signoff/$config/report.json
verdict=$(grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "$folder/make.log" | tail -1)
lock=$(python3 - "$report" <<'EOF'
import json, sys
try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError) as error:
    print(f"unreadable report: {error}")
    sys.exit(0)
check = report.get("checks", {}).get("lock")
if check is None:
    print("not in the report")
else:
    print(check.get("status", "no status"), "|", " ".join(check.get("notes", []))[:300])
EOF
)

{
    echo "release: $release"
    echo "commit: $(git rev-parse "$commit")"
    echo "make goal: $goal SIGNOFF_FLAGS=--release"
    echo "verdict: ${verdict:-none}"
    echo "lock check: $lock"
    echo "make status: $status"
    echo "seconds: $seconds"
} | tee "$folder/result.txt"

if [ -z "$verdict" ]; then
    echo "release: no verdict line in $folder/make.log"
    exit 1
fi
case "$verdict" in
    "SIGNOFF PASS "*) ;;
    *) echo "release: $release is not signed off by this build"; exit 1 ;;
esac
if [ "$status" -ne 0 ]; then
    echo "release: an own check failed; see $folder/make.log"
    exit 1
fi
