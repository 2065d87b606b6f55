#!/usr/bin/env bash
set -euo pipefail
files=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$files" --top "$top" --seed "$seed" --timescale 1ns/1ps --threads 1 --build-threads 2 "$@"
