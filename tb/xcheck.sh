#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
level=${1:-}
shift || true
cd "$root"

case $level in
  part) design=designs/ope_part.json; bench=xcheck_part_tb ;;
  top) design=design.json; bench=xcheck_top_tb ;;
  *) echo "usage: tb/xcheck.sh part|top [FILE...]" >&2; exit 2 ;;
esac
build=${BUILD_DIR:-$root/build/xcheck}/$level
cycles=${XCHECK_CYCLES:-400}

# SOURCES
read -r -a files <<< "$(${PYTHON:-python3} scripts/design_files.py "$design" files)" || true
if [[ ${#files[@]} -eq 0 ]]; then
  echo "FAIL xcheck $level: no design files from $design"
  exit 1
fi

# Each further argument replaces the design file of the same name.
for replacement in "$@"; do
  found=0
  for index in "${!files[@]}"; do
    if [[ $(basename "${files[$index]}") == "$(basename "$replacement")" ]]; then
      files[index]=$replacement
      found=1
    fi
  done
  if [[ $found -eq 0 || ! -f $replacement ]]; then
    echo "FAIL xcheck $level: $replacement replaces no design file"
    exit 1
  fi
  echo "xcheck $level: $replacement in place of the design's $(basename "$replacement")"
done

# The kit's own models of the clock gate and the reset flop run in four states
# in the simulator.
kit_cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# RUN
mkdir -p "$build"
log=$build/xcheck.log
start=$(date +%s.%N)
tools/simulate.sh "$bench" "$build/cache" "$kit_cells" "${files[@]}" rtl/models/*.sv tb/xcheck_tb.sv \
  "+cycles=$cycles" > "$log" 2>&1
code=$?
seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")

# A run passes on a clean exit, no error line and XCHECK PASS as its last
# bench line.
last=$(grep '^XCHECK \(PASS\|FAIL\)' "$log" | tail -n 1)
grep '^XCHECK NOTE' "$log"
if [[ $code -eq 0 && $last == "XCHECK PASS" ]] && ! grep -q 'XCHECK ERROR' "$log"; then
  echo "PASS xcheck $level in $seconds s"
  exit 0
fi
echo "FAIL xcheck $level in $seconds s, exit $code (see $log)"
grep -m 6 'XCHECK ERROR\|[Ee]rror' "$log" || tail -n 6 "$log"
exit 1
