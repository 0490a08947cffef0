#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# pacing_bad.sh
# Pacing assertions against slices with late pipelines
# ------------------------------------------------------------------------------
#
# Exit status: 0 when the design passes and each bad slice fails its own
# assertion, 1 when a case gives another result, 2 tool error.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${PACING_BUILD:-$root/build/pacing_bad}")
jobs=${PACING_JOBS:-2}
run=${PACING_RUN:-+test=pacing}

design_files() {
  "${PYTHON_EXE:-python3}" -c 'import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["files"] + design["bench"]["files"]))' "$root/designs/tps_top.json"
}

# ------------------------------------------------------------------------------
# One bench build and run on a patched copy
# ------------------------------------------------------------------------------

# $1 case name, $2 patch or "", $3 assertion expected to fail or ""
run_case() {
  local name=$1 patch=$2 expected=$3
  local dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir/src/rtl" "$dir/src/tb"

  local sources=("$root/rtl/fakeregfile_128x64.sv" "$root/rtl/fakeregfile_64x64.sv")
  local file
  for file in $(design_files); do
    cp "$root/$file" "$dir/src/$file" || return 2
    sources+=("$dir/src/$file")
  done
  if [ -n "$patch" ]; then
    patch -p1 -d "$dir/src" < "$patch" > "$dir/patch.log" 2>&1 \
      || { echo "pacing $name: patch failed, see $dir/patch.log"; return 2; }
  fi

  # Same options as the sign-off bench build; assertions are on by default
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
      --x-initial unique --x-assign unique -j "$jobs" --Mdir "$dir/obj" --top-module tps_tb -o bench \
      "${sources[@]}" > "$dir/build.log" 2>&1 \
    || { echo "pacing $name: verilator failed, see $dir/build.log"; tail -5 "$dir/build.log"; return 2; }

  (cd "$root" && timeout 300 "$dir/obj/bench" +verilator+seed+1 $run +period_ns=1.111) > "$dir/run.log" 2>&1
  local status=$?
  local failed
  failed=$(grep -o "Assertion failed in [A-Za-z0-9_.]*" "$dir/run.log" | head -1)
  grep -E "Assertion failed|BENCH (PASS|FAIL)" "$dir/run.log" | head -4

  # Verilator closes with its own report, so the verdict is the last BENCH line
  if [ -z "$expected" ]; then
    if [ $status -eq 0 ] && [ -z "$failed" ] \
        && [ "$(grep -E '^BENCH (PASS|FAIL)' "$dir/run.log" | tail -n 1)" = "BENCH PASS" ]; then
      return 0
    fi
    return 1
  fi
  case "$failed" in
    *".$expected") return 0 ;;
    *) return 1 ;;
  esac
}

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

result=0

run_case design "" ""
case $? in
  0) echo "pacing: design passes $run" ;;
  1) echo "pacing: design fails $run"; result=1 ;;
  *) result=2 ;;
esac

for bad in commit_late:relink_cycle offer_late:offer_cycle; do
  name=${bad%%:*}
  assertion=${bad##*:}
  run_case "$name" "$root/tests/cases/pacing_$name.patch" "$assertion"
  case $? in
    0) echo "pacing: $name fails $assertion as it must" ;;
    1) echo "pacing: $name did not fail $assertion"; [ $result -eq 2 ] || result=1 ;;
    *) result=2 ;;
  esac
done

case $result in
  0) echo "pacing self-test: PASS" ;;
  1) echo "pacing self-test: FAIL" ;;
  *) echo "pacing self-test: ERROR" ;;
esac
exit $result
