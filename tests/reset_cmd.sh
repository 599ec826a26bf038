#!/bin/bash
# Runs the test of a core reset against the command register
# (tests/reset_cmd_tb.sv) for each job on standard input, one a line:
#
#   NAME RTL_FOLDER ARGUMENT...
#
# THREADS jobs at a time, each with its log OUT_DIR/NAME.log. RESET_CMD_FILES
# lists the RTL file names in compile order and RESET_CMD_MODELS the SRAM and
# cell models. Prints a line for each job, with its first failure, and then
# "reset-cmd: PASS, N of N runs" or "reset-cmd: FAIL, ...". Exit 0 on a pass
# alone: a run without a result line, or one that ends in an error, fails.
set -uo pipefail

sim=${SIM_CHECK:-tools/sim_check.sh}

if [ "${1:-}" = "--job" ]; then
  out_dir=$2
  name=$3
  rtl_dir=$4
  shift 4
  rtl=()
  for file in $RESET_CMD_FILES; do
    rtl+=("$rtl_dir/$file")
  done
  THREADS=1 $sim reset_cmd_tb --timescale 1ns/1ps $RESET_CMD_MODELS "${rtl[@]}" tests/reset_cmd_tb.sv "$@" \
    > "$out_dir/$name.log" 2>&1
  echo $? > "$out_dir/$name.status"
  exit 0
fi

out_dir=$1
rm -rf "$out_dir"
mkdir -p "$out_dir"
jobs=$(cat)
[ -n "$jobs" ] || { echo "reset-cmd: FAIL, cannot run: no jobs"; exit 1; }
for file in $RESET_CMD_FILES; do
  for rtl_dir in $(echo "$jobs" | awk '{print $2}' | sort -u); do
    [ -f "$rtl_dir/$file" ] || { echo "reset-cmd: FAIL, cannot run: $rtl_dir/$file is missing"; exit 1; }
  done
done

echo "$jobs" | xargs -P "${THREADS:-4}" -L 1 "$0" --job "$out_dir"

runs=0
passed=0
while read -r name rest; do
  [ -n "$name" ] || continue
  runs=$((runs + 1))
  log=$out_dir/$name.log
  status=$(cat "$out_dir/$name.status" 2>/dev/null || echo none)
  result=$(grep -h '^reset-cmd: \(PASS\|FAIL\)' "$log" 2>/dev/null | tail -1)
  first=$(grep -h -m 1 '^reset-cmd: FAIL, ' "$log" 2>/dev/null)
  if [ "$status" = 0 ] && [[ $result == "reset-cmd: PASS"* ]] && [ -z "$first" ]; then
    passed=$((passed + 1))
    echo "reset-cmd: $name ${result#reset-cmd: }"
  else
    echo "reset-cmd: $name FAIL (exit $status), ${first#reset-cmd: FAIL, }"
  fi
  grep -h '^reset-cmd: sweep' "$log" 2>/dev/null | sed "s/^reset-cmd: /reset-cmd: $name /"
done <<< "$jobs"

if [ $runs -gt 0 ] && [ $passed -eq $runs ]; then
  echo "reset-cmd: PASS, $passed of $runs runs"
else
  echo "reset-cmd: FAIL, $passed of $runs runs passed"
  exit 1
fi
