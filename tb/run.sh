#!/bin/bash
set -euo pipefail

test_name=${1:?usage: tb/run.sh TEST [PERIOD_NS [SEED]]}
period_ns=${2:-0.709}
seed=${3:-1}
: "${SIM:?SIM is not set; the make include in tools/ sets it}"

build=${TB_BUILD:-build/tb}/$test_name
mkdir -p "$build"
list=$build/files.f

# design files first, then the memory and cell models, then the bench
python3 - "$list" <<'PY'
import json, sys
design = json.load(open("design.json"))
with open(sys.argv[1], "w") as out:
    for name in design["files"]:
        out.write(name + "\n")
PY
ls rtl/models/*.sv >> "$list"
cat tb/files.f >> "$list"

log=$build/run.log
status=0
$SIM "$list" pdu_tb "$seed" +test="$test_name" +period_ns="$period_ns" > "$log" 2>&1 || status=$?

# the simulator may print its own report after the bench's verdict
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -qE '^BENCH (FAIL|ERROR)' "$log"; then
  grep -E '^(BENCH|FIGURE|MEASURE)' "$log" | head -n 40 || true
  echo "test $test_name failed (exit $status), log in $log"
  exit 1
fi
grep -E "FIGURE|MEASURE" "$log" || true
echo "test $test_name passed"
