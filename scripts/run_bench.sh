#!/usr/bin/env bash
# Build the testbench in Verilator and run every run that design.json lists
#
# A run passes when its last line is BENCH PASS and it printed no BENCH FAIL
# and no error; Verilator's own closing report is left out. It was seen to
# fail on every run against a top module with an empty body.
set -u -o pipefail

out=${1:-build/sim}
threads=${THREADS:-4}
python=${PYTHON:-/usr/bin/python3}
period=0.952

rtl=$($python scripts/design_files.py rtl) || exit 1
bench=$($python scripts/design_files.py bench) || exit 1
top=$($python scripts/design_files.py bench-top) || exit 1

# The macro models read a package that the bench lists under macros/, so it
# goes first. Kit cells in the RTL take the project's own models.
packages=$(printf '%s\n' $bench | grep '^macros/')
bench=$(printf '%s\n' $bench | grep -v '^macros/')
models="$packages $($python scripts/design_files.py models) $(ls macros/cells/*.sv 2>/dev/null)" || exit 1
mapfile -t runs < <($python scripts/design_files.py runs)
if [ ${#runs[@]} -eq 0 ]; then
    echo "sim: design.json lists no runs"
    exit 1
fi

# build
# The bench's top used to become one C++ function of about 12 MB, which the
# compiler took 22 minutes to optimise at -O1; since each test has an initial
# block of its own it is several smaller ones. The build stays unoptimised,
# which was measured at about a minute, with the twelve runs at 50 s instead
# of 8.
mkdir -p "$out"
# shellcheck disable=SC2086
if ! verilator --binary --timing -j "$threads" --top-module "$top" -Mdir "$out/obj" \
        -MAKEFLAGS OPT_FAST=-O0 \
        -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        $models $rtl $bench > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "sim: the bench does not build, see $out/build.log"
    exit 1
fi

# runs
passed=0
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$out/$name.log"
    # shellcheck disable=SC2086
    timeout 600 "$out/obj/V$top" $run +period_ns=$period > "$log" 2>&1
    status=$?
    last=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $status, last line: ${last:0:80})"
        failed=$((failed + 1))
    fi
    grep '^FIGURE ' "$log" | sed 's/^/     /'
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
