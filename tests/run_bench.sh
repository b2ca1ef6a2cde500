#!/usr/bin/env bash
# =============================================================================
# run_bench.sh : build the testbench once and run every bench entry
# =============================================================================
#
# Usage, from the repository root:
#   tests/run_bench.sh                  all runs of design.json's bench entry
#   tests/run_bench.sh +test=fcs        one run with the given plusargs
#   tests/run_bench.sh --list FILE      the runs of FILE, plusargs one run a line
# RTL_FILES overrides the design file list (for example a stub of the top),
# DESIGN_JSON the description read (default design.json), BENCH_BUILD the
# build folder (default build/bench).

set -euo pipefail

# Runs from a list file: blank lines and lines starting with # are skipped
list_runs=()
if [ "${1:-}" = "--list" ]; then
  if [ $# -ne 2 ] || [ ! -r "${2:-}" ]; then
    echo "run_bench.sh: --list needs one readable file" >&2
    exit 1
  fi
  mapfile -t list_runs < <(grep -v -e '^[[:space:]]*#' -e '^[[:space:]]*$' "$2")
  if [ ${#list_runs[@]} -eq 0 ]; then
    echo "run_bench.sh: $2 lists no runs" >&2
    exit 1
  fi
  shift 2
fi

cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"

# Files and runs from design.json
design_json=${DESIGN_JSON:-design.json}

read_design() {
  python3 - "$1" "$design_json" <<'EOF'
import json, sys
design = json.load(open(sys.argv[2]))
bench = design["bench"]
if sys.argv[1] == "files":
    print(" ".join(design["files"]))
elif sys.argv[1] == "bench":
    print(" ".join(bench["files"]))
elif sys.argv[1] == "period":
    print(design["clocks"][0]["period_ns"])
else:
    for entry in bench["plusargs"]:
        print(entry)
EOF
}

if [ -n "${RTL_FILES:-}" ]; then
  design_files=$RTL_FILES
else
  design_files=$(read_design files)
fi
bench_files=$(read_design bench)
period=$(read_design period)

# Macro models not named by the design
models=""
for model in sim/*.sv; do
  case " $design_files " in
    *" $model "*) ;;
    *) models="$models $model" ;;
  esac
done

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module gandak_epb_tb -Mdir "$build" $design_files $models $bench_files \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

# Runs
if [ ${#list_runs[@]} -gt 0 ]; then
  runs=("${list_runs[@]}")
elif [ $# -gt 0 ]; then
  runs=("$*")
else
  mapfile -t runs < <(read_design plusargs)
fi
if [ ${#runs[@]} -eq 0 ]; then
  runs=("+test=workload" "+test=skew +case=skew_identity" "+test=skew +case=skew_reordered"
        "+test=fcs" "+test=replay" "+test=overflow" "+test=resets" "+test=registers"
        "+test=lanes")
fi
status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/Vgandak_epb_tb" $run "+period_ns=$period" > "$build/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$build/$name.log" | tail -1)
  shown=$last
  if [ "$last" != "BENCH PASS" ]; then
    status=1
    shown=$(grep -m1 '^BENCH FAIL' "$build/$name.log" || echo "$last")
  fi
  printf '%-36s %6.1f s  %s\n' "$name" "$seconds" "$shown"
done
exit $status
