#!/bin/bash
set -euo pipefail

# Four-state run of one testbench top, or of several given as a comma list.
# Specify blocks are left out, because the kit's cell models carry zero delays
# there and only add timing-check noise.
tops=()
for top in ${1//,/ }; do
  tops+=(--top "$top")
done
shift
exec poppy sim "${tops[@]}" -nospecify --threads "${THREADS:-4}" "$@"
