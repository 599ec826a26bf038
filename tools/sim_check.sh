#!/bin/bash
set -euo pipefail

# Four-state run of one testbench top. Specify blocks are left out, because the
# kit's cell models carry zero delays there and only add timing-check noise.
top=$1
shift
exec poppy sim --top "$top" -nospecify --threads "${THREADS:-4}" "$@"
