#!/usr/bin/env bash
# ----------------------------------------------------------------
# run_steps.sh    Make targets in groups, each group in parallel
# ----------------------------------------------------------------

# A group is one argument holding make targets. The targets of a group
# run at the same time, and the next group starts when all have ended.
# A failed target stops the later groups, unless its name starts with
# '+', which marks a target that no later one needs.

set -uo pipefail

log_dir=${1:?usage: run_steps.sh LOG_DIR GROUP [GROUP ...]}
shift
mkdir -p "$log_dir"

passed=0
failed=0
stopped=""

for group in "$@"; do
    declare -A process_of=()
    for entry in $group; do
        target=${entry#+}
        if [ -n "$stopped" ]; then
            echo "steps: $target not run, because $stopped failed"
            failed=$((failed + 1))
            continue
        fi
        ${MAKE:-make} --no-print-directory "$target" > "$log_dir/$target.log" 2>&1 &
        process_of[$entry]=$!
    done

    for entry in "${!process_of[@]}"; do
        target=${entry#+}
        if wait "${process_of[$entry]}"; then
            status=passed
            passed=$((passed + 1))
        else
            status=failed
            failed=$((failed + 1))
            if [ "$entry" = "$target" ] && [ -z "$stopped" ]; then
                stopped=$target
            fi
        fi
        echo "---------------- $target ($status)"
        cat "$log_dir/$target.log"
    done
    unset process_of
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
