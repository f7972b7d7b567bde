#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MURPHI_BUILD:-$here/../../build/murphi}
threads=${MURPHI_THREADS:-4}
limit=300

if ! command -v rumur >/dev/null 2>&1; then
    echo "FAIL rumur not found (Debian package rumur)"
    exit 1
fi
mkdir -p "$out" || exit 1

if [ $# -eq 0 ]; then
    set -- "$here"/*.m
fi

status=0
for model in "$@"; do
    name=$(basename "$model" .m)
    log=$out/$name.log

    if ! rumur --threads "$threads" --output "$out/$name.c" "$model" >"$out/$name.gen.log" 2>&1; then
        echo "FAIL $name: rumur could not generate the verifier"
        status=1
        continue
    fi
    if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >"$out/$name.cc.log" 2>&1; then
        echo "FAIL $name: the verifier did not compile"
        status=1
        continue
    fi

    start=$(date +%s)
    timeout "$limit" "$out/$name" >"$log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -m1 'states, ' "$log" | sed 's/^[[:space:]]*//')

    # VERDICT
    if [ $code -eq 124 ]; then
        echo "FAIL $name: time limit of $limit s reached"
        status=1
    elif [ $code -ne 0 ] || ! grep -q 'No error found' "$log"; then
        echo "FAIL $name: $(grep -m1 -A2 'error trace for\|violated' "$log" | tr -s '\n\t' '  ')"
        status=1
    else
        echo "PASS $name: $states (${seconds} s)"
    fi
done
exit $status
