#!/bin/sh
# ============================================================================
# simulate.sh : four-state simulation of a bench
# ============================================================================

# Arguments: the bench's module, a file listing the sources, a file listing
# the cell models, then plusargs. The cell models are read as libraries and
# without their specify blocks, so a netlist runs with zero delay.
set -eu
bench=$1
sources=$2
cells=$3
shift 3

: "${SIMULATE:?SIMULATE is not set}"

libraries=""
for model in $(cat "$cells"); do
    libraries="$libraries -v $model"
done

exec $SIMULATE --threads 2 -nospecify $libraries --top "$bench" -f "$sources" "$@"
