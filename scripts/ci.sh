#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

# Keep to about 15 threads and 8 GB: placement takes 8 threads and the function sign-off 6, then the two floorplan
# checks 2 each, the SLVT share 4 and the early sign-off 4, side by side. The early sign-off needs about 0.6 GB a job
# and a floorplan check 1.9 GB.
threads=${NUM_CORES:-8}
function_jobs=6
check_threads=2
early_jobs=4
logs=build/ci
passed=0
failed=0
failures=()
declare -A running
declare -A started

# Check the tools that the steps call
check_tools() {
    local missing=0
    for tool in make python3 verilator yosys openroad iverilog signoff; do
        if ! command -v "${tool}" >/dev/null; then
            echo "missing tool: ${tool}"
            missing=1
        fi
    done
    if [ ! -f "${FLOW_HOME:-}/Makefile" ]; then
        echo "missing flow scripts: no Makefile in FLOW_HOME ('${FLOW_HOME:-}')"
        missing=1
    fi
    return ${missing}
}

# Read the verdict of a signoff run
signoff_step() {
    local jobs=$1
    local out=$2
    shift 2
    signoff run signoff/malatya_bist.toml -j "${jobs}" --out "${out}" "$@" | tee "${out}.out"
    local status=${PIPESTATUS[0]}
    tail -n 1 "${out}.out" | grep -Eq "SIGNOFF (PASS|OPEN|PARTIAL)" && [ "${status}" -eq 0 ]
}

# Start one step in the background, with its output in its own log
start() {
    local name=$1
    shift
    echo "=== ${name}: $*"
    started[${name}]=${SECONDS}
    "$@" > "${logs}/${name}.log" 2>&1 &
    running[$!]=${name}
}

# Show the end of a step's log and count its result
finish() {
    local name=$1
    local status=$2
    local verdict=PASS
    local lines=20
    if [ "${status}" -ne 0 ]; then
        verdict=FAIL
        lines=200
    fi
    echo "--- ${name}: last ${lines} lines of ${logs}/${name}.log"
    tail -n "${lines}" "${logs}/${name}.log"
    record "${name}" "${verdict}" "$((SECONDS - ${started[${name}]})) s"
}

# Count a verdict
record() {
    local name=$1
    local verdict=$2
    local note=$3
    if [ "${verdict}" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("${name}")
    fi
    echo "=== ${name}: ${verdict} (${note})"
}

mkdir -p "${logs}"
start tools check_tools

# Start the steps that wait on each one as it ends
while [ ${#running[@]} -gt 0 ]; do
    unset ended
    wait -n -p ended "${!running[@]}"
    status=$?
    if [ -z "${ended:-}" ]; then
        continue
    fi
    name=${running[${ended}]}
    unset "running[${ended}]"
    finish "${name}" "${status}"

    case ${name} in
        tools)
            start model make model-check
            start fourstate make fourstate
            start signoff-function signoff_step "${function_jobs}" build/ci/signoff-function \
                --only lock,design,bench,mutants,coverage
            start place make place NUM_CORES="${threads}"
            ;;

        # A step on the placed database that cannot run fails
        place)
            if [ "${status}" -eq 0 ]; then
                # Both floorplan checks read the flow's variables, so these are written once, before either starts
                make vars > "${logs}/vars.log" 2>&1
                start floorplan-check make check-floorplan NUM_CORES="${check_threads}" FLOW_VARS_STEP=true
                start floorplan-check-bad make check-floorplan-bad NUM_CORES="${check_threads}" FLOW_VARS_STEP=true
                start vt-share make vt-share NUM_CORES="${early_jobs}"
                start spares make spares
                start spares-bad make spares-bad
                start signoff-early signoff_step "${early_jobs}" build/ci/signoff-early \
                    --early build/flow/results/asap7/malatya_bist/base/3_place.odb
            else
                for skipped in floorplan-check floorplan-check-bad vt-share spares spares-bad signoff-early; do
                    record "${skipped}" FAIL "not run, since placement failed"
                done
            fi
            ;;
    esac
done

echo "failed steps: ${failures[*]:-none}"
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
