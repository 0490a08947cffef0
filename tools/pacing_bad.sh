#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# pacing_bad.sh
# Pacing assertions against late slices and a starved port
# ------------------------------------------------------------------------------
#
# Exit status: 0 when the design passes and each bad build fails its own
# assertion, 1 when a case gives another result, 2 tool error.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${PACING_BUILD:-$root/build/pacing_bad}")
jobs=${PACING_JOBS:-2}
run=${PACING_RUN:-+test=pacing}

# The starved port shows only where several slices of a port keep offering
port_run=+test=early

design_files() {
  "${PYTHON_EXE:-python3}" -c 'import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["files"] + design["bench"]["files"]))' "$root/designs/tps_top.json"
}

# ------------------------------------------------------------------------------
# One bench build and run on a patched copy
# ------------------------------------------------------------------------------

# $1 case name, $2 patch or "", $3 assertion expected to fail or "", then the
# runs. The design must pass every run, and a bad build must fail its one run
# at the expected assertion.
run_case() {
  local name=$1 patch=$2 expected=$3
  shift 3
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

  local one log status failed
  for one in "$@"; do
    log=$dir/run.${one//[^A-Za-z0-9=]/_}.log
    (cd "$root" && timeout 300 "$dir/obj/bench" +verilator+seed+1 $one +period_ns=1.111) > "$log" 2>&1
    status=$?
    failed=$(grep -o "Assertion failed in [A-Za-z0-9_.]*" "$log" | head -1)
    echo "pacing $name $one:"
    grep -E "Assertion failed|BENCH (PASS|FAIL)" "$log" | head -4

    # Verilator closes with its own report, so the verdict is the last BENCH line
    if [ -z "$expected" ]; then
      if [ $status -ne 0 ] || [ -n "$failed" ] \
          || [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" != "BENCH PASS" ]; then
        return 1
      fi
    else
      case "$failed" in
        *".$expected") ;;
        *) return 1 ;;
      esac
    fi
  done
  return 0
}

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

result=0

run_case design "" "" "$run" "$port_run"
case $? in
  0) echo "pacing: design passes $run $port_run" ;;
  1) echo "pacing: design fails $run $port_run"; result=1 ;;
  *) result=2 ;;
esac

for bad in commit_late:relink_cycle offer_late:offer_cycle depart_starved:depart_waiting; do
  name=${bad%%:*}
  assertion=${bad##*:}
  case_run=$run
  [ "$name" = depart_starved ] && case_run=$port_run
  run_case "$name" "$root/tests/cases/pacing_$name.patch" "$assertion" "$case_run"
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
