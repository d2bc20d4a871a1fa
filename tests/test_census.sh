#!/usr/bin/env bash
set -u
views=${1:-build/lib}
out=${2:-build/tests}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lef=$flow_home/platforms/asap7/lef/fakeram7_128x64.lef
mkdir -p "$out"
passed=0
failed=0

run() {  # run NAME EXPECTED_EXIT PATTERN CASE TOP [census args]
    local name=$1 want=$2 pattern=$3 case=$4 top=$5
    shift 5
    python3 scripts/census.py --netlist "tests/cases/$case" --top "$top" --views "$views" \
        --out "$out/$name.txt" "$@" >"$out/$name.log" 2>&1
    local got=$?
    if [ "$got" -eq "$want" ] && grep -q -- "$pattern" "$out/$name.txt"; then
        echo "ok   $name (exit $got)"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $got (wanted $want), or no '$pattern' in $out/$name.txt"
        cat "$out/$name.log"
        failed=$((failed + 1))
    fi
}

run offlist 1 "OFF-LIST NAND2xp5_ASAP7_75t_R x1 (fractional_drive)" census_offlist.v census_offlist
run offlist-aoi 1 "OFF-LIST AOI31xp33_ASAP7_75t_L x1 (fractional_drive,aoi_oai_3group)" census_offlist.v census_offlist
run offlist-slvt-flop 1 "OFF-LIST DFFHQNx1_ASAP7_75t_SL x1 (slvt_sequential)" census_offlist.v census_offlist
run offlist-noview 1 "NO VIEW BOGUSx1_ASAP7_75t_R" census_offlist.v census_offlist
run slvt-share 1 "SLVT 50.00% of all instances, above 25%" census_slvt.v census_slvt
run clean 0 "CENSUS PASS" census_clean.v census_clean --macro "fakeram7_128x64=$lef" --block rsv_slice
run clean-needs-block 1 "NO VIEW rsv_slice" census_clean.v census_clean --macro "fakeram7_128x64=$lef"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
