#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# respin_bad.sh
# Sticky clamp assertion against a clear-wins respin slice
# ------------------------------------------------------------------------------
#
# Exit status: 0 when the respin passes with clamps that met a clearing write
# and the bad slice fails its assertion, 1 when a case gives another result,
# 2 tool error.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=$(realpath -m "${RESPIN_SOURCES:-$root/build/respin_src}")
build=$(realpath -m "${RESPIN_BAD_BUILD:-$root/build/respin_bad}")
jobs=${RESPIN_JOBS:-2}
run=${RESPIN_RUN:-+test=csr}
assertion=sticky_clamp

[ -f "$source_dir/.applied" ] \
  || { echo "respin: no patched sources in $source_dir (make respin-src)"; exit 2; }

# Bench files relative to the patched copy, whose design descriptions name
# them from the project's root
design_files() {
  "${PYTHON_EXE:-python3}" -c 'import json, os, sys
root, source = sys.argv[2], sys.argv[3]
design = json.load(open(sys.argv[1]))
for name in design["files"] + design["bench"]["files"]:
    print(os.path.relpath(os.path.realpath(os.path.join(root, name)), os.path.realpath(source)))' \
    "$source_dir/designs/tps_top.json" "$root" "$source_dir"
}

# ------------------------------------------------------------------------------
# One bench build and run on a copy of the patched sources
# ------------------------------------------------------------------------------

# $1 case name, $2 patch or ""; sets failed to the first failed assertion
run_case() {
  local name=$1 patch=$2
  local dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir/src"
  cp -r "$source_dir/rtl" "$source_dir/tb" "$dir/src/" || return 2

  local sources=("$dir/src/rtl/fakeregfile_128x64.sv" "$dir/src/rtl/fakeregfile_64x64.sv")
  local files file
  files=$(design_files) || { echo "respin $name: cannot read the design description"; return 2; }
  for file in $files; do
    [ -f "$dir/src/$file" ] || { echo "respin $name: $file is not in the patched sources"; return 2; }
    sources+=("$dir/src/$file")
  done
  if [ -n "$patch" ]; then
    patch -p1 --batch --forward --fuzz=0 -d "$dir/src" < "$patch" > "$dir/patch.log" 2>&1 \
      || { echo "respin $name: patch failed, see $dir/patch.log"; return 2; }
  fi

  # Same options as the sign-off bench build, with the folders of the respin's
  # bench includes; assertions are on by default
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -I"$dir/src/tb" \
      --x-initial unique --x-assign unique -j "$jobs" --Mdir "$dir/obj" --top-module tps_tb -o bench \
      "${sources[@]}" > "$dir/build.log" 2>&1 \
    || { echo "respin $name: verilator failed, see $dir/build.log"; tail -5 "$dir/build.log"; return 2; }

  (cd "$root" && timeout 300 "$dir/obj/bench" +verilator+seed+1 $run +period_ns=1.111) > "$dir/run.log" 2>&1
  status=$?
  failed=$(grep -o "Assertion failed in [A-Za-z0-9_.]*" "$dir/run.log" | head -1)
  met=$(grep -c "clamp and clearing write in one cycle" "$dir/run.log")
  grep -E "Assertion failed|clamp and clearing write in one cycle|BENCH (PASS|FAIL)" "$dir/run.log" | head -6
  return 0
}

# Verilator closes with its own report, so the verdict is the last BENCH line
bench_passed() {
  [ $status -eq 0 ] && [ -z "$failed" ] \
    && [ "$(grep -E '^BENCH (PASS|FAIL)' "$build/$1/run.log" | tail -n 1)" = "BENCH PASS" ]
}

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

result=0

# The respin must pass, with at least one clamp in the cycle of a clearing
# write, or the bad case below proves nothing
if run_case design ""; then
  if ! bench_passed design; then
    echo "respin: design fails $run"
    result=1
  elif [ "$met" -eq 0 ]; then
    echo "respin: design passes $run, but no clamp met a clearing write"
    result=1
  else
    echo "respin: design passes $run, $met clamps met a clearing write"
  fi
else
  result=2
fi

if run_case clear_wins "$root/tests/cases/respin_clear_wins.patch"; then
  case "$failed" in
    *".$assertion")
      echo "respin: clear_wins fails $assertion as it must" ;;
    *)
      echo "respin: clear_wins did not fail $assertion"
      [ $result -eq 2 ] || result=1 ;;
  esac
else
  result=2
fi

case $result in
  0) echo "respin self-test: PASS" ;;
  1) echo "respin self-test: FAIL" ;;
  *) echo "respin self-test: ERROR" ;;
esac
exit $result
