#!/bin/sh
# Simulator run for the test scripts
set -eu

if [ $# -lt 3 ]; then
  echo "usage: simulate.sh rtl|gates TOP FILE... [+PLUSARG...]" >&2
  exit 2
fi
mode=$1
top=$2
shift 2

# Leave out the cells' specify blocks in gate-level runs, so that every cell switches without delay
case $mode in
  rtl) timing= ;;
  gates) timing=-nospecify ;;
  *) echo "simulate.sh: mode must be rtl or gates, not $mode" >&2; exit 2 ;;
esac

threads=${SIM_THREADS:-4}
exec poppy sim --threads "$threads" --build-threads "$threads" --seed "${SIM_SEED:-1}" \
  --timescale 1ns/1ps $timing --top "$top" "$@"
