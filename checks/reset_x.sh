#!/bin/bash
set -uo pipefail

out_dir=$1
rtl_files=$2
netlist=$3
model_files=$4
sim=${SIM_CHECK:-tools/sim_check.sh}
mkdir -p "$out_dir"

run() {
  local name=$1
  shift
  $sim reset_x_tb "$@" $model_files checks/reset_x_tb.sv >"$out_dir/$name.log" 2>&1
  local status=$?
  local line
  line=$(grep -E '^reset-x: (PASS|FAIL)' "$out_dir/$name.log" | tail -1)
  if [ $status -ne 0 ] || [ -z "$line" ] || [[ $line != "reset-x: PASS"* ]]; then
    echo "${line:-reset-x: FAIL, no result (exit $status)}" | sed "s/^reset-x: /$name /"
    return 1
  fi
  echo "$line" | sed "s/^reset-x: /$name /"
}

# RTL, THEN THE NETLIST
missing=0
for file in $rtl_files $netlist; do
  [ -f "$file" ] || { echo "reset-x: FAIL, cannot run: $file is missing"; missing=1; }
done
[ $missing -eq 0 ] || exit 1

rtl=$(run rtl $rtl_files)
rtl_status=$?
gate=$(run netlist "$netlist")
gate_status=$?

if [ $rtl_status -eq 0 ] && [ $gate_status -eq 0 ]; then
  verdict=PASS
else
  verdict=FAIL
fi
echo "reset-x: $verdict ($rtl; $gate, $netlist)"
grep -h '^reset-x: unknown' "$out_dir/rtl.log" "$out_dir/netlist.log" | head -4
[ $verdict = PASS ]
