#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd) || exit 2
build=${1:-}
if [ -z "$build" ]; then
  echo "usage: run.sh <build folder> [task ...]"
  exit 2
fi
shift
tasks=${*:-core_reset any_reset reach}
mkdir -p "$build" || exit 2
build=$(cd "$build" && pwd)

# TOOLS
for tool in sby yosys yosys-abc; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool is not installed"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
if ! yosys -q -p "plugin -i slang" > /dev/null 2>&1; then
  echo "FAIL: the slang plugin of yosys is not installed"
  echo "0 passed, 1 failed"
  exit 1
fi

# TASKS
# Two tasks at a time. The proofs must end in PASS, and the reach task must fail on its own
# assertion, which shows that a refusal can be delivered after a core reset at all.
run_task() {
  task=$1
  start=$(date +%s)
  (cd "$here" && timeout 3600 sby -f -d "$build/$task" refusal_crossing.sby "$task") > "$build/$task.log" 2>&1
  echo $(( $(date +%s) - start )) > "$build/$task.seconds"
}

set -- $tasks
while [ $# -gt 0 ]; do
  run_task "$1" &
  if [ $# -gt 1 ]; then
    run_task "$2" &
    shift
  fi
  shift
  wait
done

passed=0
failed=0
for task in $tasks; do
  log=$build/$task.log
  seconds=$(cat "$build/$task.seconds" 2>/dev/null || echo "?")
  status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$log" | tail -n 1)
  failing=$(sed -n 's/.*failed assertion \([^ ]*\) .*/\1/p' "$log" | head -n 1)
  if [ "$task" = reach ]; then
    if [ "$status" = FAIL ] && [ "$failing" = refusal_crossing.refusal_after_core_reset ]; then
      echo "PASS $task: reached in ${seconds} s"
      passed=$((passed + 1))
    else
      echo "FAIL $task: not reached (${status:-no status}) in ${seconds} s, see $log"
      failed=$((failed + 1))
    fi
    continue
  fi
  if [ "$status" = PASS ]; then
    echo "PASS $task: proved in ${seconds} s"
    passed=$((passed + 1))
    continue
  fi
  echo "FAIL $task: ${status:-no status} after ${seconds} s, see $log"
  failed=$((failed + 1))
  trace=$build/$task/engine_0/trace.vcd
  if [ -n "$failing" ] && [ -f "$trace" ]; then
    echo "  $failing fails; the last steps of $trace:"
    python3 "$here/trace.py" "$trace" 16 | sed 's/^/  /'
  fi
done

echo "$passed passed, $failed failed"
test "$failed" -eq 0
