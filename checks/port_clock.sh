#!/bin/bash
set -uo pipefail

out_dir=$1
mkdir -p "$out_dir"
status=0
figures=()

for corner in slow fast; do
  if [ $corner = slow ]; then libs=$SLOW_LIBS; else libs=$FAST_LIBS; fi
  for mode in func shift; do
    if [ $mode = func ]; then sdc=$SDC_FUNC; else sdc=$SDC_SHIFT; fi
    log=$out_dir/${corner}_$mode.log
    CORNER=$corner MODE=$mode LIBS=$libs SDC=$sdc $PNR_RUN checks/port_clock.tcl >"$log" 2>&1
    run_status=$?
    grep -h '^port-clock' "$log"
    if [ $run_status -ne 0 ]; then
      status=1
      grep -q '^port-clock' "$log" || { echo "port-clock $corner $mode: no result, see $log"; tail -3 "$log"; }
    fi
    figure=$(sed -n "s/^port-clock $corner: [0-9]* port registers, insertion [0-9.]* to \([0-9.]*\) ps, skew \([0-9.]*\) ps (parasitics \(.*\))/$corner skew \2 ps, insertion \1 ps, parasitics \3/p" "$log")
    [ -n "$figure" ] && figures+=("$figure")
  done
done

[ ${#figures[@]} -eq 2 ] || status=1
if [ $status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi
summary=$(printf '%s; ' "${figures[@]}")
echo "port-clock: $verdict, ${summary%; } (targets ${SKEW_PS} ps skew, ${INSERTION_PS} ps insertion)"
exit $status
