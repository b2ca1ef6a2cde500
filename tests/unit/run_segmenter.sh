#!/bin/sh
# =============================================================================
# run_segmenter.sh : build and run the segmenter unit testbench
# =============================================================================
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/segmenter}
tests=${TESTS:-"basic r1 r2 r5 r8 r9 r10 c1 c2 c3 c5 c6 probe oversize stall early ctsf rid flush linerate bypass_tail runt_limit cut_flush window held heldsweep heldmix linkdown nakheld"}

mkdir -p "$build"
cd "$root"

verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH --timescale 1ns/1ps \
  --top-module segmenter_tb --Mdir "$build" -o segmenter_tb \
  rtl/epb_pkg.sv \
  sim/fakeregfile_128x64.sv \
  rtl/epb_sram_2p_128x64.sv \
  rtl/epb_seg_admit.sv \
  rtl/epb_seg_frames.sv \
  rtl/epb_seg_ct.sv \
  rtl/epb_seg_sched.sv \
  rtl/epb_seg_tlp.sv \
  rtl/epb_segmenter.sv \
  tests/unit/segmenter_tb.sv > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

status=0
for test in $tests; do
  "$build/segmenter_tb" +test="$test" > "$build/$test.log" 2>&1 || true
  if grep -q '^BENCH PASS' "$build/$test.log" && ! grep -q 'BENCH FAIL' "$build/$test.log"; then
    echo "PASS $test: $(grep FIGURE "$build/$test.log")"
  else
    echo "FAIL $test"
    grep -m 10 -E 'ERROR|FAIL|Error' "$build/$test.log" || tail -5 "$build/$test.log"
    status=1
  fi
done
exit $status
