#!/usr/bin/env bash
# The route check of CI (scripts/check_route.py) on small cases: it passes a clean layout and fails on a net
# without wiring, a router DRC violation, negative slack that the pending list does not name, and on any
# report it can't read.
set -u
out=${1:-build/tests}/check_route
cases=tests/cases/check_route
mkdir -p "$out"
passed=0
failed=0

check() {  # check NAME EXPECTED_EXIT PATTERN ARGUMENTS...
    local name=$1 want=$2 pattern=$3
    shift 3
    python3 scripts/check_route.py --level tiny "$@" >"$out/$name.txt" 2>&1
    local got=$?
    if [ "$got" -eq "$want" ] && grep -qF -- "$pattern" "$out/$name.txt"; then
        echo "ok   $name (exit $got)"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $got (wanted $want), or no '$pattern' in $out/$name.txt"
        tail -5 "$out/$name.txt"
        failed=$((failed + 1))
    fi
}

# a case changed by a sed expression; the change must take
variant() {  # variant SOURCE NAME SED_EXPRESSION
    sed "$3" "$1" >"$out/$2"
    if cmp -s "$1" "$out/$2"; then
        echo "FAIL $2: the change '$3' left $1 as it was"
        failed=$((failed + 1))
    fi
}

variant $cases/routed.def unwired.def '/- mid /,/NEW M3/{s/ + USE SIGNAL$/ + USE SIGNAL ;/;/ROUTED\|NEW/d}'
variant $cases/routed.def miscounted.def 's/^NETS 4 ;/NETS 5 ;/'

base="--drc-report $cases/clean_drc.rpt --pending $cases/pending_other.txt"
check clean 0 "ROUTE CHECK PASS" --def $cases/routed.def $base --timing-report $cases/met_timing.txt
check unwired 1 "1 nets without wiring, first mid" --def "$out/unwired.def" $base \
    --timing-report $cases/met_timing.txt
check miscounted 1 "NETS declares 5 nets, 4 were read" --def "$out/miscounted.def" $base \
    --timing-report $cases/met_timing.txt
check missing_def 1 "can't read" --def "$out/none.def" $base --timing-report $cases/met_timing.txt
check violation 1 "1 router DRC violations" --def $cases/routed.def --drc-report $cases/clean_drc.rpt \
    --drc-report $cases/violation_drc.rpt --pending $cases/pending_other.txt --timing-report $cases/met_timing.txt
check garbled_drc 1 "no violation could be read" --def $cases/routed.def --drc-report $cases/garbled_drc.rpt \
    --pending $cases/pending_other.txt --timing-report $cases/met_timing.txt
check negative_unlisted 1 "MISS: func slow setup -6.8 ps" --def $cases/routed.def $base \
    --timing-report $cases/met_timing.txt --timing-report $cases/missed_modes.txt
check negative_listed 0 "listed in pending: func slow setup -6.8 ps" --def $cases/routed.def \
    --drc-report $cases/clean_drc.rpt --pending $cases/pending_slack.txt --timing-report $cases/missed_modes.txt
check negative_route_row 0 "listed in pending: func slow setup -6.8 ps" --def $cases/routed.def \
    --drc-report $cases/clean_drc.rpt --pending $cases/pending_route.txt --timing-report $cases/missed_modes.txt
check garbled_timing 1 "unparsed line 'fast   hold  worst      n/a'" --def $cases/routed.def $base \
    --timing-report $cases/garbled_timing.txt
check empty_timing 1 "no slack line" --def $cases/routed.def $base --timing-report $cases/clean_drc.rpt

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
