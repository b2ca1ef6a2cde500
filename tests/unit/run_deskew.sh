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
for args in "+seed=1" "+seed=2 +identity=1" "+seed=3 +reset_cycle=6000 +cycles=14000" "+seed=4 +marker_loss_cycle=3000 +cycles=15000" \
            "+seed=5 +identity=1 +skew=280"; do
  log="$build/run_$(echo "$args" | tr -d '+ =').log"
  "$build/deskew_tb" $args > "$log" 2>&1 || true
  result=$(grep BENCH "$log" | tail -n 1)
  echo "$args: $result"
  case "$result" in
    "BENCH PASS") ;;
    *) status=1 ;;
  esac
done
exit $status
