#!/bin/sh
# Runs the synthesis script for one level and fails on constraints that it could not apply.
set -eu

mkdir -p "$OUT_DIR"
rm -f "$OUT_DIR/synth.v" "$OUT_DIR/units.v" "$OUT_DIR/counts.txt"

if ! gatesyn --run-record "$OUT_DIR/run.json" tools/synth.tcl > "$OUT_DIR/synth.log" 2>&1; then
  tail -n 20 "$OUT_DIR/synth.log"
  echo "synthesis of $LEVEL failed, see $OUT_DIR/synth.log"
  exit 1
fi

# A constraint that failed or matched nothing (SDC-002), or flops that no clock reaches (SDC-003),
# leave paths untimed, so the netlist does not count.
if grep -E '\[(SDC-002|SDC-003)\]' "$OUT_DIR/synth.log"; then
  echo "synthesis of $LEVEL read its constraints with errors, see $OUT_DIR/synth.log"
  exit 1
fi

# The tool's own estimate of cells and slack, after layout repair, joins the counts.
grep -E '\[FLOW-040\]' "$OUT_DIR/synth.log" | sed 's/^Note: \[FLOW-040\] /estimate /' >> "$OUT_DIR/counts.txt"
grep -E '\[PROOF-001\]' "$OUT_DIR/synth.log" || true
cat "$OUT_DIR/counts.txt"
