#!/usr/bin/env bash
# Full sign-off run

set -u
cd "$(dirname "$0")/.."

threads=${NUM_CORES:-8}
signoff_jobs=${SIGNOFF_JOBS:-12}
# SIGNOFF_RECORD=1 writes the run's figures to runs/signoff.csv (--record), the record that later runs and releases
# are compared with; SIGNOFF_RELEASE=1 holds the whole run to the release bars (--release). The sign-off command takes
# the two only in runs of their own, so a release records first, commits the file and then runs with SIGNOFF_RELEASE=1.
release=""
if [ "${SIGNOFF_RELEASE:-0}" = 1 ] && [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
    echo "signoff: SIGNOFF_RELEASE and SIGNOFF_RECORD go in runs of their own"
    exit 2
elif [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
    release="--release"
elif [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
    release="--record"
fi
variant=${VARIANT:-eco}
results=build/flow/results/asap7/malatya_bist/${variant}
final_db=${FINAL_DB:-${results}/6_final.odb}
final_spef=${FINAL_SPEF:-${results}/6_final.spef}
passed=0
failed=0
failures=()

# Run one step and count its result
step() {
    local name=$1
    shift
    echo "=== ${name}: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== ${name}: PASS ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("${name}")
        echo "=== ${name}: FAIL ($((SECONDS - start)) s)"
    fi
}

# Run the sign-off command whole and pass only on its PASS verdict
signoff_whole() {
    local out=build/signoff-full
    signoff run signoff/malatya_bist.toml -D variant="${variant}" -j "${signoff_jobs}" --out "${out}" ${release} | tee "${out}.log"
    local status=${PIPESTATUS[0]}
    tail -n 1 "${out}.log"
    tail -n 1 "${out}.log" | grep -q "SIGNOFF PASS" && [ "${status}" -eq 0 ]
}

# Build every level from the RTL to the GDS, then mend on the routed database what routing moved
step build make final NUM_CORES="${threads}"
if [ "${variant}" = "eco" ]; then
    step eco make eco NUM_CORES="${threads}"
fi

# Judge the layout, and meanwhile run the project's own checks on the final database and the flow's extracted
# parasitics, each with its bad input, at two threads each beside sign-off's jobs
signoff_status=$(mktemp)
signoff_start=$SECONDS
echo "=== signoff: signoff_whole, output in build/signoff-full.log"
( signoff_whole > /dev/null 2>&1; echo $? > "${signoff_status}" ) &
signoff_pid=$!
threads=2
step model make model-check
step fourstate make fourstate
step scan-shift make scan-shift SCAN_DB="${final_db}"
step scan-shift-bad make scan-shift-bad SCAN_DB="${final_db}"
step scan-guard-bad make scan-guard-bad
step converter-lanes make converter-lanes LANES_DB="${final_db}" EXTRACT=0 SPEF="${final_spef}" NUM_CORES="${threads}"
step converter-lanes-bad make converter-lanes-bad LANES_DB="${final_db}" EXTRACT=0 SPEF="${final_spef}" NUM_CORES="${threads}"
step clock-tree make clock-tree-report TIMING_DB="${final_db}" SPEF="${final_spef}" NUM_CORES="${threads}"
step clock-tree-bad make clock-tree-report-bad TIMING_DB="${final_db}" SPEF="${final_spef}" NUM_CORES="${threads}"
step vt-share make vt-share VT_DB="${final_db}"

# Count the sign-off run, which passes only on its PASS verdict
wait "${signoff_pid}"
tail -n 3 build/signoff-full.log
if [ "$(cat "${signoff_status}")" = 0 ]; then
    passed=$((passed + 1))
    echo "=== signoff: PASS ($((SECONDS - signoff_start)) s)"
else
    failed=$((failed + 1))
    failures+=(signoff)
    echo "=== signoff: FAIL ($((SECONDS - signoff_start)) s)"
fi
rm -f "${signoff_status}"

echo "failed steps: ${failures[*]:-none}"
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
