#!/bin/bash
# The ECO count on DEF pairs written by tests/cases/eco_count/make_defs.py:
# an edit within the limit passes with the expected counts, and 300 moved
# cells or a start cut off inside its components fail.
set -u
folder=${1:-build/test-eco-count}
rm -rf "$folder"
python3 tests/cases/eco_count/make_defs.py "$folder" || exit 1
status=0

if python3 scripts/eco_count.py "$folder/start.def" "$folder/within.def" > "$folder/within.log"; then
  for expected in "added *5$" "removed *3$" "resized *2$" "moved *10$" "spares rewired *1$" \
    "added, moved and resized: 17 "; do
    if ! grep -q "^$expected" "$folder/within.log"; then
      echo "test-eco-count: FAIL, the edit within the limit does not read '$expected'"
      status=1
    fi
  done
else
  echo "test-eco-count: FAIL, the edit within the limit failed"
  status=1
fi

if python3 scripts/eco_count.py "$folder/start.def" "$folder/moved.def" > "$folder/moved.log"; then
  echo "test-eco-count: FAIL, 300 moved cells passed"
  status=1
elif ! grep -q "^moved *300$" "$folder/moved.log"; then
  echo "test-eco-count: FAIL, 300 moved cells failed for another reason"
  status=1
fi

if python3 scripts/eco_count.py "$folder/cut.def" "$folder/within.def" > "$folder/cut.log"; then
  echo "test-eco-count: FAIL, a start cut off in its components passed"
  status=1
fi

cat "$folder/moved.log"
if [ $status = 0 ]; then
  echo "test-eco-count: PASS"
fi
exit $status
