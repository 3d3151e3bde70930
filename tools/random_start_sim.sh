#!/bin/sh
# ============================================================================
# random_start_sim.sh  Simulation hook with one module starting at random
# ============================================================================

# Arguments: bench top, module whose registers start at random, seed, file
# list, then the plusargs of the run.
top=$1
part=$2
seed=$3
files=$4
shift 4

exec poppy sim -f "$files" --top "$top" --seed "$seed" --two-state="random:$seed" --two-state-module "$part" \
    --timescale 1ns/1ps --threads 1 --build-threads 2 "$@"
