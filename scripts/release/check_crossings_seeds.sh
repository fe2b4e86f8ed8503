#!/bin/bash
# Clock crossing check on every routed seed
# Usage: check_crossings_seeds.sh PNR_DIR CROSSINGS.tsv SEED...
# The first seed is the committed one.
set -u

pnr=$1
crossings=$2
shift 2
committed=$1

# Read the clock arrival times of every routed seed whose routed design changed
pids=""
for seed in "$@"; do
    directory="$pnr/seed$seed"
    [ -s "$directory/routed.json" ] && [ -s "$directory/report.json" ] || continue
    arrival="$directory/clock_arrival.json"
    stamp=$({ sha256sum "$directory/routed.json" scripts/clock_arrival.py; nextpnr-ecp5 --version 2>&1; } | sha256sum)
    if [ -f "$arrival" ] && [ "$(cat "$arrival.sha256" 2>/dev/null)" = "$stamp" ]; then
        echo "crossings: seed $seed clock arrival times are up to date"
        continue
    fi
    echo "crossings: seed $seed reading the clock arrival times of the routed design"
    rm -f "$arrival" "$arrival.sha256"
    (
        CLOCK_ARRIVAL_OUT=$arrival nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
            --json "$directory/routed.json" --run scripts/clock_arrival.py > "$directory/clock_arrival.log" 2>&1
        grep '^clock_arrival' "$directory/clock_arrival.log" | sed "s/^/crossings: seed $seed /"
        [ -f "$arrival" ] && echo "$stamp" > "$arrival.sha256"
    ) &
    pids="$pids $!"
done
for pid in $pids; do
    wait "$pid"
done

# Check every seed and keep its log
checked=""
failed=""
unrouted=""
for seed in "$@"; do
    directory="$pnr/seed$seed"
    if [ ! -s "$directory/routed.json" ] || [ ! -s "$directory/report.json" ]; then
        echo "crossings: seed $seed not checked, no routed design (exit status $(cat "$directory/status" 2>/dev/null || echo none))"
        unrouted="$unrouted $seed"
        continue
    fi
    python3 scripts/check_crossings.py "$directory/report.json" "$crossings" \
        --clock-arrival "$directory/clock_arrival.json" --netlist "$directory/routed.json" > "$directory/crossings.log" 2>&1
    status=$?
    grep -E 'FAIL|PASS' "$directory/crossings.log" | sed "s/^check_crossings: /crossings: seed $seed /"
    checked="$checked $seed"
    [ $status -eq 0 ] || failed="$failed $seed"
done

# Pass when every routed seed passes and the committed seed and one other were checked
echo "crossings: checked seeds:${checked:- none}, failed:${failed:- none}, not routed:${unrouted:- none}"
if [ -n "$failed" ]; then
    echo "crossings: FAIL on seed(s)$failed"
    exit 1
fi
case " $checked " in
    *" $committed "*) ;;
    *) echo "crossings: FAIL, the committed seed $committed was not checked"; exit 1 ;;
esac
if [ $# -gt 1 ] && [ "$(echo $checked | wc -w)" -lt 2 ]; then
    echo "crossings: FAIL, no seed besides the committed one was checked"
    exit 1
fi
echo "crossings: PASS on seed(s)$checked"
