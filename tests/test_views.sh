#!/usr/bin/env bash
set -u
views=${1:-build/lib}
out=${2:-build/tests}/views
cases=tests/cases/views
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# expect NAME EXPECTED_EXIT PATTERN COMMAND...: the command's exit and a line of its output
expect() {
    local name=$1 want=$2 pattern=$3
    shift 3
    "$@" >"$out/$name.log" 2>&1
    local got=$?
    if [ "$got" -eq "$want" ] && grep -q -- "$pattern" "$out/$name.log"; then
        echo "ok   $name (exit $got)"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $got (wanted $want), or no '$pattern' in $out/$name.log"
        tail -5 "$out/$name.log"
        failed=$((failed + 1))
    fi
}

# ABSTRACT AGAINST THE DEF
lef() {  # lef NAME LEF [DEF]
    python3 scripts/check_views.py lef --lef "$2" --def "${3:-$cases/tiny.def}" --top tiny \
        --band-layer M7 --band-width 8 --band-pitch 24 --label "$1"
}
sed 's/SIZE 60 BY 40/SIZE 60 BY 40.5/' $cases/tiny.lef >"$out/size.lef"
sed 's/RECT  0 19.988 0.288 20.012/RECT  0 21.988 0.288 22.012/' $cases/tiny.lef >"$out/moved.lef"
sed '/PIN a_in/,/END a_in/s/LAYER M7/LAYER M6/' $cases/tiny.lef >"$out/layer.lef"
sed '/PIN c_in\[0\]/,/END c_in\[0\]/d' $cases/tiny.lef >"$out/missing.lef"
sed 's/RECT 32.000 0.000 48.000 40.000/RECT 30.000 0.000 48.000 40.000/' $cases/tiny.lef >"$out/band.lef"
sed 's/DIRECTION OUTPUT/DIRECTION INPUT/' $cases/tiny.lef >"$out/direction.lef"
sed '/^END PINS/,$d' $cases/tiny.def >"$out/cut.def"

expect lef-clean 0 "VIEWS PASS lef-clean" lef lef-clean $cases/tiny.lef
expect lef-size 1 "SIZE 60 BY 40.5, the DEF's die is 60 by 40" lef lef-size "$out/size.lef"
expect lef-moved-pin 1 "pin b_out: DEF shape on M4 at (0.0, 19.988, 0.288, 20.012) has no match" lef lef-moved "$out/moved.lef"
expect lef-pin-layer 1 "pin a_in: DEF shape on M7" lef lef-layer "$out/layer.lef"
expect lef-missing-pin 1 "pin c_in\[0\] is in the DEF and not in the abstract" lef lef-missing "$out/missing.lef"
expect lef-band 1 "reaches into the band from 24 to 32 um" lef lef-band "$out/band.lef"
expect lef-direction 1 "pin b_out: INPUT SIGNAL in the abstract, OUTPUT SIGNAL in the DEF" lef lef-direction "$out/direction.lef"
expect lef-cut-def 1 "the check could not run" lef lef-cut "$cases/tiny.lef" "$out/cut.def"
expect lef-no-file 1 "the check could not run" lef lef-no-file "$out/none.lef"

# TIMING VIEW AGAINST THE FLAT REPORT
python3 $cases/port_reports.py --out "$out/ports"
liberty() {  # liberty NAME FLAT MODEL
    python3 scripts/check_views.py liberty --flat "$out/ports/$2" --model "$out/ports/$3" \
        --optimistic 2 --pessimistic 10 --label "$1"
}
expect lib-clean 0 "VIEWS PASS lib-clean" liberty lib-clean flat.txt model.txt
expect lib-within 0 "VIEWS PASS lib-within" liberty lib-within flat.txt model_within.txt
expect lib-optimistic 1 "d_in max rise: setup -227.65 ps in the view, -222.65 ps flat" \
    liberty lib-optimistic flat.txt model_optimistic.txt
expect lib-pessimistic 1 "d_in min fall: hold 327.64 ps in the view, 315.64 ps flat" \
    liberty lib-pessimistic flat.txt model_pessimistic.txt
expect lib-early-output 1 "q_out min rise: clock to output 520.90 ps in the view" \
    liberty lib-early-output flat.txt model_early_output.txt
expect lib-missing 1 "q_out min fall: no path in the view's report" liberty lib-missing flat.txt model_missing.txt
expect lib-no-path 1 "the check could not run" liberty lib-no-path flat_no_path.txt model.txt
expect lib-cut 1 "the check could not run" liberty lib-cut flat_cut.txt model.txt
expect lib-no-model 1 "the check could not run" liberty lib-no-model flat.txt none.txt

printf 'module tiny (a_in, b_out, c_in);\n input a_in;\n output b_out;\n input [3:0] c_in;\nendmodule\n' >"$out/tiny.v"
setup() {  # setup FLAT NETLIST
    python3 scripts/check_views.py model-setup --flat "$out/ports/$1" --netlist "$2" --top tiny \
        --wrapper "$out/wrapper.v" --settings "$out/settings.tcl" && cat "$out/settings.tcl" "$out/wrapper.v"
}
expect model-setup 0 "set model_clocks {clk 690}" setup flat.txt "$out/tiny.v"
expect model-setup-wrapper 0 "input \[3:0\] c_in;" setup flat.txt "$out/tiny.v"
expect model-setup-no-module 1 "no module tiny" setup flat.txt $cases/census_top.v

# CENSUS WITH THE BLOCKS' OWN CELLS
census() {  # census NAME ARGS...
    local name=$1
    shift
    python3 scripts/census.py --netlist $cases/census_top.v --top census_top --views "$views" --out "$out/$name.txt" "$@"
}
expect census-block 0 "CENSUS PASS census_top" census census-block --block census_block
expect census-flat 1 "OFF-LIST NAND2xp5_ASAP7_75t_R x2 (fractional_drive), e.g. u_block_1/u_nand" \
    census census-flat --block-netlist census_block=$cases/census_block.v
expect census-flat-def 0 "TAPCELL                  2" census census-flat-def --block-def census_block=$cases/census_block.def
expect census-flat-no-module 1 "no module census_block" census census-flat-no-module \
    --block-netlist census_block=tests/cases/census_clean.v

# MANIFEST
folder=$out/handoff
mkdir -p "$out/from"
printf 'design\n' >"$out/from/view.gds"
printf 'module tiny; endmodule\n' >"$out/from/final.v"
printf '{"name": "tiny-gds", "digest": "0123"}\n' >"$out/from/gds.stamp"
printf 'abstract\nVIEWS PASS lef-tiny\n' >"$out/from/lef.txt"
printf 'abstract\nVIEWS FAIL lef-tiny: 1 problem(s)\n' >"$out/from/lef_fail.txt"
printf 'abstract\n' >"$out/from/lef_none.txt"
proof() {  # proof FILE SUM
    printf 'equivalence of tiny: against the RTL\nnetlist sha256 %s\nEQUIV PASS tiny\n' "$2" >"$out/from/$1"
}
proof equiv.txt "$(sha256sum "$out/from/final.v" | cut -d' ' -f1)"
proof equiv_other.txt "$(printf 'other' | sha256sum | cut -d' ' -f1)"
manifest() {  # manifest CHECK PROOF [FILE]
    python3 scripts/handoff_manifest.py --dir "$folder" \
        --file "tiny/tiny.gds=${3:-$out/from/view.gds}@$out/from/gds.stamp" --file "tiny/tiny.v=$out/from/final.v" \
        --check "lef-tiny=$out/from/$1" --proof "tiny=$out/from/$2@$out/from/final.v"
}
expect manifest-clean 0 "HANDOFF PASS" manifest lef.txt equiv.txt
expect manifest-listed 0 '"stage": "tiny-gds"' cat "$folder/manifest.json"
expect manifest-no-view 1 "tiny/tiny.gds: no view" manifest lef.txt equiv.txt "$out/from/none.gds"
expect manifest-check-fail 1 "check lef-tiny: VIEWS FAIL lef-tiny" manifest lef_fail.txt equiv.txt
expect manifest-check-none 1 "no PASS or FAIL line" manifest lef_none.txt equiv.txt
expect manifest-other-netlist 1 "proof of tiny: the proof was of netlist" manifest lef.txt equiv_other.txt
expect manifest-no-proof 1 "proof of tiny: no result" manifest lef.txt none.txt

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
