#!/usr/bin/env bash
# usage: unit_equivalence.sh UNIT REVISION NETLIST FOLDER RESET_PORT|paired [CONSTANTS]
set -euo pipefail

unit=$1
revision=$2
netlist=$3
dir=$4
reset_port=$5
constants=${6:-}
budget=${UNIT_LEC_BUDGET:-1200}

rm -rf "$dir"
mkdir -p "$dir/golden_rtl" "$dir/in"

# GOLDEN
# The unit as the given revision has it, read from git with its eco/ patches, so the reference needs no checkout of
# its own. The revision 'worktree' is rtl/ as it stands. Units named in CHANGED_UNITS are taken from rtl/ into an older
# golden, so that the proof covers every other unit.
if [ "$revision" = worktree ]; then
  cp rtl/*.sv "$dir/golden_rtl/"
else
  python3 scripts/golden_rtl.py "$revision" "$dir/golden_rtl"
  for changed in ${CHANGED_UNITS:-}; do
    cp "rtl/$changed.sv" "$dir/golden_rtl/$changed.sv"
    echo "unit_equivalence: $changed taken from rtl/"
  done
fi

# Release 1.2 clocks each SRAM through a gate on its enable, as intended, and the tool stops at the first point that
# differs, the SRAM's clock pin. A golden without the gate is given the same gate, with its scan enable tied low as the
# proof holds it, so that every other point is proved. The SRAM's clock pin is then proved to be gated by the enable
# that the older release gives the macro. Cutting the clock pins on both sides would leave that enable unchecked.
if [ "$unit" = zpe ] && ! grep -q zpe_clock_gate "$dir/golden_rtl/zpe_sram.sv"; then
  patch -s -p2 -d "$dir/golden_rtl" < tests/cases/r11_sram_clock_gate.patch \
    || { echo "unit_equivalence: the SRAM clock gate does not apply to $revision"; exit 1; }
fi

# The job names the libraries by their real paths, since eqcheck runs in the unit's folder.
lib_options=()
lib_list=()
for lib in $LIBS_SS; do
  lib_options+=(--lib "$lib")
  lib_list+=("'$(realpath "$lib")'")
done
libraries=$(IFS=,; echo "${lib_list[*]}")

# At the top the tiles and SRAMs stay boxes, compared at their pins.
box_options=()
clocks="'clk'"
if [ "$unit" = zpe ]; then
  box_options=(--blackbox zpe_tile --blackbox fakeram_256x128)
  clocks="'clk', 'hclk'"
fi
gatesyn ref --top "$unit" "${lib_options[@]}" "${box_options[@]}" --remove-port scan_out -o "$dir/in/golden.v" \
  "$dir/golden_rtl/zpe_pkg.sv" "$dir/golden_rtl/$unit.sv" -y "$dir/golden_rtl" +libext+.sv > "$dir/golden_ref.log" 2>&1 \
  || { tail -n 30 "$dir/golden_ref.log"; exit 1; }
python3 scripts/remove_ports.py --top "$unit" "$netlist" "$dir/in/net.v" scan_out

# PROOF
# Where the registers of the two designs need not pair, both are compared from the reset on: the tile's chain reset
# bit is held for two cycles, the first registering it and the second resetting the control flops. Paired
# registers are compared as the synthesis check compares them, with both clocks' crossings left unchecked.
{
  echo "input_paths:"
  echo "  - ['in/golden.v', 'in/golden.v.boxes']"
  echo "  - ['in/net.v', 'in/golden.v.boxes']"
  echo "verilog_design1_top: '$unit'"
  echo "verilog_design2_top: '$unit'"
  echo "liberty_files: [$libraries]"
  if [ "$reset_port" = paired ]; then
    echo "mode: replace"
    echo "control_rule: off"
  else
    echo "mode: reset"
    echo "reset: {'$reset_port': 1}"
    echo "reset_cycles: 2"
  fi
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$clocks]"
  echo "constants: {scan_en: 0$constants}"
  echo "budget_wall_s: $budget"
  echo "threads: ${THREADS:-4}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$dir/job.yaml"

# eqcheck refuses inputs in its working folder and paths through links.
cd "$(realpath "$dir")"
status=0
timeout $((budget + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep 'Verdict:' eqcheck.out || true
if [ $status -eq 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' eqcheck.out; then
  exit 0
fi
echo "unit_equivalence: $unit against $revision, exit $status, not proved"
tail -n 20 eqcheck.out
exit 1
