#!/bin/bash
# Build and run the Murphi models.
#
#   run.sh                  both models, which must pass
#   run.sh MODEL            one model, which must pass
#   run.sh MODEL SWITCH     one model with SWITCH set true, which must fail
#
# MODEL_THREADS (at most 2) and MODEL_TIMEOUT (seconds) override the defaults.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/model"
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIMEOUT:-420}
passed=0
failed=0

if [ "$threads" -gt 2 ]; then
  threads=2
fi
mkdir -p "$out"

# The pipeline model checks its own deadlock condition inside the cycle rule,
# because a clock that always ticks hides a stuck state from the checker.
deadlock_mode() {
  case $1 in
    messages) echo stuck ;;
    *) echo off ;;
  esac
}

fail() {
  echo "FAIL $1: $2"
  failed=$((failed + 1))
}

# check NAME MODEL SWITCH EXPECT
#   EXPECT is "pass", or text that the failing run must report
check() {
  local name=$1 model=$2 switch=$3 expect=$4
  local source="$root/murphi/$model.m"

  if [ ! -f "$source" ]; then
    fail "$name" "no $source"
    return
  fi
  if ! command -v rumur > /dev/null; then
    fail "$name" "rumur not found (Debian package rumur)"
    return
  fi

  if [ -n "$switch" ]; then
    sed "s/^\(  $switch:\) false;/\1 true;/" "$source" > "$out/$name.m"
    if [ "$(grep -c "^  $switch: true;" "$out/$name.m")" != 1 ]; then
      fail "$name" "no switch $switch in $model.m"
      return
    fi
    source="$out/$name.m"
  fi

  if ! rumur --threads "$threads" --colour off --pack-state off \
       --deadlock-detection "$(deadlock_mode "$model")" \
       -o "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1; then
    fail "$name" "rumur could not generate the checker (see $out/$name.rumur.log)"
    return
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    fail "$name" "the checker did not compile (see $out/$name.cc.log)"
    return
  fi

  local start=$SECONDS rc
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  rc=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)

  if [ "$rc" = 124 ]; then
    fail "$name" "timed out after $limit s"
    return
  fi

  if [ "$expect" = pass ]; then
    if [ "$rc" = 0 ] && grep -q "No error found" "$out/$name.log"; then
      echo "PASS $name: ${states:-?} states in $seconds s"
      passed=$((passed + 1))
    else
      fail "$name" "$(grep -m 1 -A 2 'error trace for\|not hit' "$out/$name.log" | tr -s '\t\n' '  ') (see $out/$name.log)"
    fi
  else
    if [ "$rc" = 1 ] && grep -qF "$expect" "$out/$name.log"; then
      echo "PASS $name: fails as it must, \"$expect\", after ${states:-?} states in $seconds s"
      passed=$((passed + 1))
    else
      fail "$name" "bad input did not give \"$expect\" (exit $rc, see $out/$name.log)"
    fi
  fi
}

if [ $# -ge 1 ]; then
  if [ $# -ge 2 ]; then
    check "$1-$2" "$1" "$2" "error(s) found"
  else
    check "$1" "$1" "" pass
  fi
else
  check messages messages "" pass
  check pipeline pipeline "" pass
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
