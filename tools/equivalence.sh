#!/usr/bin/env bash
# Usage: tools/equivalence.sh WORK_DIR, with the design in EQUIV_* variables
set -euo pipefail

# SETTINGS FROM MAKE
top=$EQUIV_TOP
read -r -a rtl_files <<< "$EQUIV_RTL"
read -r -a inc_dirs <<< "${EQUIV_INCLUDES:-}"
read -r -a libs <<< "$EQUIV_LIBS"
read -r -a boxes <<< "${EQUIV_BOXES:-}"
read -r -a clocks <<< "$EQUIV_CLOCKS"
read -r -a held <<< "${EQUIV_HELD:-}"
read -r -a removed <<< "${EQUIV_REMOVED_OUTPUTS:-}"
hints=${EQUIV_HINTS:-}
wall_s=$EQUIV_WALL_S
threads=${THREADS:-4}
gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}
python=${PYTHON:-python3}
tools_dir=$(dirname "$(readlink -f "$0")")

fail() {
  echo "equivalence: $top: $*" >&2
  exit 1
}

# The checker refuses paths through symbolic links and inputs in its own
# folder, so every path is resolved and the inputs go one folder down.
[[ -f $EQUIV_NETLIST ]] || fail "no netlist $EQUIV_NETLIST"
netlist=$(readlink -f "$EQUIV_NETLIST")
mkdir -p "$1"
work=$(readlink -f "$1")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out"
mkdir -p "$work/in"

lib_list=()
for lib in "${libs[@]}"; do
  [[ -f $lib ]] || fail "no library $lib"
  lib_list+=("'$(readlink -f "$lib")'")
done

if [[ -n $hints ]]; then
  [[ -d $hints ]] || fail "no hints folder $hints"
  hints=$(readlink -f "$hints")
fi

# REFERENCE
ref_args=(--top "$top" --threads "$threads" -o "$work/in/ref.v" --findings "$work/in/findings.txt")
for lib in "${libs[@]}"; do
  ref_args+=(--lib "$lib")
done
for dir in "${inc_dirs[@]}"; do
  ref_args+=(-I "$dir")
done
for box in "${boxes[@]}"; do
  ref_args+=(--blackbox "$box")
done
for port in "${removed[@]}"; do
  ref_args+=(--remove-port "$port")
done
"$gatesyn" ref "${ref_args[@]}" "${rtl_files[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; fail "reference not written"; }

# NETLIST COPY
if ((${#removed[@]})); then
  port_args=()
  for port in "${removed[@]}"; do
    port_args+=(--port "$port")
  done
  "$python" "$tools_dir/remove_outputs.py" "$netlist" "$work/in/net.v" --top "$top" "${port_args[@]}" \
    || fail "netlist copy not written"
else
  cp "$netlist" "$work/in/net.v"
fi

# JOB
clock_list=$(printf "'%s', " "${clocks[@]}")
constant_list=""
for pair in "${held[@]}"; do
  constant_list+="${pair%%=*}: ${pair#*=}, "
done
lib_text=$(IFS=,; echo "${lib_list[*]}")
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [${lib_text}]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [${clock_list%, }]"
  # The checker takes two clocks only with the control rule off, so glitches
  # and clock crossings are not checked at the top.
  if ((${#clocks[@]} > 1)); then
    echo "control_rule: off"
  fi
  if [[ -n $hints ]]; then
    echo "hints: ['$hints']"
  fi
  if ((${#held[@]})); then
    echo "constants: {${constant_list%, }}"
  fi
  echo "threads: $threads"
  echo "budget_wall_s: $wall_s"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# CHECK
start=$SECONDS
status=0
(cd "$work" && "$eqcheck" --config job.yaml) > "$work/eqcheck.out" 2>&1 || status=$?
grep -h 'Verdict' "$work/eqcheck.out" || tail -20 "$work/eqcheck.out"
echo "equivalence: $top exit $status after $((SECONDS - start)) s ($EQUIV_NETLIST)"
exit $status
