#!/bin/sh
# =============================================================================
# run_flit_tx.sh : build and run the flit layer unit testbench
# =============================================================================
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/flit_tx}
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module flit_tx_tb -Mdir "$build" -o flit_tx_tb \
  "$root/rtl/epb_pkg.sv" \
  "$root/sim/fakeram_256x128.sv" \
  "$root/rtl/epb_sram_1p_256x128.sv" \
  "$root/rtl/epb_crc64_128.sv" \
  "$root/rtl/epb_crc64_64.sv" \
  "$root/rtl/epb_link_state.sv" \
  "$root/rtl/epb_replay_buffer.sv" \
  "$root/rtl/epb_flit_pack.sv" \
  "$root/rtl/epb_flit_tx.sv" \
  "$root/tests/unit/flit_tx_tb.sv" > "$build/build.log"
"$build/flit_tx_tb" | tee "$build/run.log"
grep -q "^BENCH PASS" "$build/run.log" && ! grep -q "^ERROR\|BENCH FAIL" "$build/run.log"
