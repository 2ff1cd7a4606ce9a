#!/usr/bin/env bash
# usage: compare_netlists.sh points|prove GOLDEN CANDIDATE FOLDER LIBERTY...
set -euo pipefail

mode=$1
golden=$2
candidate=$3
dir=$4
shift 4
budget=900

rm -rf "$dir"
mkdir -p "$dir/in"
cp "$golden" "$dir/in/golden.v"
cp "$candidate" "$dir/in/candidate.v"

lib_list=()
for lib in "$@"; do
  lib_list+=("'$(realpath "$lib")'")
done

# Registers pair by name, so the points that differ are those whose next state the change alters. The tiles and
# SRAMs are compared at their pins.
{
  echo "input_paths: ['in/golden.v', 'in/candidate.v']"
  echo "verilog_design1_top: 'zpe'"
  echo "verilog_design2_top: 'zpe'"
  echo "liberty_files: [$(IFS=,; echo "${lib_list[*]}")]"
  echo "registers: paired"
  echo "clock: ['clk', 'hclk']"
  echo "control_rule: off"
  if [ "$mode" = points ]; then
    echo "search: points"
  fi
  echo "max_reported_differences: 5000"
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
case $mode in
  points)
    # Differences are the answer here. Anything else that is not a proof fails.
    if [ $status -eq 2 ] && grep -q 'INCONCLUSIVE (exit 2): points-left' eqcheck.out; then
      exit 0
    fi
    if [ $status -eq 1 ] || [ $status -eq 0 ]; then
      exit 0
    fi
    echo "compare_netlists: exit $status, no list of differences"
    tail -n 20 eqcheck.out
    exit 1
    ;;
  prove)
    grep -q 'Verdict: EQUIVALENT (exit 0)' eqcheck.out && exit 0
    echo "compare_netlists: exit $status, not proved"
    exit 1
    ;;
esac
echo "compare_netlists: unknown mode $mode"
exit 1
