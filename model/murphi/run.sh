#!/bin/sh
# Check the Murphi models with rumur; any error, time-out or missing success line fails.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
limit=${MODEL_TIMEOUT:-300}
mkdir -p "$out" || exit 1

for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL: $tool not found" >&2
        exit 1
    fi
done

# Deadlock mode per model: the message model ends runs in a stuck state, the pipeline in a stutter
status=0
for entry in protocol:stuck pipeline:stuttering; do
    name=${entry%%:*}
    mode=${entry#*:}
    source=$here/$name.m
    log=$out/$name.log

    if [ ! -f "$source" ]; then
        echo "FAIL: $name: $source missing" >&2
        status=1
        continue
    fi

    if ! rumur --threads 2 --deadlock-detection "$mode" --output "$out/$name.c" "$source"; then
        echo "FAIL: $name: rumur could not generate the checker" >&2
        status=1
        continue
    fi

    if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
        echo "FAIL: $name: checker did not compile" >&2
        status=1
        continue
    fi

    start=$(date +%s)
    timeout "$limit" "$out/$name" >"$log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))

    if [ "$code" -eq 124 ]; then
        echo "FAIL: $name: time-out after $limit s" >&2
        status=1
        continue
    fi
    if [ "$code" -ne 0 ]; then
        echo "FAIL: $name: checker exit code $code, see $log" >&2
        grep -A3 "error trace for the error" "$log" >&2
        status=1
        continue
    fi
    if ! grep -q "No error found" "$log"; then
        echo "FAIL: $name: no success line in $log" >&2
        status=1
        continue
    fi

    states=$(grep -A2 "State Space Explored" "$log" | grep -o "[0-9]* states" | head -n 1)
    echo "PASS: $name: $states, $seconds s"
done

exit $status
