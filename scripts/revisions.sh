#!/usr/bin/env bash
# Run one make target for several revisions side by side
# Usage: scripts/revisions.sh TARGET REVISION...

set -u
target=$1
shift
revisions=("$@")
pids=()
for rev in "${revisions[@]}"; do
  echo "=== $target $rev: start $(date +%H:%M:%S)"
  # Prefix each line with its revision, so that the logs can be told apart.
  ( make --no-print-directory "$target" REV="$rev" 2>&1 | sed -u "s/^/[$rev] /"; exit "${PIPESTATUS[0]}" ) &
  pids+=($!)
done

# wait for each revision and collect the verdicts
failed=()
for index in "${!pids[@]}"; do
  rev=${revisions[$index]}
  if wait "${pids[$index]}"; then
    echo "=== $target $rev: PASS $(date +%H:%M:%S)"
  else
    echo "=== $target $rev: FAIL $(date +%H:%M:%S)"
    failed+=("$rev")
  fi
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "$target failed for: ${failed[*]}"
  exit 1
fi
echo "$target passed for: ${revisions[*]}"
