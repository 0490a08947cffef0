#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# xcheck.sh
# Four-state check of control outputs after reset
# ------------------------------------------------------------------------------
#
# Exit status: 0 pass, 1 an output is unknown after reset, 2 tool error.
# With --self-test the check is run on two bad inputs and must fail on both.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
# The sources under test: the repository, or the respin's patched copy
src=${XCHECK_SOURCES:-$root}
build=${XCHECK_BUILD:-$root/build/xcheck}

# ------------------------------------------------------------------------------
# One simulation
# ------------------------------------------------------------------------------

run_check() {
  local name=$1
  shift
  local dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir"

  if ! iverilog -g2012 -s xcheck_tb -o "$dir/xcheck.vvp" "$@" > "$dir/compile.log" 2>&1; then
    echo "xcheck $name: iverilog failed, see $dir/compile.log"
    grep -E "error|sorry|assert" "$dir/compile.log" | sort | uniq -c | head -20
    return 2
  fi

  vvp -n "$dir/xcheck.vvp" > "$dir/run.log" 2>&1
  local status=$?
  grep -E "XCHECK" "$dir/run.log" | head -20

  # Icarus prints its own line after \$finish, so the verdict is the last XCHECK line
  if [ "$(grep -E '^XCHECK' "$dir/run.log" | tail -n 1 | tr -d '\r')" = "XCHECK PASS" ] && [ $status -eq 0 ]; then
    return 0
  fi
  if grep -q "XCHECK FAIL" "$dir/run.log"; then
    return 1
  fi
  echo "xcheck $name: vvp ended with status $status and no verdict, see $dir/run.log"
  return 2
}

design_files() {
  echo "$src/rtl/tps_pkg.sv"
  ls "$src"/rtl/*.sv | grep -v "/tps_pkg.sv$"
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if [ "${1:-}" != "--self-test" ]; then
  [ -f "$src/rtl/tps_top.sv" ] || { echo "xcheck: $src/rtl/tps_top.sv missing"; exit 2; }
  run_check design $(design_files) "$src/tb/xcheck_tb.sv"
  status=$?
  case $status in
    0) echo "xcheck: PASS" ;;
    1) echo "xcheck: FAIL" ;;
    *) echo "xcheck: ERROR" ;;
  esac
  exit $status
fi

# ------------------------------------------------------------------------------
# Self-test on bad inputs
# ------------------------------------------------------------------------------

# Copy of the design whose reset synchronisers never assert
scratch=$(mktemp -d /tmp/xcheck_selftest.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
for file in $(design_files); do
  [ "$(basename "$file")" = "tps_reset_sync.sv" ] || cp "$file" "$scratch/"
done
cp "$root/tests/cases/xcheck_reset_sync_stuck.sv" "$scratch/"
copied=("$scratch/tps_pkg.sv")
for file in "$scratch"/*.sv; do
  [ "$file" = "$scratch/tps_pkg.sv" ] || copied+=("$file")
done

result=0
run_check selftest_no_reset "${copied[@]}" "$root/tb/xcheck_tb.sv"
case $? in
  1) echo "xcheck self-test: design without reset fails as it must" ;;
  0) echo "xcheck self-test: design without reset passed the check"; result=1 ;;
  *) echo "xcheck self-test: design without reset could not be simulated"; result=2 ;;
esac

run_check selftest_unreset_top "$root/tests/cases/xcheck_unreset_top.sv" "$root/tb/xcheck_tb.sv"
case $? in
  1) echo "xcheck self-test: unreset ready register fails as it must" ;;
  0) echo "xcheck self-test: unreset ready register passed the check"; result=1 ;;
  *) echo "xcheck self-test: unreset ready register could not be simulated"; result=2 ;;
esac

if [ $result -eq 0 ]; then
  echo "xcheck self-test: PASS"
else
  echo "xcheck self-test: FAIL"
fi
exit $result
