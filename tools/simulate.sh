#!/bin/bash
# Runs a bench in the four-state simulator, poppy sim, from the SIMULATE variable
# usage: tools/simulate.sh TOP WORK [FILE | include=DIR | +PLUSARG]...
# Exits 1 when the run fails, and 124 at the time-out (SIM_TIMEOUT, seconds).
set -uo pipefail
top=$1
work=$2
shift 2
simulate=${SIMULATE:-poppy sim}

arguments=()
for word in "$@"; do
    case $word in
        include=*) arguments+=(-I "${word#include=}") ;;
        *) arguments+=("$word") ;;
    esac
done

# Netlists run without their timing checks, and the cell models carry none.
mkdir -p "$work"
cd "$work" || exit 1
timeout "${SIM_TIMEOUT:-1800}" $simulate --top "$top" --timescale 1ns/1ps -nospecify \
    --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" --seed 1 "${arguments[@]}"
