#!/usr/bin/env bash
# Usage: tools/simulate.sh TOP CACHE_DIR SOURCES_AND_PLUSARGS...
set -euo pipefail
top=$1
cache=$2
shift 2
exec poppy sim --top "$top" --timescale 1ns/1ps --seed "${SIM_SEED:-1}" --cache "$cache" "$@"
