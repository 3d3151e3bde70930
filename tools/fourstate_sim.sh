#!/bin/sh
# ============================================================================
# fourstate_sim.sh  Four-state simulation hook for the check scripts
# ============================================================================

# Arguments: bench top, seed, file list. Registers start unknown.
top=$1
seed=$2
files=$3

exec poppy sim -f "$files" --top "$top" --seed "$seed" --threads 2 --build-threads 2 -nospecify
