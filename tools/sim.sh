#!/usr/bin/env bash
# ==============================================================================
# sim.sh : one run of the simulator
# ==============================================================================
# Usage: sim.sh TOP SEED THREADS [sources, file lists, defines and plusargs]
# SIM_PARAMS may hold NAME=VALUE overrides of the top's parameters.
set -eo pipefail

top=$1
seed=$2
threads=$3
shift 3

params=()
for param in ${SIM_PARAMS:-}; do
  params+=(-G "$param")
done

exec ${SIM:-poppy sim} "$@" "${params[@]}" --top "$top" --seed "$seed" --threads "$threads"
