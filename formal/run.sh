#!/bin/sh
# ============================================================================
# run.sh: model-check the link and lookup models with rumur
# ============================================================================

set -u

formal=$(cd "$(dirname "$0")" && pwd)
build=${BUILD:-$formal/../build/formal}
threads=${THREADS:-4}
status=0

command -v rumur >/dev/null || { echo "run.sh: rumur not found" >&2; exit 1; }
command -v cc >/dev/null || { echo "run.sh: cc not found" >&2; exit 1; }
mkdir -p "$build"

for model in link lookup; do
    rumur --quiet --threads "$threads" --pack-state off \
        --output "$build/$model.c" "$formal/$model.m" || { status=1; continue; }
    cc -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread || { status=1; continue; }

    start=$(date +%s)
    timeout 600 "$build/$model" > "$build/$model.log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))

    # only an explicit clean status counts as a pass
    if [ $code -eq 0 ] && grep -q "No error found" "$build/$model.log"; then
        result=pass
    else
        result=FAIL
        status=1
    fi
    states=$(grep -E "^[[:space:]]*[0-9]+ states," "$build/$model.log" | tail -1 | sed 's/^[[:space:]]*//')
    echo "$model: $result, ${states:-no state count}, ${seconds} s wall, log $build/$model.log"
done

exit $status
