#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/primitives}
bench=${BENCH:-$here/primitives_tb.sv}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

if [[ ! -f $cells ]]; then
  echo "missing PDK cell models: $cells" >&2
  exit 1
fi

sources=(
  "$root/rtl/ope_clock_gate.sv"
  "$root/rtl/ope_sync.sv"
  "$root/rtl/ope_reset_sync.sv"
  "$root/rtl/ope_sram_bank.sv"
  "$root/rtl/ope_sram_stage.sv"
  "$root/rtl/models/fakeregfile_128x64.sv"
  "$root/rtl/models/fakeram_256x128.sv"
)

rm -rf "$build"
mkdir -p "$build"
status=0

# Run one simulation and require both a clean exit and the pass line.
run_step() {
  local name=$1
  shift
  if "$@" > "$build/$name.log" 2>&1 && grep -qx "BENCH PASS" "$build/$name.log"; then
    echo "PASS $name"
  else
    echo "FAIL $name (see $build/$name.log)"
    grep -E "FAIL|Error|error" "$build/$name.log" | head -20 || true
    status=1
  fi
}

# LINT
# The PDK cell models are waived because their warnings are not ours. Their
# specify blocks warn while parsing, before the waiver applies, so that one
# warning is also turned off by name.
cat > "$build/waivers.vlt" <<VLT
\`verilator_config
lint_off -file "$cells"
VLT
for top in ope_clock_gate ope_sync ope_reset_sync ope_sram_bank ope_sram_stage fakeregfile_128x64 fakeram_256x128; do
  if verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps "$build/waivers.vlt" \
      "${sources[@]}" "$cells" --top-module "$top" > "$build/lint_$top.log" 2>&1; then
    echo "PASS lint $top"
  else
    echo "FAIL lint $top (see $build/lint_$top.log)"
    status=1
  fi
done

# VERILATOR
# Verilator schedules the PDK's sequential UDPs as combinational logic, so the
# second flop of a chain can take the new output of the first at the same edge
# (the reset synchronizer then releases after one edge). The Verilator run
# therefore takes the behavioural models of the two cells under tb/models.
if verilator --binary --timing --timescale 1ns/1ps -j 4 \
    "${sources[@]}" "$root/tb/models/ICGx1_ASAP7_75t_R.sv" "$root/tb/models/DFFASRHQNx1_ASAP7_75t_R.sv" "$bench" --top-module primitives_tb \
    -Mdir "$build/verilator" -o primitives_tb > "$build/verilator_build.log" 2>&1; then
  run_step verilator "$build/verilator/primitives_tb"
else
  echo "FAIL verilator build (see $build/verilator_build.log)"
  status=1
fi

# SIMULATOR
run_step simulator "$root/tools/simulate.sh" primitives_tb "$build/simulator" \
  "${sources[@]}" "$cells" "$bench"

exit $status
