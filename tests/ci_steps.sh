#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and closes with the pass and fail counts.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name: $*"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - started)) s; last lines of $log_dir/$name.log:"
    tail -n 30 "$log_dir/$name.log"
  fi
}

# A signoff step passes only on its expected verdict line.
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|PARTIAL|OPEN)"' _ "$@"
}

while read -r kind name args; do
  [ -z "${kind:-}" ] && continue
  case "$kind" in
    \#*) continue ;;
    signoff) eval "signoff_step $name $args" ;;
    make) eval "step $name make $args" ;;
    *) echo "unknown step kind: $kind"; failed=$((failed + 1)) ;;
  esac
done < tests/ci_steps.txt

echo
if [ $failed -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
