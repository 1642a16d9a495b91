#!/bin/sh
# Run the Murphi models and the model cases
#
# usage: run_model.sh BUILD_DIR MODEL.m... -- CASE.sed...
# A model passes when its verifier reports no error within the time limit.
# A case edits one model with sed and names the outcome it expects on a
# line "# expect: TEXT", where TEXT is "pass" or a line the verifier prints.

build=$1
shift
limit=${MODEL_TIME_LIMIT:-300}
failures=0
mkdir -p "$build" || exit 1

# check one model source against its expected outcome
check() {
    name=$1
    source=$2
    expect=$3
    log=$build/$name.log
    echo "model: $name: generating"
    if ! rumur "$source" --output "$build/$name.c" > "$build/$name.gen.log" 2>&1; then
        echo "model: $name: FAIL, rumur could not generate the verifier"
        cat "$build/$name.gen.log"
        failures=$((failures + 1))
        return
    fi
    echo "model: $name: compiling"
    if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
        echo "model: $name: FAIL, the verifier did not compile"
        failures=$((failures + 1))
        return
    fi
    echo "model: $name: checking (limit ${limit} s)"
    start=$(date +%s)
    timeout "$limit" "$build/$name" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$log" | sed 's/^[[:space:]]*//')
    if [ "$status" -eq 124 ]; then
        echo "model: $name: FAIL, time limit reached after ${seconds} s"
        failures=$((failures + 1))
    elif [ "$expect" = pass ]; then
        if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
            echo "model: $name: pass in ${seconds} s, $states"
        else
            echo "model: $name: FAIL (exit $status), see $log"
            grep -E 'failed|violated|error' "$log" | grep -v 'error trace' | head -3
            failures=$((failures + 1))
        fi
    else
        if [ "$status" -ne 0 ] && grep -qF "$expect" "$log"; then
            echo "model: $name: fails as expected in ${seconds} s ($expect)"
        else
            echo "model: $name: FAIL, expected \"$expect\" (exit $status), see $log"
            failures=$((failures + 1))
        fi
    fi
}

# run the models
while [ $# -gt 0 ] && [ "$1" != -- ]; do
    check "$(basename "$1" .m)" "$1" pass
    shift
done
[ "$1" = -- ] && shift

# run the cases
for case in "$@"; do
    name=$(basename "$case" .sed)
    model=$(sed -n 's/^# model: //p' "$case")
    expect=$(sed -n 's/^# expect: //p' "$case")
    if [ -z "$model" ] || [ -z "$expect" ] || [ ! -f "formal/$model.m" ]; then
        echo "model: $name: FAIL, the case names no model or no outcome"
        failures=$((failures + 1))
        continue
    fi
    sed -f "$case" "formal/$model.m" > "$build/$name.m"
    if cmp -s "$build/$name.m" "formal/$model.m"; then
        echo "model: $name: FAIL, the case does not change formal/$model.m"
        failures=$((failures + 1))
        continue
    fi
    check "$name" "$build/$name.m" "$expect"
done

if [ "$failures" -ne 0 ]; then
    echo "model: $failures check(s) failed"
    exit 1
fi
echo "model: all checks passed"
