#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd) || exit 2
seed=${1:-1}

if [ -z "${SIM:-}" ]; then
  echo "FAIL: SIM does not name the simulator"
  exit 2
fi

# SIM may hold a command and its subcommand, so it is split on purpose.
output=$(cd "$root" && timeout 900 $SIM -f tests/unit/crc/files.f --top tb_crc --seed "$seed" 2>&1)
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
