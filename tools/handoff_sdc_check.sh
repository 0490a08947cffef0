#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# handoff_sdc_check.sh
# Hand-off constraints against the committed ones
# ------------------------------------------------------------------------------
#
# Usage: handoff_sdc_check.sh [--self-test]
# Times every revision, level, mode and corner of the hand-off folder twice,
# with the committed constraints in openroad and with the hand-off SDC alone
# in sta, on the hand-off netlist, parasitics and Liberty. Worst setup and
# hold must agree within 0.5 ps, and both must leave the same number of
# endpoints untimed. Sign-off's figures are printed beside them.
# With --self-test, one budget of a copy of a hand-off SDC is raised by
# 500 ps and the compare must fail on it.
# Exit status: 0 pass, 1 a difference or a failed session.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
handoff=$(realpath -m "${HANDOFF_DIR:-$root/build/handoff}")
signoff=$(realpath -m "${SIGNOFF_DIR:-$root/build/signoff}")
respin_constraints=$(realpath -m "${RESPIN_CONSTRAINTS:-$root/build/respin_src/constraints}")
out=$(realpath -m "${CHECK_OUT:-$root/build/handoff_check}")
jobs=${CHECK_JOBS:-4}
limit_ps=0.5
cases=${CHECK_CASES:-"base:tps_slice base:tps_top respin:tps_slice respin:tps_top"}
modes=${CHECK_MODES:-"func shift"}
corners=${CHECK_CORNERS:-"SS TT FF"}
cd "$root"

# ------------------------------------------------------------------------------
# Self-test copy
# ------------------------------------------------------------------------------

if [ "${1:-}" = "--self-test" ]; then
    bad=$out/self_test/handoff
    rm -rf "$out/self_test"
    mkdir -p "$bad/base"
    cp -r "$handoff/base/tps_slice" "$bad/base/"
    mkdir -p "$bad/base/tps_top"
    for file in "$handoff"/base/tps_top/*; do ln -s "$file" "$bad/base/tps_top/"; done
    rm "$bad/base/tps_top/func_ss.sdc"
    sed -E '0,/^set_input_delay [0-9.]+ (.*-max.*\{pt_in\[0\]\}.*)$/s//set_input_delay 1110.0000 \1/' \
        "$handoff/base/tps_top/func_ss.sdc" > "$bad/base/tps_top/func_ss.sdc"
    if cmp -s "$handoff/base/tps_top/func_ss.sdc" "$bad/base/tps_top/func_ss.sdc"; then
        echo "self-test: no pt_in[0] budget found to change"
        exit 1
    fi
    diff "$handoff/base/tps_top/func_ss.sdc" "$bad/base/tps_top/func_ss.sdc"
    if HANDOFF_DIR=$bad CHECK_OUT=$out/self_test/run CHECK_CASES=base:tps_top CHECK_MODES=func \
       CHECK_CORNERS=SS "$0" > "$out/self_test/run.log" 2>&1; then
        cat "$out/self_test/run.log"
        echo "self-test: the changed budget passed the compare"
        exit 1
    fi
    cat "$out/self_test/run.log"
    if ! grep -qE "^DIFF +base +tps_top +func +SS " "$out/self_test/run.log"; then
        echo "self-test: the compare failed, but not on the changed budget"
        exit 1
    fi
    echo "self-test: the changed budget failed the compare"
    exit 0
fi

# ------------------------------------------------------------------------------
# Timing sessions
# ------------------------------------------------------------------------------

rm -rf "$out"
mkdir -p "$out"
sessions=$out/sessions.txt
: > "$sessions"
for case in $cases; do
    revision=${case%%:*}
    level=${case#*:}
    if [ "$revision" = base ]; then committed=$root/constraints; else committed=$respin_constraints; fi
    for mode in $modes; do
        for corner in $corners; do
            lower=$(echo "$corner" | tr A-Z a-z)
            echo "$revision $level $mode $corner committed openroad $committed/$level/$mode.sdc" >> "$sessions"
            echo "$revision $level $mode $corner handoff sta $handoff/$revision/$level/${mode}_$lower.sdc" >> "$sessions"
        done
    done
done

run_session() {
    read -r revision level mode corner kind tool sdc <<< "$1"
    local log=$out/${revision}_${level}_${mode}_${corner}_$kind.log
    local options=(-no_splash -exit)
    if [ "$tool" = openroad ]; then options=(-no_splash -threads 1 -exit); fi
    TIMING_LEVEL=$level TIMING_DIR=$handoff/$revision/$level TIMING_CORNER=$corner TIMING_SDC=$sdc \
    TIMING_BLOCK_DIR=$handoff/$revision/tps_slice \
        "$tool" "${options[@]}" tools/handoff_timing.tcl > "$log" 2>&1
    local line
    line=$(grep -m1 '^slack ' "$log")
    if [ -z "$line" ]; then
        echo "$revision $level $mode $corner $kind ERROR"
    else
        echo "$revision $level $mode $corner $kind $(echo "$line" | awk '{print $6, $8, $10}')"
    fi
}
export -f run_session
export out handoff

tr '\n' '\0' < "$sessions" | xargs -0 -P "$jobs" -I{} bash -c 'run_session "$@"' _ {} > "$out/results.txt"

# ------------------------------------------------------------------------------
# Compare
# ------------------------------------------------------------------------------

"${PYTHON_EXE:-python3}" - "$out/results.txt" "$signoff" "$limit_ps" <<'PYTHON'
import json, os, sys

results, signoff, limit = sys.argv[1], sys.argv[2], float(sys.argv[3])
slack = {}
errors = []
for line in open(results):
    words = line.split()
    key, kind = tuple(words[:4]), words[4]
    if words[5] == "ERROR":
        errors.append(" ".join(key) + " " + kind)
        continue
    slack.setdefault(key, {})[kind] = (float(words[5]), float(words[6]), int(words[7]))

def signoff_figures(revision, level, mode, corner):
    name = level if revision == "base" else level + "_respin"
    path = os.path.join(signoff, name, "report.json")
    if not os.path.exists(path):
        return None
    figures = json.load(open(path)).get("figures", {})
    keys = [f"setup_slack_{mode}_{corner}_ns", f"hold_slack_{mode}_{corner}_ns"]
    if not all(key in figures for key in keys):
        return None
    return tuple(1000 * figures[key] for key in keys)

print(f"{'':6}{'revision':9}{'level':10}{'mode':6}{'corner':7}"
      f"{'committed setup/hold':>24}{'hand-off setup/hold':>24}{'sign-off setup/hold':>24}{'untimed':>10}")
failed = bool(errors)
for key in sorted(slack):
    pair = slack[key]
    if set(pair) != {"committed", "handoff"}:
        errors.append(" ".join(key) + " missing a session")
        failed = True
        continue
    (setup_a, hold_a, untimed_a), (setup_b, hold_b, untimed_b) = pair["committed"], pair["handoff"]
    same = abs(setup_a - setup_b) <= limit and abs(hold_a - hold_b) <= limit and untimed_a == untimed_b
    figures = signoff_figures(*key)
    shown = "none" if figures is None else f"{figures[0]:.3f} / {figures[1]:.3f}"
    verdict = "ok" if same else "DIFF"
    failed |= not same
    print(f"{verdict:6}{key[0]:9}{key[1]:10}{key[2]:6}{key[3]:7}"
          f"{setup_a:>12.3f} / {hold_a:<9.3f}{setup_b:>12.3f} / {hold_b:<9.3f}{shown:>24}"
          f"{untimed_a:>5} {untimed_b:<5}")
for error in errors:
    print(f"ERROR {error}")
print(f"limit {limit} ps; {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
PYTHON
