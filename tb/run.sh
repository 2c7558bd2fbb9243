#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
build=${BUILD_DIR:-$root/build/tb}
period=${PERIOD_NS:-0.714}
simulator=${1:-}
cd "$root"

runs=(workload dense full_load idle quarter repeat backpressure two_tiles protocol reset_core reset_fab
  reset_both)
if [[ -n ${RUNS:-} ]]; then
  read -r -d '' -a runs <<< "$RUNS" || true
fi

# SOURCES
# DUT_FILES replaces the design's files, for example with a port-only model.
if [[ -n ${DUT_FILES:-} ]]; then
  read -r -d '' -a design <<< "$DUT_FILES" || true
else
  design=(rtl/ope_pkg.sv)
  for file in rtl/*_pkg.sv rtl/*.sv rtl/models/*.sv; do
    [[ " ${design[*]} " == *" $file "* ]] || design+=("$file")
  done
fi
sources=("${design[@]}" tb/ope_tb.sv)

rm -rf "$build"
mkdir -p "$build"
status=0

# KIT CELLS
# The design instantiates a clock gate and a reset flop of the kit. The
# simulator takes the kit's own models. Verilator evaluates the kit's
# sequential primitives as combinational logic, which lets a synchronizer
# release one edge early, so it takes the behavioural models under tb/models.
cell_models=(tb/models/*.sv)

# A run passes on a clean exit, no failure line and BENCH PASS as its last
# line. Verilator's closing report lines start with "- " and are skipped.
check_run() {
  local name=$1 log=$2 code=$3 seconds=$4 last
  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  if [[ $code -eq 0 && $last == "BENCH PASS" ]] && ! grep -qE 'BENCH FAIL|%Error' "$log"; then
    printf 'PASS %-13s %6.1f s\n' "$name" "$seconds"
  else
    printf 'FAIL %-13s %6.1f s  (see %s)\n' "$name" "$seconds" "$log"
    grep -m 4 -E 'BENCH ERROR|%Error' "$log" || tail -n 4 "$log"
    status=1
  fi
}

timed() {
  local start end
  start=$(date +%s.%N)
  "$@"
  local code=$?
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  return $code
}

# RANDOM START
# START_SEEDS="1 2 3" starts every flip-flop and memory at random values. The
# RTL's own assertions stay on: each starts once its module has seen a reset.
build_options=()
run_options=()
if [[ -n ${START_SEEDS:-} ]]; then
  build_options=(--x-initial unique --x-assign unique)
fi

# VERILATOR
if [[ -z $simulator ]]; then
  if ! timed verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
      "${build_options[@]}" \
      "${cell_models[@]}" "${sources[@]}" --top-module ope_tb -Mdir "$build/verilator" -o ope_tb \
      > "$build/build.log" 2>&1; then
    echo "FAIL build (see $build/build.log)"
    grep -m 5 '%Error' "$build/build.log"
    exit 1
  fi
  printf 'built in %.1f s\n' "$seconds"
  for seed in ${START_SEEDS:-none}; do
    if [[ $seed != none ]]; then
      run_options=(+verilator+rand+reset+2 "+verilator+seed+$seed" "+seed=$seed")
    fi
    for name in "${runs[@]}"; do
      log=$build/$name${seed/none/}.log
      timed "$build/verilator/ope_tb" "${run_options[@]}" "+test=$name" "+period_ns=$period" > "$log" 2>&1
      check_run "$name${seed/none/}" "$log" $? "$seconds"
    done
  done
  exit $status
fi

# SIMULATOR
# The simulator's command comes from its hook in tools/. Each run compiles the
# design again, from a cache shared by the runs.
kit_cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for name in "${runs[@]}"; do
  log=$build/$name.log
  timed tools/simulate.sh ope_tb "$build/simulator" "$kit_cells" "${sources[@]}" \
    "+test=$name" "+period_ns=$period" > "$log" 2>&1
  check_run "$name" "$log" $? "$seconds"
done
exit $status
