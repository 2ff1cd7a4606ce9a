#!/usr/bin/env bash
set -euo pipefail

patch_file=$1
dir=$2
budget=600

rm -rf "$dir"
mkdir -p "$dir/in" "$dir/synth"

# PATCHED COPY
cp -r rtl "$dir/rtl"
patch -s -p1 -d "$dir" < "$patch_file"

# SYNTHESIS OF THE COPY
# eqcheck reads word-level cells only in the golden, so the patched tile enters the proofs as its netlist.
DESIGN=zpe_tile RTL_FILES="$dir/rtl/zpe_pkg.sv $dir/rtl/zpe_tile.sv" RTL_DIRS="$dir/rtl" \
  SDC_FILE=constraints/zpe_tile_func.sdc SYNTH_DIR="$dir/synth" SYNTH_EFFORT=medium \
  LIB_FILES="$LIBS_SS" LEF_FILES="$TECH_LEF $SC_LEFS" \
  gatesyn tools/synth.tcl > "$dir/synth/synth.log" 2>&1 || { tail -n 30 "$dir/synth/synth.log"; exit 1; }
cp "$dir/synth/synth.v" "$dir/in/net.v"
cp -r "$dir/synth/stages" "$dir/in/stages"

# REFERENCES
lib_options=()
lib_list=()
for lib in $LIBS_SS; do
  lib_options+=(--lib "$lib")
  lib_list+=("'$lib'")
done
libraries=$(IFS=,; echo "${lib_list[*]}")

gatesyn ref --top zpe_tile "${lib_options[@]}" -o "$dir/in/original.v" \
  rtl/zpe_pkg.sv rtl/zpe_tile.sv -y rtl +libext+.sv > "$dir/original_ref.log" 2>&1 \
  || { tail -n 30 "$dir/original_ref.log"; exit 1; }
gatesyn ref --top zpe_tile "${lib_options[@]}" -o "$dir/in/mutant.v" \
  "$dir/rtl/zpe_pkg.sv" "$dir/rtl/zpe_tile.sv" -y "$dir/rtl" +libext+.sv > "$dir/mutant_ref.log" 2>&1 \
  || { tail -n 30 "$dir/mutant_ref.log"; exit 1; }

# PROOFS
# eqcheck refuses inputs in its working folder and paths through links, so it runs in the real folder.
cd "$(realpath "$dir")"

write_job() {
  local name=$1 golden=$2 constants=$3
  {
    echo "input_paths:"
    echo "  - ['in/$golden.v', 'in/$golden.v.boxes']"
    echo "  - ['in/net.v', 'in/$golden.v.boxes']"
    echo "verilog_design1_top: 'zpe_tile'"
    echo "verilog_design2_top: 'zpe_tile'"
    echo "liberty_files: [$libraries]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0$constants}"
    echo "hints: ['in/stages']"
    echo "no_guess: true"
    echo "budget_wall_s: $budget"
    echo "threads: $THREADS"
    echo "report_json: $name.json"
    echo "log_file: $name.log"
  } > "$name.yaml"
}

prove() {
  local name=$1 status=0
  timeout $((budget + 300)) eqcheck --config "$name.yaml" > "$name.out" 2>&1 || status=$?
  grep 'Verdict:' "$name.out" || true
  if [ "$status" -ne 0 ] || ! grep -q 'Verdict: EQUIVALENT (exit 0)' "$name.out"; then
    echo "mutant-equivalence: $name exit $status, no proof"
    tail -n 20 "$name.out"
    exit 1
  fi
  echo "$name: $(grep -o 'Verdict: EQUIVALENT (exit 0)' "$name.out")" >> verdict.partial
}

# The netlist is the patched RTL, with the strap free.
write_job synthesis mutant ""
prove synthesis

# The netlist acts as the original RTL at every column. The top ties the strap, so it is held.
for column in 0 1 2 3 4 5 6 7; do
  write_job "column$column" original \
    ", 'tile_column[0]': $((column & 1)), 'tile_column[1]': $((column >> 1 & 1)), 'tile_column[2]': $((column >> 2))"
  prove "column$column"
done

mv verdict.partial verdict.txt
