#!/bin/sh
# Four-state simulation of a testbench: simulate.sh FILE_LIST TOP [PLUSARGS...]
set -e
listing=$1
top=$2
shift 2
exec poppy sim -f "$listing" --top "$top" --timescale 1ns/1ps --seed 1 "$@"
