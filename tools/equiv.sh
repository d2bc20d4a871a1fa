#!/usr/bin/env bash
set -u
gatesyn=gatesyn
eqcheck=eqcheck
python=python3
files=""
include=""
blackbox=""
libs=""
clocks=clk
control_rule=on
threads=4
wall=1200
rss=16
while [ $# -gt 0 ]; do
    case $1 in
        --level) level=$2 ;;
        --top) top=$2 ;;
        --netlist) netlist=$2 ;;
        --stages) stages=$2 ;;
        --run) run=$2 ;;
        --result) result=$2 ;;
        --files) files=$2 ;;
        --include) include=$2 ;;
        --blackbox) blackbox=$2 ;;
        --libs) libs=$2 ;;
        --clocks) clocks=$2 ;;
        --control-rule) control_rule=$2 ;;
        --threads) threads=$2 ;;
        --wall) wall=$2 ;;
        --rss) rss=$2 ;;
        --gatesyn) gatesyn=$2 ;;
        --eqcheck) eqcheck=$2 ;;
        --python) python=$2 ;;
        *) echo "equiv.sh: unknown option $1" >&2; exit 2 ;;
    esac
    shift 2
done
tools=$(dirname "$(realpath "$0")")

fail() {
    mkdir -p "$(dirname "$result")"
    printf 'equivalence of %s: %s\nEQUIV FAIL %s\n' "$level" "$1" "$level" | tee "$result"
    exit 1
}

# INPUTS
rm -f "$result"
for tool in "$gatesyn" "$eqcheck" "$python"; do
    command -v "$tool" >/dev/null || fail "no $tool on the path"
done
[ -s "$netlist" ] || fail "no netlist $netlist"
[ -s "$stages/hints.lec" ] || fail "no synthesis stages in $stages (synthesis writes them; rerun it)"
[ -n "$files" ] || fail "no RTL files"
lib_paths=()
for lib in $libs; do
    [ -f "$lib" ] || fail "no library $lib"
    lib_paths+=("$(realpath "$lib")")
done

# RUN FOLDER
# The checker refuses a path through a symbolic link and any input in its own working folder, so it runs in
# the real path of the folder, with every input copied into in/ below it.
rm -rf "$run"
mkdir -p "$run/in" "$run/out" || fail "cannot make $run"
run=$(realpath "$run")

# REFERENCE
reference=(--top "$top" --remove-port scan_out -o "$run/in/ref.v" --findings "$run/in/ref.findings")
for lib in "${lib_paths[@]}"; do reference+=(--lib "$lib"); done
for box in $blackbox; do reference+=(--blackbox "$box"); done
for dir in $include; do reference+=(-I "$dir"); done
"$gatesyn" ref "${reference[@]}" $files >"$run/ref.log" 2>&1 || fail "no reference written, see $run/ref.log"

# NETLIST AND STAGES
"$python" "$tools/equiv.py" remove-ports --netlist "$netlist" --top "$top" --port scan_out \
    --out "$run/in/net.v" || fail "no copy of $netlist without scan_out"
cp -RL "$stages" "$run/in/stages" || fail "cannot copy $stages"

# JOB
lib_list=$(printf "'%s', " "${lib_paths[@]}")
clock_list=$(printf "'%s', " $clocks)
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@CLOCKS@|${clock_list%, }|" \
    -e "s|@CONTROL_RULE@|$control_rule|" -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" -e "s|@RSS@|$rss|" \
    "$tools/equiv_job.yaml" >"$run/in/job.yaml"
! grep -q @ "$run/in/job.yaml" || fail "a field of the job template was left unset"

# Synthesis names in hints.lec the keys that a job on its stages needs; a job without them is refused here
# rather than left to end undecided.
while read -r needed; do
    grep -qx "$needed" "$run/in/job.yaml" || fail "the stages need '$needed', which the job lacks"
done < <(sed -n 's/^# the job needs //p' "$run/in/stages/hints.lec")

# PROOF
(cd "$run" && "$eqcheck" --config in/job.yaml >out/run.log 2>&1)
status=$?
"$python" "$tools/equiv.py" result --level "$level" --netlist "$netlist" --exit "$status" \
    --report "$run/out/report.json" --out "$result"
