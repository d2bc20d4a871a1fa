#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/lockstep
plant=0
plant_start=0
all_differences=0
work_rev=
starts=()
start_count=0
args=()
while [ $# -gt 0 ]; do
    case $1 in
        --plant) plant=1 ;;
        --plant-start) plant_start=1 ;;
        --all-differences) all_differences=1 ;;
        --work) work_rev=${2:?--work needs a revision}; shift ;;
        --random-start) starts+=("${2:?--random-start needs a seed or ones}"); shift ;;
        --random-starts) start_count=${2:?--random-starts needs a count}; shift ;;
        *) args+=("$1") ;;
    esac
    shift
done
level=${args[0]:-}
ref=${args[1]:-v1.1}
out=${args[2]:-build/tests/lockstep}
jobs=${JOBS:-4}
[ "$jobs" -gt 4 ] && jobs=4
run_seconds=${RUN_SECONDS:-600}
kit=${KIT:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
cell_models=$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

cd "$root" || exit 1
case $out in /*) ;; *) out=$root/$out ;; esac

fail_all() {
    echo "FAIL $level: $1"
    echo "0 passed, ${2:-1} failed"
    exit 1
}

case $level in
    rsv_slice|rsv_engine) ;;
    *) fail_all "usage: tests/test_lockstep.sh [--plant] [--plant-start] [--work REV] [--random-start SEED|ones]... [--random-starts N] [--all-differences] rsv_slice|rsv_engine [REF] [OUT]" ;;
esac

# START STATES
# A seed of 0 would make the simulator draw its own seed, which no log could repeat.
[[ $start_count =~ ^[0-9]+$ ]] || fail_all "--random-starts needs a count, not $start_count"
for ((seed = 1; seed <= start_count; seed++)); do starts+=("$seed"); done
for start in "${starts[@]}"; do
    [[ $start =~ ^([1-9][0-9]*|ones)$ ]] || fail_all "a random start is a seed from 1 up or ones, not $start"
done
[ "${#starts[@]}" -eq 0 ] || echo "random starts: ${starts[*]}"
wrapper=$cases/${level}_lockstep.sv
[ -f "$wrapper" ] || fail_all "no wrapper $wrapper"
[ -f "$cell_models" ] || fail_all "no cell models at $cell_models"
command -v verilator >/dev/null || fail_all "verilator not found"

# REVISIONS
# A shallow copy holds no earlier release, so it is deepened from its origin first.
if [ "$(git rev-parse --is-shallow-repository)" = true ]; then
    git fetch --quiet --unshallow || fail_all "a shallow copy whose history could not be fetched"
fi

# A copy without tags takes a release's commit from the README's releases table.
resolve() {
    local rev=$1 commit release
    if commit=$(git rev-parse --verify --quiet "$rev^{commit}"); then
        echo "$commit"
        return 0
    fi
    [[ $rev =~ ^v([0-9]+\.[0-9]+)$ ]] || return 1
    release=${BASH_REMATCH[1]}
    commit=$(sed -n "s/^| ${release//./\\.} | \([0-9a-f]\{7,40\}\)\b.*/\1/p" README.md | head -1)
    [ -n "$commit" ] && git rev-parse --verify --quiet "$commit^{commit}"
}
ref_commit=$(resolve "$ref") || fail_all "reference $ref is neither a revision nor a release in README.md"
echo "reference: $ref = $(git rev-parse --short "$ref_commit")"
if [ -n "$work_rev" ]; then
    work_commit=$(resolve "$work_rev") || fail_all "working side $work_rev is neither a revision nor a release"
    echo "working: $work_rev = $(git rev-parse --short "$work_commit")"
else
    echo "working: the working tree at $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- rtl macros || echo ' with local changes')"
fi

# SOURCES
dir=$out/$level
rm -rf "$dir"
mkdir -p "$dir/ref" "$dir/work" "$dir/logs" || fail_all "cannot write $dir"
git archive "$ref_commit" rtl macros designs | tar -x -C "$dir/ref" || fail_all "cannot unpack $ref"
if [ -n "$work_rev" ]; then
    git archive "$work_commit" rtl macros designs | tar -x -C "$dir/work" || fail_all "cannot unpack $work_rev"
else
    cp -r rtl macros designs "$dir/work/" || fail_all "cannot copy the working tree"
fi

# design files and macro models of one side
design_files() {
    python3 - "$1/designs/$level.json" "$1" <<'PY' || return 1
import json, os, re, sys
design = json.load(open(sys.argv[1]))
side = sys.argv[2]
files = list(design["files"])
for name in files:
    if not os.path.exists(os.path.join(side, name)):
        sys.exit(f"missing design file {name}")
text = "".join(open(os.path.join(side, name)).read() for name in files)
for name in design["macros"]:
    model = f"macros/{name}.sv"
    if os.path.exists(os.path.join(side, model)):
        files.append(model)
    elif not re.search(rf"\bmodule\s+{name}\b", text):
        sys.exit(f"no model for macro {name}")
for name in files:
    print(os.path.join(side, name))
PY
}
ref_files=$(design_files "$dir/ref") || fail_all "reference design list unreadable"
work_files=$(design_files "$dir/work") || fail_all "working design list unreadable"
bench=$(python3 - "designs/$level.json" <<'PY'
import json, os, sys
bench = json.load(open(sys.argv[1]))["bench"]
for folder in bench["data"]:
    if not os.path.isdir(folder):
        sys.exit(f"missing data folder {folder}")
print(bench["top"])
print(bench.get("timescale") or "1ns/1ps")
print(" ".join(bench["files"]))
for entry in bench["plusargs"]:
    print(entry)
PY
) || fail_all "bench description unreadable"
bench_top=$(sed -n 1p <<<"$bench")
timescale=$(sed -n 2p <<<"$bench")
bench_files=$(sed -n 3p <<<"$bench")
mapfile -t plusargs < <(sed -n '4,$p' <<<"$bench")
runs=${#plusargs[@]}
[ "$runs" -gt 0 ] || fail_all "the bench lists no runs"

# RENAMING
# The reference gets ref_ in front of every module, package and macro name, the working top becomes work_LEVEL.
sed -i -E 's/\b(rsv_[A-Za-z0-9_]*|fakeram7_[A-Za-z0-9_]*)\b/ref_\1/g' $ref_files || fail_all "renaming failed" "$runs"
sed -i -E "s/\\b$level\\b/work_$level/g" $work_files || fail_all "renaming failed" "$runs"

# PLANTED FAULTS
# The .start rules lose a reset, which only a start state other than zeros can show.
plant_suffixes=()
[ "$plant" -eq 1 ] && plant_suffixes+=(plant)
[ "$plant_start" -eq 1 ] && plant_suffixes+=(start)
for suffix in "${plant_suffixes[@]}"; do
    for rule in "$cases"/*.$suffix.sed; do
        [ -f "$rule" ] || fail_all "no $suffix rule in $cases" "$runs"
        target=$dir/work/rtl/$(basename "$rule" .$suffix.sed).sv
        [ -f "$target" ] || fail_all "no file for $(basename "$rule")" "$runs"
        cp "$target" "$target.orig"
        sed -i -f "$rule" "$target"
        changed=$(diff "$target.orig" "$target" | grep -c '^>')
        [ "$changed" -eq 1 ] || fail_all "$(basename "$rule") changed $changed lines of $(basename "$target"), not 1" "$runs"
        echo "planted: $(basename "$rule") in $(basename "$target")"
    done
done

# BUILD
# The bench's initial process becomes one coroutine of about 60 MB of C++ that no option splits. At -O1 it
# takes one compiler job ten minutes, so the model is compiled at -O0 (BENCH_OPT) and the runs pay for it.
opt=${BENCH_OPT:--O0}
# LOCKSTEP_RANDOM_START makes the wrappers compare each data port only from its first valid beat, since those
# registers have no reset and hold their drawn values until then. A data port that never gets a beat prints a
# line after the bench's last, which fails the run.
x_options=()
[ "${#starts[@]}" -gt 0 ] && x_options=(--x-assign unique --x-initial unique -DLOCKSTEP_RANDOM_START)
start=$(date +%s)
verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style "${x_options[@]}" \
    --top-module "$bench_top" -j "$jobs" --Mdir "$dir/obj" -o bench \
    --output-groups "$jobs" --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=$opt OPT_SLOW=$opt OPT_GLOBAL=-O1" \
    "$wrapper" $work_files $ref_files $bench_files -v "$cell_models" >"$dir/logs/build.log" 2>&1
status=$?
echo "build: exit $status in $(($(date +%s) - start)) s, $dir/logs/build.log"
[ "$status" -eq 0 ] && [ -x "$dir/obj/bench" ] || { grep -m 5 '%Error' "$dir/logs/build.log"; fail_all "build failed" "$runs"; }

# RUNS
# From a random start every variable of both copies, memories and the bench's own included, takes a value of
# its own draw, as in sign-off's gate-level runs. Those runs go side by side, JOBS at a time.
# With --all-differences a run goes on after the first difference and still fails, and every port that differed
# is listed with its count and its first and last cycle.
limit_args=()
[ "$all_differences" -eq 1 ] && limit_args=(+verilator+error+limit+1000000000)
run_one() {
    local entry=$1 start=$2 name=$3 log=$dir/logs/run.$3.log begin=$EPOCHREALTIME
    local start_args=() status seconds last first_error reason
    case $start in
        zeros) ;;
        ones) start_args=(+verilator+rand+reset+1 +verilator+seed+1) ;;
        *) start_args=(+verilator+rand+reset+2 "+verilator+seed+$start") ;;
    esac
    # shellcheck disable=SC2086
    timeout "$run_seconds" "$dir/obj/bench" $entry +period_ns=0.69 "${start_args[@]}" "${limit_args[@]}" >"$log" 2>&1
    status=$?
    seconds=$(awk -v a="$begin" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.1f", b - a }')
    last=$(grep -v -E '^- (S i m u l a t i o n|Verilator:|.*: Verilog \$finish$)' "$log" | tail -1)
    first_error=$(grep -m 1 -E '%Error|%Fatal|Assertion failed|BENCH FAIL' "$log")
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ -z "$first_error" ]; then
        echo "PASS $level $name ($seconds s)"
    else
        reason=${first_error:-${last:-no output}}
        [ "$status" -eq 124 ] && reason="timed out after $run_seconds s"
        echo "FAIL $level $name ($seconds s, exit $status): $reason"
    fi
    grep -E '^lockstep .* never compared' "$log" | sed 's/^/    /'
    [ "$all_differences" -eq 1 ] || return 0
    grep -E '^lockstep .* compared from' "$log" | sed 's/^lockstep /    /'
    sed -n -E 's/.*lockstep ([a-z_]+) differs in ([a-z_]+) cycle ([0-9]+) .*/\1 \2 \3/p' "$log" | awk '
        !($1 in count) { order[++ports] = $1; clock[$1] = $2; first[$1] = $3 }
        { count[$1]++; last[$1] = $3 }
        END { for (i = 1; i <= ports; i++) { port = order[i]
            printf "    %s differs in %d %s cycles, from %d to %d\n", port, count[port], clock[port], first[port], last[port] } }'
}

[ "${#starts[@]}" -gt 0 ] || starts=(zeros)
width=1
[ "${starts[0]}" = zeros ] || width=$jobs
entries=()
names=()
for start in "${starts[@]}"; do
    for entry in "${plusargs[@]}"; do
        name=$(sed 's/^+//; s/ +/,/g' <<<"$entry")
        case $start in
            zeros) ;;
            ones) name=$name.ones ;;
            *) name=$name.seed$start ;;
        esac
        entries+=("$start|$entry")
        names+=("$name")
    done
done

total=${#names[@]}
pids=()
launched=0
passed=0
failed=0
for ((index = 0; index < total; index++)); do
    while [ "$launched" -lt "$total" ] && [ $((launched - index)) -lt "$width" ]; do
        run_one "${entries[launched]#*|}" "${entries[launched]%%|*}" "${names[launched]}" \
            >"$dir/logs/result.${names[launched]}" &
        pids[launched]=$!
        launched=$((launched + 1))
    done
    wait "${pids[index]}"
    result=$(cat "$dir/logs/result.${names[index]}" 2>/dev/null)
    [ -n "$result" ] || result="FAIL $level ${names[index]}: no result"
    echo "$result"
    case $result in
        PASS*) passed=$((passed + 1)) ;;
        *) failed=$((failed + 1)) ;;
    esac
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
