#!/usr/bin/env bash
set -u
out=${1:-build/tests}/scan_sim
mkdir -p "$out"
passed=0
failed=0

run() {  # run NAME EXPECTED_EXIT PATTERN TARGET RESULT [make variables]
    local name=$1 want=$2 pattern=$3 target=$4 result=$5
    shift 5
    rm -rf "${out:?}/$name"
    make -s "$target" BUILD="$out/$name" "$@" >"$out/$name.log" 2>&1
    local got=$?
    [ "$got" -eq 0 ] || got=1
    if [ "$got" -eq "$want" ] && grep -q -- "$pattern" "$out/$name/$result" 2>/dev/null; then
        echo "ok   $name (exit $got)"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $got (wanted $want), or no '$pattern' in $out/$name/$result"
        tail -20 "$out/$name.log"
        failed=$((failed + 1))
    fi
}

# BAD INPUTS
# Copies of the two-chain case, each with one fault.
netlist=tests/cases/scan_tiny.v
table=tests/cases/scan_tiny_chains.txt
sed 's/\.SI(stage_0_held)/.SI()/' $netlist >"$out/scan_cut.v"
sed 's/INVx2_ASAP7_75t_R scan_out_driver_0/BUFx2_ASAP7_75t_R scan_out_driver_0/' $netlist >"$out/scan_polarity.v"
sed 's/\.SE(test_mode)/.SE(enable_low)/' $netlist >"$out/scan_gated.v"
{ cat $table; printf '1\t2\tflop_5\t0\n'; } >"$out/scan_long.txt"
grep -v "^1	" $table >"$out/scan_unlisted.txt"
sed 's/flop_0/flop_x/; s/flop_1/flop_0/; s/flop_x/flop_1/' $table >"$out/scan_order.txt"

# SCAN FLUSH
flush() {  # flush NAME EXPECTED_EXIT PATTERN NETLIST TABLE
    run "$1" "$2" "$3" scan-flush-rsv_slice rsv_slice/scan_flush.txt SIM_NETLIST_rsv_slice="$4" SCAN_TABLE_rsv_slice="$5"
}
flush flush-clean 0 "SCAN FLUSH PASS" $netlist $table
flush flush-long 1 "FAIL   1  table 3, measured 2 same" $netlist "$out/scan_long.txt"
flush flush-cut 1 "FAIL   0  table 3, measured no match" "$out/scan_cut.v" $table
flush flush-polarity 1 "FAIL   0  table 3, measured 3 inverted" "$out/scan_polarity.v" $table
flush flush-gate-closed 1 "FAIL   0  table 3, measured no match" "$out/scan_gated.v" $table
flush flush-order 1 "FAIL   0  table 3, measured 3 same, order differs at position 0" $netlist "$out/scan_order.txt"
flush flush-unlisted 1 "FAIL   1  table -, measured 2 same" $netlist "$out/scan_unlisted.txt"
flush flush-no-netlist 1 "SCAN FLUSH FAIL: missing $out/none.v" "$out/none.v" $table

# FOUR-STATE RESET
# The RTL stands in for the netlists. Its frame fields have no reset, so the clean runs read them with
# their valid only.
state() {  # state NAME EXPECTED_EXIT PATTERN LEVEL PLUSARGS
    run "$1" "$2" "$3" "four-state-$4" "$4/four_state.txt" "FOUR_STATE_DESIGN_$4=\$(SIM_RTL_$4)" \
        FOUR_STATE_PLUSARGS="$5"
}
state state-slice-clean 0 "FOUR STATE PASS" rsv_slice "+valid_fields"
state state-slice-reset-x 1 "FAIL pix_valid    X or Z in 1000 cycles" rsv_slice "+valid_fields +reset_x"
state state-slice-no-reset 1 "FAIL occ_retire   X or Z" rsv_slice "+valid_fields +no_reset"
state state-engine-clean 0 "FOUR STATE PASS" rsv_engine "+valid_fields"
state state-engine-reset-x 1 "FAIL rdreq_valid  X or Z" rsv_engine "+valid_fields +reset_x"
state state-engine-no-reset 1 "FAIL wr_valid     X or Z" rsv_engine "+valid_fields +no_reset"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
