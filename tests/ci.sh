#!/usr/bin/env bash
# Every check that a landing must pass, in two lanes side by side: function (model, benches, mutants) and flow.
set -u
out=build/ci
mkdir -p "$out"
jobs=${JOBS:-8}

step() {  # step NAME COMMAND...
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$out/$name.log" 2>&1; then
        echo "pass $name ($((SECONDS - start)) s)" >>"$out/$name.result"
    else
        echo "FAIL $name ($((SECONDS - start)) s), see $out/$name.log" >>"$out/$name.result"
        tail -20 "$out/$name.log" >>"$out/$name.result"
    fi
}

rm -f "$out"/*.result

# FUNCTION
function_lane() {
    step model python3 -m unittest discover -s model -q
    step cases python3 model/rsv_model.py
    step function-rsv_slice signoff run signoff/rsv_slice.toml --only lock,design,bench,mutants --out "$out/rsv_slice-function"
    step function-rsv_engine signoff run signoff/rsv_engine.toml --only lock,design,bench,mutants --out "$out/rsv_engine-function"
}

# FLOW
flow_lane() {
    step lib make lib JOBS="$jobs"
    step scripts bash tests/run.sh build/lib build/tests
    step flow-rsv_slice make place-rsv_slice JOBS="$jobs"
    step floorplan-rsv_slice make check-floorplan JOBS="$jobs"
    step early-rsv_slice signoff run signoff/rsv_slice.toml --early build/rsv_slice/placed.def --out "$out/rsv_slice-early"
    step flow-rsv_engine make place-rsv_engine JOBS="$jobs"
    step early-rsv_engine signoff run signoff/rsv_engine.toml --early build/rsv_engine/placed.def --out "$out/rsv_engine-early"
}

function_lane &
flow_lane &
wait

cat "$out"/*.result
passed=$(cat "$out"/*.result | grep -c '^pass ')
failed=$(cat "$out"/*.result | grep -c '^FAIL ')
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
