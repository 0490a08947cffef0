#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# steps.sh
# Runs named commands side by side and reports each
# ------------------------------------------------------------------------------

# Usage: steps.sh LOG_DIR "name|command" ...
# Every command runs in the background, with its output in LOG_DIR/name.log
# and at most STEPS_JOBS (default 3) at a time, in the order given. The
# script fails when any command fails. Run S7 ran nine at once, and the
# top's DRC was killed for want of memory beside a routing run.
set -u
log_dir=$1
shift
limit=${STEPS_JOBS:-3}
mkdir -p "$log_dir"

names=()
for step in "$@"; do
    name=${step%%|*}
    command=${step#*|}
    names+=("$name")
    while [ "$(jobs -rp | wc -l)" -ge "$limit" ]; do sleep 5; done
    rm -f "$log_dir/$name.rc"
    echo "== $name: $command" > "$log_dir/$name.log"
    ( bash -c "$command" >> "$log_dir/$name.log" 2>&1; echo $? > "$log_dir/$name.rc" ) &
    echo "started $name"
done
wait

failed=()
for name in "${names[@]}"; do
    status=$(cat "$log_dir/$name.rc" 2>/dev/null || echo missing)
    if [ "$status" = 0 ]; then
        echo "passed  $name"
    else
        echo "FAILED  $name (exit $status, $log_dir/$name.log)"
        tail -15 "$log_dir/$name.log" | sed 's/^/    /'
        failed+=("$name")
    fi
done

if [ ${#failed[@]} -gt 0 ]; then
    echo "failed: ${failed[*]}"
    exit 1
fi
echo "every step passed"
