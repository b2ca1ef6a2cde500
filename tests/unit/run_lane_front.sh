#!/bin/sh
# =============================================================================
# run_lane_front.sh : lane front end unit testbench build and runs
# =============================================================================

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/lane_front}
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal --timescale 1ps/1fs --no-sched-zero-delay \
  --top-module lane_front_tb --Mdir "$build" -o lane_front_tb \
  "$root/rtl/epb_pkg.sv" \
  "$root/sim/icg_cell.sv" \
  "$root/rtl/epb_clock_gate.sv" \
  "$root/rtl/epb_sync_bit.sv" \
  "$root/rtl/epb_elastic_buffer.sv" \
  "$root/rtl/epb_lane_demux.sv" \
  "$root/rtl/epb_block_gearbox.sv" \
  "$root/rtl/epb_block_lock.sv" \
  "$root/rtl/epb_lane_front.sv" \
  "$root/rtl/epb_descrambler.sv" \
  "$root/rtl/epb_block_decode.sv" \
  "$root/rtl/epb_rx_decode.sv" \
  "$root/tests/unit/lane_front_tb.sv" > "$build/build.log" 2>&1 || {
  echo "build failed, see $build/build.log"
  exit 1
}

status=0
for args in "+seed=1" "+seed=2 +gaps=1" "+seed=3 +ppm=100" "+seed=4 +ppm=-100 +gaps=1" "+seed=5 +reset=1"; do
  log="$build/run_$(echo "$args" | tr -d '+ =-').log"
  "$build/lane_front_tb" $args > "$log" 2>&1 || true
  result=$(grep BENCH "$log" | tail -n 1)
  echo "$args: $result"
  case "$result" in
    "BENCH PASS") ;;
    *) status=1 ;;
  esac
done
exit $status
