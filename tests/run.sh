#!/usr/bin/env bash
set -u
views=${1:-build/lib}
out=${2:-build/tests}
passed=0
failed=0
status=0
for t in "python3 tests/test_restrict.py" "bash tests/test_census.sh $views $out" "bash tests/test_scan_sim.sh $out" "bash tests/test_check_route.sh $out" "bash tests/test_views.sh $views $out"; do
    log=$($t 2>&1)
    rc=$?
    printf '%s\n' "$log" | sed '$d'
    last=$(printf '%s\n' "$log" | tail -1)
    if [[ $last =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
        passed=$((passed + BASH_REMATCH[1]))
        failed=$((failed + BASH_REMATCH[2]))
    else
        printf '%s\n' "$last"
        failed=$((failed + 1))
    fi
    [ "$rc" -eq 0 ] || status=1
done
echo "$passed passed, $failed failed"
[ "$status" -eq 0 ] && [ "$failed" -eq 0 ]
