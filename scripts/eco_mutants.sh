#!/bin/bash
# ----------------------------------------------------------------------------
# eco_mutants.sh  Mutants of an ECO's changed logic against its bench
# ----------------------------------------------------------------------------

# usage: eco_mutants.sh SOURCE MUTANTS WORK [RUN ...]
#
# Each MUTANTS/*.patch goes onto a fresh copy of the ECO's patched sources
# in SOURCE, and the copy's bench runs the given runs (by default every run
# that writes or reads SYN_ONLY). A mutant is caught when one of its runs
# fails. null.patch changes only a comment and must pass every run. The
# exit status is 0 only when every other mutant is caught and the null one
# is not. Two mutants are tried at a time, each with four threads.

set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: eco_mutants.sh SOURCE MUTANTS WORK [RUN ...]" >&2
    exit 2
fi
tree=$(readlink -f "$1")
mutants=$(readlink -f "$2")
scratch=$3
shift 3
for folder in "$tree/rtl" "$tree/model" "$tree/tb" "$mutants"; do
    if [ ! -d "$folder" ]; then
        echo "eco_mutants: no folder $folder" >&2
        exit 2
    fi
done
if ! ls "$mutants"/*.patch > /dev/null 2>&1 || [ ! -f "$mutants/null.patch" ]; then
    echo "eco_mutants: $mutants holds no mutant or no null.patch" >&2
    exit 2
fi

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
    runs=(workload hot slow_uniform slow_hot backpressure resets reset_min reset_min_slow clock_switch)
fi

period_ns=0.7407
parallel_mutants=2
build_jobs=4
parallel_runs=4
run_limit_s=600

# ----------------------------------------------------------------------------
# One mutant
# ----------------------------------------------------------------------------

# A run passes when its last line before the simulator's own report is
# BENCH PASS and no line says BENCH FAIL. A crash or time-out fails it.
run_passes() {
    local binary=$1
    local run=$2
    local log=$3
    timeout "$run_limit_s" "$binary" +test="$run" +period_ns="$period_ns" > "$log" 2>&1 || true
    grep -v '^- ' "$log" | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' "$log"
}
export -f run_passes
export period_ns run_limit_s

# Prints "pass", "fail" or "error" followed by the failing runs and the
# first error line of the first of them.
try_mutant() {
    local patch=$1
    local name=$2
    local folder="$scratch/$name"
    local failed=()
    local first_error=""

    rm -rf "$folder"
    mkdir -p "$folder/tree"
    cp -r "$tree/rtl" "$tree/model" "$tree/tb" "$folder/tree/"
    if ! patch -p1 -s -d "$folder/tree" < "$patch" > "$folder/patch.log" 2>&1; then
        echo "error patch does not apply ($folder/patch.log)"
        return
    fi
    if diff -rq "$tree/rtl" "$folder/tree/rtl" > /dev/null; then
        echo "error patch leaves the RTL unchanged"
        return
    fi

    # Unoptimized C++ builds in under a minute, and these runs stay short.
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            --build-jobs "$build_jobs" --top-module ftu_tb -Mdir "$folder/obj" \
            -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
            "$folder"/tree/rtl/*.v "$folder"/tree/tb/models/*.v \
            "$folder/tree/model/ftu_model.sv" "$folder/tree/tb/ftu_tb.sv" \
            > "$folder/build.log" 2>&1; then
        echo "error build failed ($folder/build.log)"
        return
    fi

    printf '%s\n' "${runs[@]}" \
        | xargs -P "$parallel_runs" -I{} bash -c \
            'run_passes "$1" {} "$2/{}.log" && echo "{} pass" || echo "{} fail"' \
            _ "$folder/obj/Vftu_tb" "$folder" \
        > "$folder/results.txt"
    for run in "${runs[@]}"; do
        if grep -qx "$run fail" "$folder/results.txt"; then
            failed+=("$run")
            if [ -z "$first_error" ]; then
                first_error=$(grep -m 1 'ERROR' "$folder/$run.log" | sed 's/^\[[0-9.]* ns\] ERROR //' || true)
                if [ -z "$first_error" ]; then
                    first_error="no BENCH PASS ($(grep -v '^- ' "$folder/$run.log" | tail -n 1))"
                fi
            fi
        fi
    done
    if [ ${#failed[@]} -eq 0 ]; then
        echo "pass"
    else
        echo "fail ${failed[*]}: $first_error"
    fi
}

# ----------------------------------------------------------------------------
# All mutants
# ----------------------------------------------------------------------------

# Each mutant leaves its outcome and time in its own folder, and the table
# is printed in name order once all have ended.
one_mutant() {
    local patch=$1
    local name=$2
    local start
    local outcome
    start=$(date +%s)
    outcome=$(try_mutant "$patch" "$name")
    mkdir -p "$scratch/$name"
    echo "$(( $(date +%s) - start ))" > "$scratch/$name/seconds"
    echo "$outcome" > "$scratch/$name/outcome"
}

mkdir -p "$scratch"
real_total=0
real_caught=0
status=0
echo "runs: ${runs[*]}"
names=()
running=0
for patch in "$mutants"/*.patch; do
    name=$(basename "$patch" .patch)
    names+=("$name")
    rm -f "$scratch/$name/outcome"
    one_mutant "$patch" "$name" &
    running=$(( running + 1 ))
    if [ "$running" -ge "$parallel_mutants" ]; then
        wait -n || true
        running=$(( running - 1 ))
    fi
done
wait
for name in "${names[@]}"; do
    if [ -f "$scratch/$name/outcome" ]; then
        outcome=$(cat "$scratch/$name/outcome")
        seconds=$(cat "$scratch/$name/seconds")
    else
        outcome="error no outcome"
        seconds=0
    fi
    if [ "$name" = null ]; then
        case "$outcome" in
            pass) verdict="survived as it must" ;;
            *)    verdict="NOT SURVIVED"; status=1 ;;
        esac
    else
        real_total=$(( real_total + 1 ))
        case "$outcome" in
            fail*) verdict="caught"; real_caught=$(( real_caught + 1 )) ;;
            pass)  verdict="SURVIVED"; status=1 ;;
            *)     verdict="NOT RUN"; status=1 ;;
        esac
    fi
    printf '%-20s %-20s %4d s  %s\n' "$name" "$verdict" "$seconds" "${outcome#pass}"
done
echo "mutants: $real_caught of $real_total caught"
exit $status
