#!/bin/sh
set -eu

if [ $# -lt 5 ]; then
  echo "usage: equiv.sh LEVEL NETLIST OUT_DIR FILE_LIST HINTS [BLACKBOX ...]" >&2
  exit 2
fi
level=$1
netlist=$(realpath "$2")
out_dir=$3
file_list=$4
hints=$(realpath "$5")
shift 5
blackboxes="$*"
helper="python3 $(dirname "$0")/equiv_netlist.py"
template=$(realpath "$(dirname "$0")/equiv.job.in")
wall=${WALL_SECONDS:-900}

# The checker refuses inputs in its working folder and paths through links, so each job runs in
# a real folder of its own with its inputs one folder below.
mkdir -p "$out_dir"
out_dir=$(realpath "$out_dir")
rm -f "$out_dir/report.json"

# LIBRARIES
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
reference_libs=""
for group in AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz \
             SEQ_RVT_SS_nldm_220123.lib; do
  reference_libs="$reference_libs --lib $kit/asap7sc7p5t_$group"
done
for macro_lib in ${MACRO_LIBS:-}; do
  reference_libs="$reference_libs --lib $macro_lib"
done

liberty=""
for vt in RVT LVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
               SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    liberty="$liberty'$kit/asap7sc7p5t_$group', "
  done
done
for macro_lib in ${MACRO_LIBS:-}; do
  liberty="$liberty'$macro_lib', "
done
liberty=${liberty%, }

# reference DIR TOP FILE... writes DIR/inputs/reference.v from the RTL, with the black boxes of
# BOXES and the scan outputs removed where the top has them.
reference() {
  work=$1
  top=$2
  shift 2
  mkdir -p "$work/inputs"
  boxes=""
  for module in $BOXES; do
    boxes="$boxes --blackbox $module"
  done
  top_file=$(grep -l "^module $top\b" "$@" | head -n 1)
  if [ -z "$top_file" ]; then
    echo "equiv: no file of the list holds module $top"
    return 1
  fi
  removed=""
  if grep -qE "^\s*output\s.*\bscan_out\b" "$top_file"; then
    removed="--remove-port scan_out"
  fi
  if ! gatesyn ref --top "$top" $removed $boxes $reference_libs -o "$work/inputs/reference.v" \
      --findings "$work/findings.txt" "$@" > "$work/reference.log" 2>&1; then
    tail -n 5 "$work/reference.log"
    echo "equiv: no reference for $top, see $work/reference.log"
    return 1
  fi
}

# prove DIR TOP GOLDEN CANDIDATE CLOCKS KEYS runs one job with the keys of its claim and prints its
# verdict. Only exit 0 is a proof; an undecided point ends with another status.
prove() {
  work=$1
  clocks=$(printf "'%s', " $5)
  sed -e "s|@GOLDEN@|$3|; s|@CANDIDATE@|$4|; s|@TOP@|$2|g; s|@LIBERTY@|$liberty|" \
      -e "s|@CLOCKS@|${clocks%, }|; s|@THREADS@|${THREADS:-4}|; s|@WALL@|$wall|" "$template" > "$work/job.yaml"
  printf '%s\n' "$6" >> "$work/job.yaml"
  rm -f "$work/report.json"
  status=0
  (cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
  verdict=$(grep -h "Verdict" "$work/run.log" | sed 's/^.*\] //' | cut -c1-300)
  echo "equiv: $(basename "$work"): ${verdict:-no verdict, see $work/run.log} ($status)"
  return $status
}

level_keys="constants: {scan_en: 0, test_mode: 0}"
rtl_files=$(cat "$file_list")

# ONE JOB
# The slice is proved whole, from the stages of its synthesis, with its registers free.
if [ -z "${BOXED_UNITS:-}" ]; then
  BOXES=$blackboxes
  reference "$out_dir" "$level" $rtl_files
  $helper scan-out "$netlist" "$out_dir/inputs/netlist.v" "$level"
  prove "$out_dir" "$level" "'inputs/reference.v', 'inputs/reference.v.boxes'" \
    "'inputs/netlist.v', 'inputs/reference.v.boxes'" "$CLOCK_PORTS" \
    "$level_keys
mode: replace
golden_x: free
coarse_cells: true
hints: ['$hints']"
  exit 0
fi

# UNITS
# The top runs in jobs of three kinds: groups of its boxed units against their RTL, the rest of the
# top with those units as boxes of the netlist's ports, and the netlist of the units against the
# placed netlist. Together they cover every register and output of the placed top.
# In the first two kinds the registers are free, and the search pairs them by name. Where the RTL
# holds an x (the event queue reads past its last entry), that x may take any value.
unit_keys() {
  golden_x=free
  if grep -q "^x " "$1/findings.txt"; then
    golden_x=dont_care
  fi
  printf 'mode: replace\ngolden_x: %s\nclock_gates: as_enables\ncoarse_cells: true\n' $golden_x
}

units=$(realpath "${UNIT_NETLIST:?UNIT_NETLIST names the netlist that keeps the units as modules}")
test -s "$units" || { echo "equiv: no unit netlist $units; synthesis writes it beside synth.v"; exit 1; }
for entry in $BOXED_UNITS; do
  case $entry in
    ?*/?*:?*:?*) ;;
    *) echo "equiv: $entry is not JOB/MODULE:INSTANCES:CLOCKS"; exit 1 ;;
  esac
done
all_units=$(printf '%s\n' $BOXED_UNITS | sed 's|^[^/]*/||')
failed=""
glue_files=$rtl_files
glue_boxes=$blackboxes
glue_candidate=$units
summary=""

# Each unit is cut from the netlist at every instance that the list names. Its job proves each
# module that synthesis wrote for the unit once, inside one wrapper for all units of the job.
for name in $(printf '%s\n' $BOXED_UNITS | sed 's|/.*||' | awk '!seen[$0]++'); do
  job=$out_dir/$name
  rm -rf "$job"
  entries=$(printf '%s\n' $BOXED_UNITS | sed -n "s|^$name/||p")
  for entry in $entries; do
    unit=${entry%%:*}
    rest=${entry#*:}
    instances=${rest%%:*}
    BOXES=""
    reference "$job/$unit" "$unit" $rtl_files
    $helper unit "$units" "$level" "$unit" "$instances" "$job/$unit/inputs/reference.v" "$job/$unit" "$glue_candidate" \
      > "$job/$unit/cut.log"

    unit_file=$(grep -l "^module $unit\b" $rtl_files | head -n 1)
    glue_files=$(printf '%s\n' $glue_files | grep -vx "$unit_file"; printf '%s\n' "$job/$unit/${unit}_adapter.v" "$job/$unit/${unit}_box.v")
    glue_boxes="$glue_boxes ${unit}_cells"
    glue_candidate=$job/$unit/glue.v
  done

  $helper bundle "$level" "$job" $entries > "$job/bundle.log"
  BOXES=""
  reference "$job" "${level}_units" $rtl_files "$job/${level}_units.v"
  $helper names "$job/inputs/reference.v" "$job/inputs/golden.v" \
    "$job/candidate.v" "$job/inputs/netlist.v" "${level}_units" > "$job/names.log"
  prove "$job" "${level}_units" "'inputs/golden.v'" "'inputs/netlist.v'" "$(cat "$job/clocks.txt")" \
    "$(unit_keys "$job")" || failed="$failed $name"
  summary="$summary $job"
done

# GLUE
work=$out_dir/glue
BOXES=$glue_boxes
reference "$work" "$level" $glue_files
$helper scan-out "$glue_candidate" "$work/candidate.v" "$level"
$helper boxes "$work/inputs/reference.v" "$work/candidate.v" $all_units > "$work/boxes.log"
$helper names "$work/inputs/reference.v" "$work/inputs/golden.v" \
  "$work/candidate.v" "$work/inputs/netlist.v" "$level" > "$work/names.log"
prove "$work" "$level" "'inputs/golden.v', 'inputs/reference.v.boxes'" "'inputs/netlist.v', 'inputs/reference.v.boxes'" \
  "$CLOCK_PORTS" "$level_keys
$(unit_keys "$work")" || failed="$failed glue"
summary="$summary $work"

# PLACED NETLIST
# The placed netlist keeps every register and instance name of the unit netlist, so the two are
# compared register by register; the units are flattened and only the slices stay boxes.
work=$out_dir/placed
mkdir -p "$work/inputs"
$helper scan-out "$units" "$work/inputs/units.v" "$level"
$helper scan-out "$netlist" "$work/inputs/netlist.v" "$level"
cp "$out_dir/glue/inputs/reference.v.boxes" "$work/inputs/boxes.v"
prove "$work" "$level" "'inputs/units.v', 'inputs/boxes.v'" "'inputs/netlist.v', 'inputs/boxes.v'" "$CLOCK_PORTS" \
  "$level_keys
mode: strict" || failed="$failed placed"
summary="$summary $work"

if [ -n "$failed" ]; then
  echo "equiv: $level has no proof, failed:$failed"
  exit 1
fi

# The level's report lists each job's own report, written only when all of them passed.
python3 - "$out_dir/report.json" $summary <<'PYTHON'
import json
import os
import sys
jobs = []
for work in sys.argv[2:]:
    report = json.load(open(os.path.join(work, 'report.json')))
    jobs.append({'job': os.path.basename(work), 'verdict': report['verdict'], 'claim': report['claim'],
                 'wall_s': report['resources']['wall_s'], 'report': os.path.join(work, 'report.json')})
    if report['verdict'] != 'EQUIVALENT':
        sys.exit('equiv: %s ended %s' % (work, report['verdict']))
json.dump({'verdict': 'EQUIVALENT', 'jobs': jobs}, open(sys.argv[1], 'w'), indent=1)
PYTHON
