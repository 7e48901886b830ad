#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd) || exit 2
seed=${1:-1}

if [ -z "${SIM:-}" ]; then
  echo "FAIL: SIM does not name the simulator"
  exit 2
fi

output=$(cd "$root" && timeout 900 $SIM tests/unit/crc/files.f tb_crc "$seed" 2>&1)
status=$?
printf '%s\n' "$output"

if [ "$status" -ne 0 ]; then
  echo "FAIL: simulator exit status $status"
  exit 1
fi
if ! printf '%s\n' "$output" | grep -qx 'PASS'; then
  echo "FAIL: the bench printed no PASS"
  exit 1
fi
if printf '%s\n' "$output" | grep -q 'FAIL'; then
  echo "FAIL: the bench reported a failure"
  exit 1
fi
