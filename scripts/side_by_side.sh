#!/usr/bin/env bash
# Run make targets for several revisions side by side
# Usage: scripts/side_by_side.sh TARGET:REVISION...

set -u
pids=()
jobs=("$@")
for job in "${jobs[@]}"; do
  target=${job%%:*}
  rev=${job#*:}
  echo "=== $target $rev: start $(date +%H:%M:%S)"
  # Prefix each line with its job, so that the logs can be told apart.
  ( make --no-print-directory "$target" REV="$rev" 2>&1 | sed -u "s/^/[$target $rev] /"; exit "${PIPESTATUS[0]}" ) &
  pids+=($!)
done

# Wait for each job and collect the verdicts
failed=()
for index in "${!pids[@]}"; do
  if wait "${pids[$index]}"; then
    echo "=== ${jobs[$index]/:/ }: PASS $(date +%H:%M:%S)"
  else
    echo "=== ${jobs[$index]/:/ }: FAIL $(date +%H:%M:%S)"
    failed+=("${jobs[$index]}")
  fi
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "failed: ${failed[*]}"
  exit 1
fi
echo "passed: ${jobs[*]}"
