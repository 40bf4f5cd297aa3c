#!/bin/bash
# Scan shift simulation in Poppy, called by scripts/scan_shift.py as: scan_sim.sh WORK TOP FILE...
set -u
work=$1
top=$2
shift 2
cd "$work" || exit 2

# Zero-delay cells: the kit's specify blocks hold only placeholder delays and checks
exec poppy sim --top "$top" -nospecify --threads 2 --build-threads 2 --timescale 1ns/1ps "$@"
