#!/usr/bin/env bash
# Cases of scripts/core_electrical.py: pad pins alone pass, a core pin fails, no reports fail
set -u
cd "$(dirname "$0")/../.."
cases=tests/cases/core_electrical
passed=0
failed=0
expect() {
  local name=$1 wanted=$2
  python3 scripts/core_electrical.py "$cases/$name" > /dev/null 2>&1
  local code=$?
  if [ "$code" -eq "$wanted" ]; then
    echo "ok: $name: exit $code"
    passed=$((passed + 1))
  else
    echo "FAIL: $name: exit $code, wanted $wanted"
    failed=$((failed + 1))
  fi
}
expect clean 0
expect core_miss 1
expect absent 2
echo "core_electrical: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
