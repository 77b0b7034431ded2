#!/usr/bin/env bash
# Workload throughput on the netlists
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
signoff_out=${1:-build/signoff/full}
workload_run=${2:-test=workload}
limit=7.8
status=0

# Sign-off's gate simulation runs the bench from three random starts and from all ones
starts="seed1 seed2 seed3 ones"

check_log() {
    local netlist=$1 start=$2
    local log=$signoff_out/gatesim/$netlist/run.$workload_run.$start.log
    local figure shape masked verdict

    if [ ! -s "$log" ]; then
        echo "netlist throughput: $netlist netlist, start $start: no workload log at $log"
        return 1
    fi
    verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1 || true)
    if [ "$verdict" != "BENCH PASS" ]; then
        echo "netlist throughput: $netlist netlist, start $start: the workload run did not pass (${verdict:-no verdict})"
        return 1
    fi

    # Check the workload's shape
    shape=$(grep -c '^test workload: 3 nodes, 49152 beats accepted,' "$log" || true)
    if [ "$shape" -ne 1 ]; then
        echo "netlist throughput: $netlist netlist, start $start: no line of three nodes and 49152 beats accepted"
        return 1
    fi
    masked=$(sed -n 's/^workload: \([0-9]*\) of 393,216 logits masked$/\1/p' "$log")
    if [ -z "$masked" ] || [ "$(grep -c '^workload: .* logits masked$' "$log")" -ne 1 ]; then
        echo "netlist throughput: $netlist netlist, start $start: the masked count is missing or unreadable"
        return 1
    fi
    if ! awk -v count="$masked" 'BEGIN { share = 100 * count / 393216; exit !(share >= 9.5 && share < 10.5) }'; then
        echo "netlist throughput: $netlist netlist, start $start: $masked of 393,216 logits masked, not 10%"
        return 1
    fi

    # Read the figure
    if [ "$(grep -c '^FIGURE logits_per_cycle' "$log")" -ne 1 ]; then
        echo "netlist throughput: $netlist netlist, start $start: expected one FIGURE logits_per_cycle line"
        return 1
    fi
    figure=$(sed -n 's/^FIGURE logits_per_cycle \([0-9][0-9]*\.[0-9]*\)$/\1/p' "$log")
    if [ -z "$figure" ]; then
        echo "netlist throughput: $netlist netlist, start $start: unreadable line: $(grep '^FIGURE logits_per_cycle' "$log")"
        return 1
    fi
    if awk -v value="$figure" -v limit="$limit" 'BEGIN { exit !(value >= limit) }'; then
        echo "netlist throughput: $netlist netlist, start $start: $figure logits per cycle, $masked logits masked"
    else
        echo "netlist throughput: $netlist netlist, start $start: $figure logits per cycle, below $limit"
        return 1
    fi
}

for netlist in synth final; do
    for start in $starts; do
        check_log "$netlist" "$start" || status=1
    done
done

if [ "$status" -eq 0 ]; then
    echo "NETLIST THROUGHPUT PASS"
else
    echo "NETLIST THROUGHPUT FAIL"
fi
exit "$status"
