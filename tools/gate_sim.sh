#!/usr/bin/env bash
# Gate-level simulation
set -euo pipefail

top=$1
files=$2
threads=${3:-4}

# Run without the cell models' timing, from every register unknown
# The simulator runs in four states unless told otherwise, and -nospecify turns
# off the models' zero-delay paths and checks, which no SDF fills in here.
exec "${POPPY:-poppy}" sim -nospecify --threads "$threads" --build-threads "$threads" \
  --top "$top" -f "$files"
