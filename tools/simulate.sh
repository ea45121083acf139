#!/bin/bash
# usage: tools/simulate.sh rtl|netlist TOP SEED FILELIST
set -u -o pipefail

kind=$1
top=$2
seed=$3
list=$4

options=(--timescale 1ns/1ps --top "$top" --seed "$seed" --threads 1 --build-threads 2)
if [ "$kind" = netlist ]; then
  options+=(-nospecify)
fi

exec poppy sim -f "$list" "${options[@]}"
