#!/usr/bin/env bash
# Flat timing at both corners in both modes
set -uo pipefail

work=$FLAT_WORK
mkdir -p "$work"
echo "flat: $FLAT_LABEL, clocks $FLAT_CLOCKS, four sessions in $work"

# Start one sta session per corner and mode
# The netlists come from FLAT_TOP_NETLIST and FLAT_TILE_NETLIST, and the parasitics from
# FLAT_TOP_SPEF_SS and the like.
pids=()
runs=()
for corner in SS FF; do
    top_spef_name=FLAT_TOP_SPEF_$corner
    tile_spef_name=FLAT_TILE_SPEF_$corner
    for mode in func shift; do
        run=${corner}_$mode
        FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_WORK=$work/$run \
            FLAT_TOP_SPEF=${!top_spef_name} FLAT_TILE_SPEF=${!tile_spef_name} \
            timeout 3600 sta -no_splash -exit -threads 1 checks/flat_timing.tcl > "$work/$run.log" 2>&1 &
        pids+=($!)
        runs+=("$run")
    done
done

# Collect the verdicts
failed=0
for index in "${!pids[@]}"; do
    wait "${pids[$index]}"
    status=$?
    log=$work/${runs[$index]}.log
    grep -E '^flat .*(slack|skew|insertion|FAIL|PASS|no constrained)' "$log"
    if [ $status -ne 0 ] || ! grep -q '^flat .* PASS, paths' "$log"; then
        grep -q '^flat .* FAIL' "$log" || tail -3 "$log"
        echo "flat: ${runs[$index]} did not pass (status $status), see $log"
        failed=$((failed + 1))
    fi
done

if [ $failed -ne 0 ]; then
    echo "flat: FAIL $FLAT_LABEL: $failed of ${#runs[@]} corner and mode runs"
    exit 1
fi
echo "flat: PASS $FLAT_LABEL: setup at SS and hold at SS and FF across the tile boundary in both modes, and from scan_en in shift"
