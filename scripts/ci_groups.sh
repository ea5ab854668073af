#!/usr/bin/env bash
# Runs CI's step groups side by side ('make print-ci-groups': a name, a
# thread count and the steps of each group). A group runs its steps in order,
# every step even after a failure, each at the group's thread count, with its
# output in build/ci/STEP.log. The logs are printed in step order at the end,
# then a line for each step and the count of passed and failed steps. A group
# list that can't be read, or that lists no step, fails.
set -uo pipefail
cd "$(dirname "$0")/.."
# Each step's make starts afresh: no variable or job slot of a calling make
unset MAKEFLAGS MFLAGS MAKELEVEL

out=build/ci
rm -rf "$out"
mkdir -p "$out" || exit 1

groups=$(make -s --no-print-directory print-ci-groups) || { echo "ci: the group list can't be read"; exit 1; }
steps=$(make -s --no-print-directory print-ci-steps) || { echo "ci: the step list can't be read"; exit 1; }
listed=0
while read -r name threads members; do
  case "$threads" in
    ''|*[!0-9]*) echo "ci: group '$name' has no thread count: '$threads'"; exit 1 ;;
  esac
  [ -n "$members" ] || { echo "ci: group '$name' lists no step"; exit 1; }
  listed=$((listed + $(wc -w <<<"$members")))
done <<<"$groups"
if [ "$listed" -eq 0 ] || [ "$listed" -ne "$(wc -w <<<"$steps")" ]; then
  echo "ci: the groups list $listed steps, the step list $(wc -w <<<"$steps")"
  exit 1
fi

start_all=$SECONDS
while read -r name threads members; do
  (
    for step in $members; do
      start=$SECONDS
      echo "=== $step started at $(date -u +%H:%M:%S) in group $name at $threads threads"
      if make --no-print-directory "$step" THREADS="$threads" >"$out/$step.log" 2>&1; then
        echo "passed $((SECONDS - start))" >"$out/$step.result"
        echo "=== $step passed in $((SECONDS - start)) s"
      else
        echo "FAILED $((SECONDS - start))" >"$out/$step.result"
        echo "=== $step FAILED after $((SECONDS - start)) s"
      fi
    done
  ) &
done <<<"$groups"
wait

passed=0
failed=0
for step in $steps; do
  echo "=== log of $step"
  cat "$out/$step.log" 2>/dev/null || echo "(no log)"
done
for step in $steps; do
  if [ -f "$out/$step.result" ]; then
    read -r verdict seconds <"$out/$step.result"
  else
    verdict=FAILED seconds=0
  fi
  if [ "$verdict" = passed ]; then
    passed=$((passed + 1))
    echo "=== $step passed in $seconds s"
  else
    failed=$((failed + 1))
    echo "=== $step FAILED after $seconds s"
  fi
done
echo "ci: $passed passed, $failed failed, in $((SECONDS - start_all)) s"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
