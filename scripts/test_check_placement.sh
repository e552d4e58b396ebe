#!/usr/bin/env bash
# The placement check on a small layout that meets the rules and on a copy with known faults
set -u
cd "$(dirname "$0")/.."
cases=tests/cases
passed=0
failed=0

run_case() {
  python3 scripts/check_placement.py --rules "$cases/$1/rules.json" \
    --config "$cases/$1/config.mk" --def "$cases/$1/placed.def"
}

if run_case placement_good > /tmp/check_placement_good.$$ 2>&1; then
  passed=$((passed + 1))
  echo "ok: placement_good passes"
else
  failed=$((failed + 1))
  echo "not ok: placement_good fails"
  cat /tmp/check_placement_good.$$
fi

run_case placement_bad > /tmp/check_placement_bad.$$ 2>&1
status=$?
missing=""
for check in flow_settings macros halos pins scan_chains; do
  grep -q "^FAIL  $check:" /tmp/check_placement_bad.$$ || missing="$missing $check"
done
if [ "$status" -eq 1 ] && [ -z "$missing" ]; then
  passed=$((passed + 1))
  echo "ok: placement_bad fails on flow_settings, macros, halos, pins and scan_chains"
else
  failed=$((failed + 1))
  echo "not ok: placement_bad exit $status, not failed:$missing"
  cat /tmp/check_placement_bad.$$
fi

rm -f /tmp/check_placement_good.$$ /tmp/check_placement_bad.$$
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
