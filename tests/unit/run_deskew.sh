#!/bin/sh
# =============================================================================
# run_deskew.sh : deskew unit testbench build and runs
# =============================================================================

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/deskew}
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal --top-module deskew_tb --Mdir "$build" -o deskew_tb \
  "$root/rtl/epb_pkg.sv" \
  "$root/sim/icg_cell.sv" \
  "$root/sim/fakeregfile_128x64.sv" \
  "$root/rtl/epb_clock_gate.sv" \
  "$root/rtl/epb_sram_2p_128x64.sv" \
  "$root/rtl/epb_descrambler.sv" \
  "$root/rtl/epb_block_decode.sv" \
  "$root/rtl/epb_deskew_input.sv" \
  "$root/rtl/epb_am_lock.sv" \
  "$root/rtl/epb_read_ahead.sv" \
  "$root/rtl/epb_deskew_lane.sv" \
  "$root/rtl/epb_deskew_reorder.sv" \
  "$root/rtl/epb_lookahead.sv" \
  "$root/rtl/epb_deskew.sv" \
  "$root/tests/unit/deskew_tb.sv" > "$build/build.log" 2>&1 || {
  echo "build failed, see $build/build.log"
  exit 1
}

status=0
# Lane orders at line rate and above it: one that overran the look-ahead with
# one read-ahead entry, the order that needs one SRAM's queues closest
# together (at 1.9% over the line rate, just below the reader's pace of
# 4 pairs in 5 cycles) and the order of the lanes run
orders="+am_interval=293 +cycles=40000 +lane_skew=1"
slow=8,11,17,2,13,4,6,5,19,18,7,0,12,10,9,1,16,14,15,3
close=4,3,2,1,0,9,8,7,6,5,14,13,12,11,10,19,18,17,16,15
mixed=5,17,8,16,0,4,13,19,10,11,2,15,6,18,7,3,9,14,12,1

for args in "+seed=1" "+seed=2 +identity=1" "+seed=3 +reset_cycle=6000 +cycles=14000" "+seed=4 +marker_loss_cycle=3000 +cycles=15000" \
            "+seed=5 +identity=1 +skew=280" \
            "+seed=6 $orders +skew=0 +block_ps=12790 +order=$slow" \
            "+seed=7 $orders +skew=13 +block_ps=12560 +order=$close" \
            "+seed=8 $orders +skew=180 +block_ps=12790 +order=$close" \
            "+seed=9 $orders +skew=0 +block_ps=12790 +order=$mixed"; do
  log="$build/run_$(echo "$args" | cut -d' ' -f1-6 | tr -d '+ =,').log"
  # A run passes only with exit status 0 and BENCH PASS as its last verdict
  code=0
  "$build/deskew_tb" $args > "$log" 2>&1 || code=$?
  result=$(grep BENCH "$log" | tail -n 1)
  echo "$args: ${result:-no verdict} (exit $code)"
  if [ "$code" -ne 0 ] || [ "$result" != "BENCH PASS" ]; then
    status=1
  fi
done

if [ "$status" -ne 0 ]; then
  echo "deskew unit testbench: FAIL"
fi
exit $status
