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

# NETLIST COPIES
# $1 netlist, $2 copy, further arguments to remove_outputs.py. The scan
# outputs leave the copy as internal wires.
copy_netlist() {
  local source=$1 target=$2
  shift 2
  local port_args=()
  for port in "${removed[@]}"; do
    port_args+=(--port "$port")
  done
  if ((${#port_args[@]} + $#)); then
    "$python" "$tools_dir/remove_outputs.py" "$source" "$target" --top "$top" "${port_args[@]}" "$@" \
      || fail "netlist copy $target not written"
  else
    cp "$source" "$target"
  fi
}

# JOB
# $1 work folder, $2 golden file, $3 candidate file, further lines verbatim
clock_list=$(printf "'%s', " "${clocks[@]}")
constant_list=""
for pair in "${held[@]}"; do
  constant_list+="${pair%%=*}: ${pair#*=}, "
done
lib_text=$(IFS=,; echo "${lib_list[*]}")
write_job() {
  local dir=$1 golden=$2 candidate=$3
  shift 3
  {
    echo "input_paths:"
    echo "  - ['$golden', 'in/ref.v.boxes']"
    echo "  - ['$candidate', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [${lib_text}]"
    for line in "$@"; do
      echo "$line"
    done
    echo "clock: [${clock_list%, }]"
    # The checker takes two clocks only with the control rule off, so glitches
    # and clock crossings are not checked at the top.
    if ((${#clocks[@]} > 1)); then
      echo "control_rule: off"
    fi
    if ((${#held[@]})); then
      echo "constants: {${constant_list%, }}"
    fi
    echo "threads: $threads"
    echo "budget_wall_s: $wall_s"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
  } > "$dir/job.yaml"
}

# $1 work folder, $2 what is compared
run_job() {
  local dir=$1 what=$2 start=$SECONDS status=0
  (cd "$dir" && "$eqcheck" --config job.yaml) > "$dir/eqcheck.out" 2>&1 || status=$?
  grep -h 'Verdict' "$dir/eqcheck.out" || tail -20 "$dir/eqcheck.out"
  echo "equivalence: $top $what exit $status after $((SECONDS - start)) s"
  return $status
}

# ONE STEP
# Without a synthesized netlist, or with the synthesized netlist itself, the
# netlist is compared with the RTL at once.
synth=${EQUIV_SYNTH:-}
if [[ -z $synth ]] || cmp -s "$synth" "$netlist"; then
  copy_netlist "$netlist" "$work/in/net.v"
  job_lines=("mode: replace" "golden_x: free" "coarse_cells: true")
  if [[ -n $hints ]]; then
    job_lines+=("hints: ['$hints']")
  fi
  write_job "$work" in/ref.v in/net.v "${job_lines[@]}"
  status=0
  run_job "$work" "RTL to $EQUIV_NETLIST" || status=$?
  exit $status
fi

# TWO STEPS
# A layout netlist is compared in two steps. The synthesized netlist is
# compared with the RTL, guided by the synthesis stages; the layout netlist is
# then compared with the synthesized one register by register, from the
# first clock edge. In the second step the copy of the layout netlist has its
# scan-in pins tied low. With scan enable held low no scan flop reads that
# pin, but the control rule counts each chain's hop as a new reader of the
# previous flop and stops at the first one; the tie changes no register's
# next state under the held constants.
[[ -f $synth ]] || fail "no synthesized netlist $synth"
synth=$(readlink -f "$synth")
scan_in_pins=(${EQUIV_SCAN_IN_PINS:-})

copy_netlist "$synth" "$work/in/net.v"
job_lines=("mode: replace" "golden_x: free" "coarse_cells: true")
if [[ -n $hints ]]; then
  job_lines+=("hints: ['$hints']")
fi
write_job "$work" in/ref.v in/net.v "${job_lines[@]}"
run_job "$work" "RTL to $EQUIV_SYNTH" || exit $?

layout=$work/layout
rm -rf "$layout"
mkdir -p "$layout/in"
cp "$work/in/ref.v.boxes" "$layout/in/"
copy_netlist "$synth" "$layout/in/synth.v"
tie_args=()
for pin in "${scan_in_pins[@]}"; do
  tie_args+=(--tie-low-pin "$pin")
done
copy_netlist "$netlist" "$layout/in/net.v" "${tie_args[@]}"
write_job "$layout" in/synth.v in/net.v "mode: strict" "registers: paired"
run_job "$layout" "$EQUIV_SYNTH to $EQUIV_NETLIST" || exit $?
