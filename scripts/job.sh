#!/usr/bin/env bash
# Run one make target for one revision as a job of the release graph
# Usage: scripts/job.sh TARGET REVISION

set -u
target=$1
rev=$2
echo "=== $target $rev: start $(date +%H:%M:%S)"
start=$(date +%s)

# Keep the job's own make serial, whatever the graph's job count is
make -j1 --no-print-directory "$target" REV="$rev" 2>&1 | sed -u "s/^/[$target $rev] /"
status=${PIPESTATUS[0]}
minutes=$(( ($(date +%s) - start) / 60 ))
if [ "$status" -eq 0 ]; then
  echo "=== $target $rev: PASS $(date +%H:%M:%S), $minutes min"
else
  echo "=== $target $rev: FAIL $(date +%H:%M:%S), $minutes min"
fi
exit "$status"
