#!/bin/sh
# usage: simulate.sh FILELIST TOP LOG [PLUSARGS]
# four states from X with the timing of the cell models off, and the simulator's exit code
set -u
files=$1
top=$2
log=$3
shift 3
exec poppy sim -f "$files" --top "$top" --seed 1 -nospecify --threads 4 --build-threads 4 "$@" > "$log" 2>&1
