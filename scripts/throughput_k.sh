#!/usr/bin/env bash
# Workload throughput at the ends of the range of K
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
jobs=${JOBS:-4}
limit=7.8
status=0

for k in 48 96; do
    folder=build/throughput_k/k$k
    rm -rf "$folder"
    mkdir -p "$folder"

    # Build the bench with the design at this K
    echo "throughput: building the bench at K = $k"
    verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        -CFLAGS -O1 +define+LP_K=$k -Irtl --top-module logit_proc_tb --Mdir "$folder/obj" -o bench \
        rtl/*.sv sim/*.sv model/logit_model_pkg.sv tb/logit_proc_tb.sv > "$folder/build.log" 2>&1 || {
        echo "throughput: K = $k does not build, see $folder/build.log"
        status=1
        continue
    }

    # Run the workload
    echo "throughput: running the workload at K = $k"
    "$folder/obj/bench" +test=workload +period_ns=0.8889 > "$folder/run.log" 2>&1 || true
    figure=$(sed -n 's/^FIGURE logits_per_cycle \([0-9.]*\)$/\1/p' "$folder/run.log" | tail -1)
    verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$folder/run.log" | tail -1 || true)
    if [ -z "$figure" ] || [ "$verdict" != "BENCH PASS" ]; then
        echo "throughput: K = $k gave no passing workload run (${verdict:-no verdict}), see $folder/run.log"
        status=1
        continue
    fi
    if awk -v value="$figure" -v limit="$limit" 'BEGIN { exit !(value >= limit) }'; then
        echo "throughput: K = $k gives $figure logits per cycle"
    else
        echo "throughput: K = $k gives $figure logits per cycle, below $limit"
        status=1
    fi
done

if [ "$status" -eq 0 ]; then
    echo "THROUGHPUT PASS"
else
    echo "THROUGHPUT FAIL"
fi
exit "$status"
