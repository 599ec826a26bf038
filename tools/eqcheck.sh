#!/bin/bash
set -euo pipefail

top=$1
work=$2
threads=$3
netlist=${4:-}

if [ -z "$netlist" ] || [ ! -f "$netlist" ]; then
  echo "eqcheck: no netlist to prove ('$netlist')" >&2
  exit 1
fi
: "${LIBS:?eqcheck: LIBS is not set}"
# The golden is the RTL, with the synthesis stages as hints, or a reference
# netlist given in GOLDEN_NETLIST, compared without hints.
golden_netlist=${GOLDEN_NETLIST:-}
if [ -z "$golden_netlist" ]; then
  : "${RTL_FILES:?eqcheck: RTL_FILES is not set}"
  : "${STAGES:?eqcheck: STAGES is not set}"
elif [ ! -f "$golden_netlist" ]; then
  echo "eqcheck: no reference netlist ('$golden_netlist')" >&2
  exit 1
fi

# The checker refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the resolved folder with its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/verdict"
mkdir -p "$work/in"

# REFERENCE
# Scan outputs exist only in the stitched netlist, so they leave both sides.
if [ -z "$golden_netlist" ]; then
  gatesyn ref --top "$top" $(printf -- '--lib %s ' $LIBS) --remove-port scan_out \
    --threads "$threads" -o "$work/in/ref.v" $RTL_FILES
  golden="['in/ref.v', 'in/ref.v.boxes']"
  boxes=", 'in/ref.v.boxes'"
  hints="hints: ['in/stages']"
else
  python3 tools/netlist_for_eqcheck.py "$golden_netlist" "$work/in/ref.v" scan_out
  golden="['in/ref.v']"
  boxes=""
  hints=""
fi

# CANDIDATE
python3 tools/netlist_for_eqcheck.py "$netlist" "$work/in/net.v" scan_out
if [ -z "$golden_netlist" ]; then
  cp -r "$STAGES" "$work/in/stages"
fi

# JOB
# GATES_AS_ENABLES=1 lets a library clock gate of the netlist stand for an
# enable of the reference, for RTL that gates registers that the reference's
# RTL writes with an enable alone. The pass line then names the key.
liberty=$(for lib in $LIBS; do printf "'%s', " "$lib"; done)
gates=""
if [ "${GATES_AS_ENABLES:-0}" = 1 ]; then
  gates="clock_gates: as_enables"
fi
cat > "$work/job.yaml" <<EOF
input_paths:
  - $golden
  - ['in/net.v'$boxes]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
$hints
$gates
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: 1800
EOF

# PROOF
# Only exit 0 is a proof. A run that gives no answer (2) fails as well. The
# verdict file tells a proved difference from every other failure.
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo equivalent > verdict ;;
  1) echo different > verdict ;;
  2) echo undecided > verdict ;;
  *) echo "not run (exit $status)" > verdict ;;
esac
if [ "$status" -ne 0 ]; then
  echo "eqcheck: FAIL (exit $status), see $work/eqcheck.log" >&2
  exit 1
fi
echo "eqcheck: PASS, $netlist equals ${golden_netlist:-the RTL of $top}"
