#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# steps.sh
# Runs named commands side by side and reports each
# ------------------------------------------------------------------------------

# Usage: steps.sh LOG_DIR "name|command" ...
# Every command runs, each in the background with its output in
# LOG_DIR/name.log. The script fails when any command fails.
set -u
log_dir=$1
shift
mkdir -p "$log_dir"

declare -A pids
names=()
for step in "$@"; do
    name=${step%%|*}
    command=${step#*|}
    names+=("$name")
    echo "== $name: $command" > "$log_dir/$name.log"
    bash -c "$command" >> "$log_dir/$name.log" 2>&1 &
    pids[$name]=$!
    echo "started $name"
done

failed=()
for name in "${names[@]}"; do
    if wait "${pids[$name]}"; then
        echo "passed  $name"
    else
        echo "FAILED  $name ($log_dir/$name.log)"
        tail -15 "$log_dir/$name.log" | sed 's/^/    /'
        failed+=("$name")
    fi
done

if [ ${#failed[@]} -gt 0 ]; then
    echo "failed: ${failed[*]}"
    exit 1
fi
echo "every step passed"
