#!/usr/bin/env bash
# Metal-only ECO with new starts

# Run by `make metal-eco` with FLOW_VARS, DATABASE, PATCH, METAL_RECORD, PROJECT_DIR, METAL_OBJECTS (the variant's
# objects folder) and METAL_OPENROAD (the openroad command with its thread count) set. Runs flow/metal_eco.tcl. A
# start that ends with status 3 (DRT-1231, its pins written to the access file) is started again in a new session,
# which frees the wires around those pins' cells too, up to METAL_ACCESS_RETRIES (2) times. After those, or after a
# start whose route of the changed nets left markers (status 4), a new session routes every signal net again from its
# guides (METAL_REROUTE=all), and the record says so. Each start's log is kept as metal_eco_start_N.log.

set -u
for name in FLOW_VARS DATABASE PATCH METAL_RECORD PROJECT_DIR METAL_OBJECTS METAL_OPENROAD; do
    if [ -z "${!name:-}" ]; then
        echo "metal_eco_round: FAIL, ${name} is not set"
        exit 1
    fi
done
retries=${METAL_ACCESS_RETRIES:-2}
access=${METAL_OBJECTS}/metal_eco_access_pins.txt
mkdir -p "${METAL_OBJECTS}"
rm -f "${access}"

start=0
reroute=${METAL_REROUTE:-changed}
history=""
while true; do
    log=${METAL_OBJECTS}/metal_eco_start_${start}.log
    echo "metal_eco_round: start ${start}, routing ${reroute}, log in ${log}"
    env METAL_ACCESS_PINS="${access}" METAL_REROUTE="${reroute}" METAL_HISTORY="${history}" \
        ${METAL_OPENROAD} flow/metal_eco.tcl 2>&1 | tee "${log}"
    status=${PIPESTATUS[0]}
    if [ "${status}" -eq 0 ]; then
        echo "metal_eco_round: PASS in start ${start}"
        exit 0
    fi
    if [ "${reroute}" = all ] || { [ "${status}" -ne 3 ] && [ "${status}" -ne 4 ]; }; then
        echo "metal_eco_round: FAIL, start ${start} (routing ${reroute}) ended with status ${status}"
        exit "${status}"
    fi

    # Record why this start ended, then choose the next start's route
    if [ "${status}" -eq 3 ]; then
        outcome="start ${start}: DRT-1231 on $(tr '\n' ' ' < "${access}")"
    else
        outcome="start ${start}: the route of the changed nets left markers"
    fi
    history="${history}${outcome}"$'\n'
    start=$((start + 1))
    if [ "${status}" -eq 4 ] || [ "${start}" -gt "${retries}" ]; then
        reroute=all
        history="${history}start ${start}: every signal net routed again from its guides in a new session"$'\n'
    fi
    echo "metal_eco_round: ${outcome}"
done
