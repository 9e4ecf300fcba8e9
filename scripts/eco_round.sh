#!/usr/bin/env bash
# ECO round with new starts after pins without access

# Run by `make eco` with FLOW_VARS, DATABASE, ECO_OBJECTS (the eco variant's objects folder) and ECO_OPENROAD (the
# openroad command with its thread count) set, and the round's options (ECO_ROUND) in the environment. Runs
# flow/eco.tcl. When the detailed router stops with DRT-1231, the round writes the pin to the access file and ends
# with status 3; this script then starts it again in a new session, which frees the wires around every listed pin's
# cell from the first pass, up to ECO_ACCESS_RETRIES (2) times. After those, the round routes every signal net again
# from its guides (ECO_REROUTE=all), which is the release 1.0 way and stops no ECO but is slower, and this script
# says so. ECO_ACCESS_SEED may name a file of pins that an earlier run of the same input found without an access
# point; the first start then frees the wires around them too. Each start's log is kept as eco_start_N.log in the
# objects folder.

set -u
for name in FLOW_VARS DATABASE ECO_OBJECTS ECO_OPENROAD; do
    if [ -z "${!name:-}" ]; then
        echo "eco_round: FAIL, ${name} is not set"
        exit 1
    fi
done
retries=${ECO_ACCESS_RETRIES:-2}
access=${ECO_OBJECTS}/eco_access_pins.txt
input_spef=${ECO_OBJECTS}/eco_input.spef
mkdir -p "${ECO_OBJECTS}"
rm -f "${access}"
if [ -n "${ECO_ACCESS_SEED:-}" ]; then
    if [ ! -s "${ECO_ACCESS_SEED}" ]; then
        echo "eco_round: FAIL, ECO_ACCESS_SEED names ${ECO_ACCESS_SEED}, which is missing or empty"
        exit 1
    fi
    cp "${ECO_ACCESS_SEED}" "${access}"
    echo "eco_round: pins without an access point from ${ECO_ACCESS_SEED}: $(tr '\n' ' ' < "${access}")"
fi

start=0
extra=()
while true; do
    log=${ECO_OBJECTS}/eco_start_${start}.log
    echo "eco_round: start ${start}${extra[*]:+ with ${extra[*]}}, log in ${log}"
    env ECO_ACCESS_PINS="${access}" "${extra[@]}" ${ECO_OPENROAD} flow/eco.tcl 2>&1 | tee "${log}"
    status=${PIPESTATUS[0]}
    if [ "${status}" -eq 0 ]; then
        echo "eco_round: PASS in start ${start}"
        exit 0
    fi
    if [ "${status}" -ne 3 ] || ! grep -q "DRT-1231" "${log}"; then
        echo "eco_round: FAIL, start ${start} ended with status ${status}"
        exit "${status}"
    fi
    start=$((start + 1))
    # A new start reads the first start's extracted parasitics, and judges the input no more
    extra=(ECO_JUDGE_INPUT=0)
    if [ -f "${input_spef}" ]; then
        extra+=(SLOW_SPEF="${input_spef}" FAST_SPEF="${input_spef}")
    fi
    if [ "${start}" -gt "$((retries + 1))" ]; then
        echo "eco_round: FAIL, DRT-1231 with every signal net routed again"
        exit 3
    elif [ "${start}" -gt "${retries}" ]; then
        echo "eco_round: DRT-1231 in ${retries} new starts; every signal net is routed again from its guides"
        extra+=(ECO_REROUTE=all)
    fi
    echo "eco_round: pins without an access point so far: $(tr '\n' ' ' < "${access}")"
done
