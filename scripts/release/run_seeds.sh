#!/bin/sh
# Place and route on several seeds at once
# Usage: run_seeds.sh NETLIST.json OUTPUT_DIR SEED...
# A seed that has not finished in SEED_TIMEOUT seconds (default 5400) is
# stopped and recorded with exit status 124, which the timing summary fails.
set -eu

timeout_seconds=${SEED_TIMEOUT:-5400}

netlist=$1
output=$2
shift 2

# Start every seed whose inputs changed
mkdir -p "$output"
pids=""
for seed in "$@"; do
    directory="$output/seed$seed"
    mkdir -p "$directory"
    stamp=$({ sha256sum "$netlist" constraints/clipstore.lpf scripts/pnr.sh scripts/floorplan.py; nextpnr-ecp5 --version 2>&1; echo "seed $seed"; } | sha256sum)
    if [ -f "$directory/inputs.sha256" ] && [ "$(cat "$directory/inputs.sha256")" = "$stamp" ] \
        && [ -f "$directory/status" ]; then
        echo "run_seeds: seed $seed is up to date (exit status $(cat "$directory/status"))"
        continue
    fi
    rm -f "$directory/status" "$directory/inputs.sha256" "$directory/report.json" "$directory/routed.json"
    echo "run_seeds: starting seed $seed"
    (
        start=$(date +%s)
        status=0
        timeout "$timeout_seconds" scripts/pnr.sh "$netlist" "$directory" "$seed" --detailed-timing-report \
            > "$directory/pnr.out" 2>&1 || status=$?
        [ "$status" != 124 ] || echo "run_seeds: seed $seed stopped after $timeout_seconds s without finishing" \
            | tee -a "$directory/pnr.out"
        echo $(( $(date +%s) - start )) > "$directory/seconds"
        echo "$status" > "$directory/status"
        echo "$stamp" > "$directory/inputs.sha256"
        echo "run_seeds: seed $seed finished with exit status $status in $(cat "$directory/seconds") s"
    ) &
    pids="$pids $!"
done

# Wait for all of them; the summary judges the results
for pid in $pids; do
    wait "$pid" || true
done
echo "run_seeds: all seeds finished"
