#!/bin/sh
output=$("$@" 2>&1)
status=$?
printf '%s\n' "$output"
last=$(printf '%s\n' "$output" | tail -n 1)

# Exit status 1 with a last line of FAIL is a verdict; 2 means the check could not run at all.
if [ "$status" -eq 1 ] && [ "$last" = "FAIL" ]; then
  echo "bad input caught"
  exit 0
fi
echo "bad input not caught: exit status $status, last line '$last'"
exit 1
