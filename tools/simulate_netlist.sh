#!/bin/sh
set -e
listing=$1
top=$2
activity=$3
scope=$4
from_ps=$5
shift 5

# ACTIVITY RECORD
# A dash for the record file runs without one
record=""
if [ "$activity" != "-" ]; then
  record="--activity $activity --activity-scope $scope --activity-from $from_ps"
fi

# Flops of the cell models start from a seeded random state, so that
# registers that no reset reaches hold a value, as in silicon, and are not
# unknown for the whole run
exec poppy sim -f "$listing" --top "$top" --timescale 1ns/1ps --seed 1 -nospecify -initreg random:1 \
  --threads 4 $record "$@"
