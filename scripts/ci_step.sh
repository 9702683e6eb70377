#!/usr/bin/env bash
# CI step runner
# usage: ci_step.sh TARGET [PENDING_KEY]
# Runs one make target, serially, into its own log and adds its time to build/ci/times.
# With a pending key, a miss passes only while signoff/pending lists the key.
set -u
target=$1
key=${2:-}
logs=build/ci
mkdir -p $logs

start=$(date +%s)
make -j1 --no-print-directory "$target" > $logs/$target.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
echo "$target $status $seconds" >> $logs/times

if [ $status -eq 0 ]; then
  echo "ci: $target passed in $seconds s"
  exit 0
fi
if [ -n "$key" ] && grep -q "^$key " signoff/pending; then
  echo "ci: $target missed in $seconds s, listed in signoff/pending as $key"
  grep -E '^(check|clock|schedule|hold|slvt|utilization|fifo-limit)[a-z ]*:' $logs/$target.log | tail -5
  exit 0
fi
echo "ci: $target FAILED after $seconds s (log $logs/$target.log)"
tail -40 $logs/$target.log
exit 1
