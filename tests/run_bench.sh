#!/usr/bin/env bash
# =============================================================================
# run_bench.sh : build the testbench once and run every bench entry
# =============================================================================
#
# Usage, from the repository root:
#   tests/run_bench.sh                  all runs of design.json's bench entry
#   tests/run_bench.sh +test=fcs        one run with the given plusargs
#   tests/run_bench.sh --list FILE      the runs of FILE, one line of plusargs each
# RTL_FILES overrides the design file list (for example a stub of the top),
# DESIGN_JSON the description read (default design.json), BENCH_BUILD the
# build folder (default build/bench).

set -euo pipefail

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

# Runs
if [ "${1:-}" = "--list" ]; then
  [ -f "${2:-}" ] || { echo "run list ${2:-} not found"; exit 1; }
  mapfile -t runs < <(grep -v -e '^[[:space:]]*#' -e '^[[:space:]]*$' "$2")
  [ ${#runs[@]} -gt 0 ] || { echo "run list $2 holds no runs"; exit 1; }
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

# Build once
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module gandak_epb_tb -Mdir "$build" $design_files $models $bench_files \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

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
