#!/bin/bash
# ----------------------------------------------------------------------
# check.sh
# Build and run one Murphi model, judge its outcome
# ----------------------------------------------------------------------
#
# check.sh NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or text of the error that the run must report.

set -u

name=$1
model=$2
expect=$3
shift 3

dir=${MODEL_DIR:-/var/cache/bpa/formal}
threads=${MODEL_THREADS:-4}
limit=${MODEL_LIMIT:-300}
mkdir -p "$dir"

# Constants
cp "$model" "$dir/$name.m"
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^\(  $constant: *\)[^;]*;/\1$value;/" "$dir/$name.m"
    if ! grep -q "^  $constant: *$value;" "$dir/$name.m"; then
        echo "$name: no constant $constant in $model"
        exit 1
    fi
done

# Verifier
rumur --quiet --threads "$threads" --deadlock-detection stuck \
    --output "$dir/$name.c" "$dir/$name.m" || exit 1
cc -O2 -mcx16 -o "$dir/$name" "$dir/$name.c" -lpthread || exit 1

# Run
start=$(date +%s)
timeout "$limit" "$dir/$name" > "$dir/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$dir/$name.log" | tail -1 | cut -d' ' -f1)

# Outcome
if [ "$status" -eq 124 ]; then
    verdict="FAIL (past ${limit} s)"
elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$dir/$name.log"; then
        verdict=PASS
    else
        verdict="FAIL ($(grep -m1 -A2 'error trace for the error' "$dir/$name.log" | tail -1 | sed 's/^[[:space:]]*//'))"
    fi
else
    if grep -qF "$expect" "$dir/$name.log"; then
        verdict="PASS (fails as expected: $expect)"
    else
        verdict="FAIL (expected: $expect)"
    fi
fi

printf '%-28s %10s states %5d s  %s\n' "$name" "${states:-?}" "$seconds" "$verdict"
case $verdict in
    PASS*) exit 0 ;;
    *)     exit 1 ;;
esac
