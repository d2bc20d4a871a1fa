#!/usr/bin/env bash
# Every check that a landing must pass, in two lanes side by side: function (model, benches, mutants) and flow.
set -u
out=build/ci
mkdir -p "$out"
jobs=${JOBS:-8}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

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
    step function-rsv_slice signoff run signoff/rsv_slice.toml --only lock,design,bench,coverage,mutants --out "$out/rsv_slice-function"
    step function-rsv_engine signoff run signoff/rsv_engine.toml --only lock,design,bench,coverage,mutants --out "$out/rsv_engine-function"
}

# FLOW
flow_lane() {
    step lib make lib JOBS="$jobs"
    step scripts bash tests/run.sh build/lib build/tests
    step flow-rsv_slice make gds-rsv_slice views-rsv_slice JOBS="$jobs"
    step census-rsv_slice python3 scripts/census.py --netlist build/rsv_slice/final.v --def build/rsv_slice/final.def \
        --top rsv_slice --views build/lib --macro fakeram7_128x64=$kit/lef/fakeram7_128x64.lef \
        --macro fakeram7_256x32=$kit/lef/fakeram7_256x32.lef --out "$out/census-rsv_slice.txt"
    step early-rsv_slice signoff run signoff/rsv_slice.toml --early build/rsv_slice/placed.def --out "$out/rsv_slice-early"
    step route-rsv_slice python3 scripts/check_route.py --level rsv_slice --def build/rsv_slice/final.def \
        --drc-report build/rsv_slice/reports/5_2_route_drc.rpt \
        --timing-report build/rsv_slice/reports/6_final_timing.txt --pending signoff/pending
    step equiv-rsv_slice make equiv-rsv_slice JOBS="$jobs"
    step sim-rsv_slice make scan-flush-rsv_slice four-state-rsv_slice
    # The engine through detailed routing, the ECO stage and fill, then release 1.1's supply ECO
    step flow-rsv_engine make grid-eco-rsv_engine JOBS="$jobs"
    step floorplan make check-floorplan JOBS="$jobs"
    step census-rsv_engine python3 scripts/census.py --netlist build/rsv_engine/grid_eco.v --def build/rsv_engine/grid_eco.def \
        --top rsv_engine --views build/lib --block rsv_slice --out "$out/census-rsv_engine.txt"
    step early-rsv_engine signoff run signoff/rsv_engine.toml --early build/rsv_engine/placed.def --out "$out/rsv_engine-early"
    step route-rsv_engine python3 scripts/check_route.py --level rsv_engine --def build/rsv_engine/grid_eco.def \
        --drc-report build/rsv_engine/reports/5_2_route_drc.rpt --drc-report build/rsv_engine/reports/5_3_eco_drc.rpt \
        --timing-report build/rsv_engine/reports/7_grid_eco_timing.txt --timing-report build/rsv_engine/reports/7_grid_eco_modes.txt \
        --pending signoff/pending
    step equiv-rsv_engine make equiv-rsv_engine
    step sim-rsv_engine make scan-flush-rsv_engine four-state-rsv_engine
    step tests-equiv bash tests/test_equiv.sh build build/tests
    step tests-levels bash tests/test_level_checks.sh build build/tests
}

function_lane &
flow_lane &
wait

cat "$out"/*.result
passed=$(cat "$out"/*.result | grep -c '^pass ')
failed=$(cat "$out"/*.result | grep -c '^FAIL ')
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
