#!/usr/bin/env bash
set -euo pipefail

patch_file=$1
dir=$2
level=$3
bench=$4
select=${5:-}
run_limit=300

rm -rf "$dir"
mkdir -p "$dir"

# PATCHED COPY
cp -r rtl "$dir/rtl"
patch -s -p1 -d "$dir" < "$patch_file"

# FILE LISTS AND RUNS
# The level's RTL from its design file, the bench's files and plusargs from its [[extra_bench]] entry. Only runs
# whose plusargs hold the selected word are taken.
python3 - "$level" "$bench" "$select" "$dir" <<'EOF'
import json
import sys
import tomllib
from pathlib import Path

level, bench, select, folder = sys.argv[1:]
design = json.loads(Path(f"designs/{level}.json").read_text())
config = tomllib.loads(Path(f"signoff/{level}.toml").read_text())
entries = [entry for entry in config.get("extra_bench", []) if entry["top"] == bench]
if len(entries) != 1:
    sys.exit(f"mutant_test: signoff/{level}.toml has {len(entries)} extra benches named {bench}")
runs = [run for run in entries[0]["plusargs"] if not select or select in run.split()]
if not runs:
    sys.exit(f"mutant_test: no run of {bench} holds '{select}'")
models = ["tb/models/ICGx1_ASAP7_75t_R.sv"]
if "fakeram_256x128" in design["macros"]:
    models.append("tb/models/fakeram_256x128.sv")
for name, prefix in (("original", ""), ("mutant", f"{folder}/")):
    files = [prefix + path if path.startswith("rtl/") else path for path in design["files"]]
    Path(folder, f"{name}.f").write_text("\n".join(files + models + entries[0]["files"]) + "\n")
Path(folder, "runs.txt").write_text("\n".join(runs) + "\n")
EOF

# RUNS
# A run passes on exit 0 with BENCH PASS as its last line and no BENCH FAIL.
run_bench() {
  local name=$1 number=$2 plusargs=$3 log status=0
  log="$dir/$name.$number.log"
  # shellcheck disable=SC2086
  timeout $run_limit poppy sim -f "$dir/$name.f" --top "$bench" --seed 1 --timescale 1ns/1ps $plusargs \
    +period_ns=0.9091 > "$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo pass
  else
    echo "fail (exit $status)"
  fi
}

caught=0
number=0
: > "$dir/verdict.partial"
while read -r plusargs; do
  number=$((number + 1))
  original=$(run_bench original $number "$plusargs")
  mutant=$(run_bench mutant $number "$plusargs")
  echo "$plusargs: rtl $original, mutant $mutant" | tee -a "$dir/verdict.partial"
  if [ "$original" != pass ]; then
    echo "mutant_test: $bench $plusargs fails on rtl/"
    grep -h -m 5 'ERROR' "$dir/original.$number.log" || tail -n 5 "$dir/original.$number.log"
    exit 1
  fi
  if [ "$mutant" != pass ]; then
    caught=1
    grep -h -m 2 'ERROR' "$dir/mutant.$number.log" || true
  fi
done < "$dir/runs.txt"

if [ "$caught" -ne 1 ]; then
  echo "mutant_test: no run of $bench fails on $(basename "$patch_file")"
  exit 1
fi
mv "$dir/verdict.partial" "$dir/verdict.txt"
