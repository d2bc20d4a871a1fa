#!/usr/bin/env bash
set -u
build=${1:-build}
out=${2:-build/tests}/level_checks
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_lef=$flow_home/platforms/asap7/lef
cases=tests/cases/level_figures
records=tests/cases/flat_timing
mkdir -p "$out"
passed=0
failed=0

verdict() {  # verdict NAME EXPECTED_EXIT GOT_EXIT PATTERN FILE
    if [ "$3" -eq "$2" ] && grep -qF -- "$4" "$5"; then
        echo "ok   $1 (exit $3)"
        passed=$((passed + 1))
    else
        echo "FAIL $1: exit $3 (wanted $2), or no '$4' in $5"
        tail -5 "$5"
        failed=$((failed + 1))
    fi
}

# one DEF or configuration changed by a sed expression, written to the output folder
variant() {  # variant SOURCE NAME SED_EXPRESSION
    sed "$3" "$1" > "$out/$2"
    if cmp -s "$1" "$out/$2"; then
        echo "FAIL $2: the change '$3' left $1 as it was"
        failed=$((failed + 1))
    fi
}

# LEVEL FIGURES
figures() {  # figures NAME EXPECTED_EXIT PATTERN [SLICE_DEF ENGINE_DEF SLICE_LEF ENGINE_CONFIG]
    local name=$1 want=$2 pattern=$3
    local slice_def=${4:-$cases/slice.def} engine_def=${5:-$cases/engine.def}
    local slice_lef=${6:-$cases/test_slice.lef} config=${7:-flow/rsv_engine/config.tcl}
    python3 scripts/level_figures.py --slice-def "$slice_def" --engine-def "$engine_def" \
        --tech-lef "$kit_lef/asap7_tech_1x_201209.lef" --cell-lef "$kit_lef/asap7sc7p5t_28_R_1x_220121a.lef" \
        --macro-lef "$cases/test_block.lef" --slice-lef "$slice_lef" --slice-config flow/rsv_slice/config.tcl \
        --engine-config "$config" --out "$out/$name.txt" >"$out/$name.log" 2>&1
    verdict "$name" "$want" $? "$pattern" "$out/$name.txt"
}

variant $cases/engine.def wire_in_band.def 's/ROUTED M7 ( 12016 0 )/ROUTED M7 ( 28016 0 )/'
variant $cases/engine.def via_in_band.def 's/^\(      NEW M6 ( 12016 6000 ) ( 20000 \* )\) ;$/\1\n      NEW M6 ( 50000 6000 ) VIA67 ;/'
variant $cases/engine.def strap_in_band.def 's/STRIPE ( 16000 1000 ) ( 16000 29000 )/STRIPE ( 4000 1000 ) ( 4000 29000 )/'
variant $cases/engine.def pin_in_band.def 's/FIXED ( 12016 0 ) N/FIXED ( 26016 0 ) N/'
variant $cases/engine.def unknown_via.def 's/( \* 6000 ) VIA67/( * 6000 ) VIA99/'
variant $cases/slice.def slice_sparse.def 's/DO 200 BY 40 STEP/DO 200 BY 60 STEP/'
variant $cases/test_slice.lef slice_m7.lef 's/LAYER M6 ;/LAYER M7 ;/'

figures figures-clean 0 "LEVEL FIGURES PASS"
figures figures-wire-in-band 1 "engine shapes on M7/V6/V7 in the bands, such as rdret_valid on M7 at x 28.000" \
    "" "$out/wire_in_band.def"
figures figures-via-in-band 1 "2 engine shapes on M7/V6/V7 in the bands, such as rdret_valid on M7 at x 49.984" "" "$out/via_in_band.def"
figures figures-strap-in-band 1 "such as VDD on M7 at x 3.728" "" "$out/strap_in_band.def"
figures figures-pin-in-band 1 "such as rdret_valid on M7 at x 26.000" "" "$out/pin_in_band.def"
figures figures-narrow-bands 1 "below 33.3%" "" "" "" "$cases/narrow_bands.tcl"
figures figures-slice-sparse 1 "rsv_slice utilization 41.9" "$out/slice_sparse.def"
figures figures-slice-abstract 1 "the slice's abstract has shapes on M7" "" "" "$out/slice_m7.lef"
figures figures-missing-def 2 "LEVEL FIGURES ERROR" "" "$out/no_such.def"
figures figures-unknown-via 2 "unknown word 'VIA99'" "" "$out/unknown_via.def"

# FLAT TIMING RECORDS
summary() {  # summary NAME EXPECTED_EXIT PATTERN RECORD...
    local name=$1 want=$2 pattern=$3
    shift 3
    python3 scripts/flat_timing_report.py $(printf -- '--part %s ' "$@") --out "$out/$name.txt" >"$out/$name.log" 2>&1
    verdict "$name" "$want" $? "$pattern" "$out/$name.txt"
}

variant $records/clean_record.txt setup_short.txt 's/^slack\tsetup\t4.20\t0.00\t0$/slack\tsetup\t-4.20\t-4.20\t1/'
variant $records/clean_record.txt hold_short.txt 's/^slack\thold\t9.80\t0.00\t0$/slack\thold\t-1.50\t-3.00\t2/'
variant $records/clean_record.txt five_slices.txt 's/^slices\t6\t\(.*\)\tu_slice_5$/slices\t5\t\1/'
variant $records/clean_record.txt unannotated.txt 's/^unannotated\t0$/unannotated\t2\tu_slice_1\/_123_\/Y\tnet_a\/Y/'
variant $records/clean_record.txt truncated.txt '/^end$/d'
variant $records/clean_record.txt unparsed.txt 's/^unit\tp$/unit\tp\nworst slack -12.0/'
variant $records/clean_record.txt shift_fast.txt 's/^session\tfunc\tslow$/session\tshift\tfast/'

summary timing-clean 0 "FLAT TIMING PASS" $records/clean_record.txt "$out/shift_fast.txt"
summary timing-setup 1 "func slow setup: worst -4.2 ps, 1 failing endpoints" "$out/setup_short.txt"
summary timing-hold 1 "func slow hold: worst -1.5 ps, 2 failing endpoints" "$out/hold_short.txt"
summary timing-slices 1 "5 copies of rsv_slice, not 6" "$out/five_slices.txt"
summary timing-unannotated 1 "2 loaded drivers without parasitics" "$out/unannotated.txt"
summary timing-truncated 2 "the record stops before its end" "$out/truncated.txt"
summary timing-unparsed 2 "unparsed line: worst slack -12.0" "$out/unparsed.txt"
summary timing-missing 2 "can't read $out/no_such.txt" $records/clean_record.txt "$out/no_such.txt"
summary timing-twice 2 "a mode and corner recorded twice" $records/clean_record.txt $records/clean_record.txt

# FLAT TIMING ON THE LAYOUTS
# The routed slice and the engine after placement or its clock tree (its nets estimated), one session each.
engine_def=$build/rsv_engine/4_cts.def
[ -f "$engine_def" ] || engine_def=$build/rsv_engine/placed.def
flat() {  # flat NAME MODE_CORNER_LOG_PATTERN REPORT_PATTERN [make variables]
    local name=$1 log_pattern=$2 pattern=$3
    shift 3
    local run=$out/$name
    mkdir -p "$run"
    ln -sfn "$(cd "$build/lib" 2>/dev/null && pwd)" "$run/lib"
    make -s flat-timing BUILD="$run" FLAT_MODES=func FLAT_CORNERS=slow \
        FLAT_SLICE_NETLIST="$build/rsv_slice/final.v" FLAT_SLICE_SPEF="$build/rsv_slice/rsv_slice_%.spef" \
        FLAT_SLICE_LEF="$build/rsv_slice/rsv_slice.lef" FLAT_ENGINE_SPEF= FLAT_ENGINE_DEF="$engine_def" "$@" >"$out/$name.log" 2>&1
    local got=$?
    if [ "$got" -ne 0 ] && grep -qF -- "$pattern" "$run/rsv_engine/flat_timing.txt" 2>/dev/null \
        && { [ -z "$log_pattern" ] || grep -qF -- "$log_pattern" "$run/rsv_engine/flat/func-slow.log"; }; then
        echo "ok   $name (exit $got)"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $got (wanted a failure), or no '$pattern' in the report or '$log_pattern' in the log"
        tail -5 "$out/$name.log"
        failed=$((failed + 1))
    fi
}

for input in "$build/rsv_slice/final.v" "$build/rsv_slice/rsv_slice_slow.spef" "$build/rsv_slice/rsv_slice.lef" \
             "$engine_def" "$build/lib"; do
    if [ ! -e "$input" ]; then
        echo "FAIL flat-timing cases: $input is missing; they need the routed slice and the placed engine"
        failed=$((failed + 1))
    fi
done
flat flat-no-sdc "can't read $out/missing/rsv_engine.func.sdc" "FLAT TIMING ERROR" FLAT_SDC_DIR="$out/missing"
flat flat-no-spef "can't read $out/missing_slow.spef" "FLAT TIMING ERROR" FLAT_SLICE_SPEF="$out/missing_%.spef"
flat flat-partial-spef "" "loaded drivers without parasitics" FLAT_SLICE_SPEF="$records/one_net.spef"
flat flat-unextractable "" "FLAT TIMING ERROR" FLAT_SLICE_LAYOUT="$records/unknown_master.def" \
    'FLAT_SLICE_SPEF=$(FLAT_DIR)/rsv_slice.spef'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
