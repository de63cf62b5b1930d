#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_bench.sh
# Runs testbench cases and judges each by its last line
# ----------------------------------------------------------------------

set -u
folder=$1
command=$2
period=$3
shift 3
mkdir -p "$folder"

failed=0
for run in "$@"; do
    plusargs="+test=$run"
    if [ "$run" = random ]; then
        plusargs="+test=random +seed=1"
    fi
    log="$folder/run.$run.log"
    start=$(date +%s.%N)
    $command $plusargs $period > "$log" 2> "$log.err"
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)

    # The simulator's own closing lines follow the verdict
    last=$(grep -v -E '^- |^FIGURE |^\s*$' "$log" | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log" "$log.err"; then
        verdict=pass
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    figures=$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
    printf '%-16s %-5s %6.1f s  exit %d  %s\n' "$run" "$verdict" "$seconds" "$code" "$figures"
    if [ "$verdict" = FAIL ]; then
        grep -h -m 3 -E 'BENCH FAIL|%Error|error' "$log" "$log.err" | sed 's/^/    /'
    fi
done
exit $((failed > 0))
