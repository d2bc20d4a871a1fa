#!/usr/bin/env bash
set -u
build=${1:-build}
out=${2:-build/tests}
netlist=${3:-$build/rsv_slice/final.v}
mkdir -p "$out"
passed=0
failed=0

run() {  # run NAME WANT(pass|fail) PATTERN NETLIST [make variables]
    local name=$1 want=$2 pattern=$3 case_netlist=$4
    shift 4
    make --no-print-directory equiv-rsv_slice BUILD="$build" EQUIV_NETLIST_rsv_slice="$case_netlist" \
        EQUIV_RUN_rsv_slice="$out/equiv-$name" EQUIV_RESULT_rsv_slice="$out/equiv-$name.txt" "$@" \
        >"$out/equiv-$name.log" 2>&1
    local got=$?
    local outcome=fail
    [ "$got" -eq 0 ] && outcome=pass
    if [ "$outcome" = "$want" ] && grep -q -- "$pattern" "$out/equiv-$name.txt" 2>/dev/null; then
        echo "ok   equiv-$name (make exit $got)"
        passed=$((passed + 1))
    else
        echo "FAIL equiv-$name: make exit $got (wanted $want), or no '$pattern' in $out/equiv-$name.txt"
        tail -20 "$out/equiv-$name.log"
        failed=$((failed + 1))
    fi
}

# The routed slice proves; the same netlist with one gate changed, a netlist that is not there and a proof
# that runs out of time all fail the target.
run clean pass "EQUIV PASS rsv_slice" "$netlist"

if python3 tests/cases/equiv_fault.py --netlist "$netlist" --out "$out/equiv-and-or.v" >"$out/equiv-fault.log" 2>&1; then
    run and-or fail "checker exit 1, NOT-EQUIVALENT" "$out/equiv-and-or.v"
else
    echo "FAIL equiv-and-or: no faulty netlist written"
    cat "$out/equiv-fault.log"
    failed=$((failed + 1))
fi

rm -f "$out/equiv-absent.v"
run no-netlist fail "no netlist" "$out/equiv-absent.v"
run time-out fail "checker exit 2" "$netlist" EQUIV_WALL=1

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
