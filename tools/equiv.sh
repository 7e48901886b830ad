#!/bin/sh
# Proves a level's placed netlist equal to its RTL: equiv.sh LEVEL NETLIST OUT_DIR FILE_LIST HINTS [BLACKBOX ...],
# with the clock ports in CLOCK_PORTS, the resets in RESET_PORTS, the macros' Liberty in MACRO_LIBS and an
# optional time limit in WALL_SECONDS.
set -eu

if [ $# -lt 5 ]; then
  echo "usage: equiv.sh LEVEL NETLIST OUT_DIR FILE_LIST HINTS [BLACKBOX ...]" >&2
  exit 2
fi
level=$1
netlist=$2
out_dir=$3
file_list=$4
hints=$(realpath "$5")
shift 5

# The checker refuses inputs in its working folder and paths through links, so it runs in the
# real output folder with its inputs one folder below.
mkdir -p "$out_dir/inputs"
work=$(realpath "$out_dir")
rm -f "$work/report.json" "$work/equiv.log"

# The scan outputs exist only in the netlist: they leave the reference and become plain wires
# in a copy of the netlist, and scan_en and test_mode are held low.
blackboxes=""
for module in "$@"; do
  blackboxes="$blackboxes --blackbox $module"
done
kit_cells=""
for group in AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz \
             SEQ_RVT_SS_nldm_220123.lib; do
  kit_cells="$kit_cells --lib $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_$group"
done
for macro_lib in ${MACRO_LIBS:-}; do
  kit_cells="$kit_cells --lib $macro_lib"
done
if ! gatesyn ref --top "$level" --remove-port scan_out $blackboxes $kit_cells -o "$work/inputs/reference.v" \
    --findings "$work/findings.txt" $(cat "$file_list") > "$work/reference.log" 2>&1; then
  tail -n 5 "$work/reference.log"
  exit 1
fi
python3 - "$netlist" "$work/inputs/netlist.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,\s*", "", text[:header_end], count=1)
body = re.sub(r"^ output (\[\d+:0\]) scan_out;", r" wire \1 scan_out;", text[header_end:], count=1, flags=re.M)
open(sys.argv[2], "w").write(header + body)
PYTHON

libraries=""
for vt in RVT LVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
               SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    libraries="$libraries'$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_$group', "
  done
done
for macro_lib in ${MACRO_LIBS:-}; do
  libraries="$libraries'$macro_lib', "
done
clocks=$(printf "'%s', " $CLOCK_PORTS)
clocks=${clocks%, }

sed -e "s|@REFERENCE@|inputs/reference.v|g; s|@NETLIST@|inputs/netlist.v|g; s|@TOP@|$level|g" \
    -e "s|\[@LIBERTY@\]|[${libraries%, }]|; s|\[@CLOCKS@\]|[$clocks]|; s|\['@HINTS@'\]|['$hints']|" \
    -e "s|@THREADS@|${THREADS:-4}|; s|@REPORT@|report.json|; s|@LOG@|equiv.log|" tools/equiv.job.in > "$work/job.yaml"

if [ -n "${WALL_SECONDS:-}" ]; then
  sed -i "s/^budget_wall_s: .*/budget_wall_s: $WALL_SECONDS/" "$work/job.yaml"
fi

# Naming the resets lets the proof start both designs from their reset state, which a top whose
# registers reset synchronously needs.
if [ -n "${RESET_PORTS:-}" ]; then
  resets=$(printf "%s: 0, " $RESET_PORTS)
  printf 'reset: {%s}\nreset_cycles: 16\n' "${resets%, }" >> "$work/job.yaml"
fi

# Only exit 0 is a proof; an undecided point ends with another status.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E "Verdict" run.log || tail -n 5 run.log
exit $status
