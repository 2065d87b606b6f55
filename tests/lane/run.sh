#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/lane_rtl/tb}
verilator=${VERILATOR:-verilator}
jobs=${JOBS:-2}

sources=(
  "$root/rtl/ice_pkg.sv"
  "$root/rtl/ice_lane_pkg.sv"
  "$root/sim/fakeram7_64x256.v"
  "$root/sim/ICGx2_ASAP7_75t_L.v"
  "$root"/sim/*_ASAP7_75t_R.v
  "$root/rtl/ice_sram_64x256.sv"
  "$root/rtl/ice_clock_gate.sv"
  "$root/rtl/ice_scan_guard.sv"
  "$root/rtl/ice_round.sv"
  "$root/rtl/ice_key_store.sv"
  "$root/rtl/ice_context_bank.sv"
  "$root/rtl/ice_context.sv"
  "$root/rtl/ice_lane_entry.sv"
  "$root/rtl/ice_lane_loop.sv"
  "$root/rtl/ice_lane_out.sv"
  "$root/rtl/ice_lane_queue.sv"
  "$root/rtl/ice_lane.sv"
  "$root/tb/ice_ref_pkg.sv"
  "$root/tests/lane/ice_lane_tb.sv"
)

# The probes reach inside the lane, so only this RTL build has them.
mkdir -p "$build"
"$verilator" --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  --assert --x-assign unique --x-initial unique -DLANE_PROBES \
  --top-module ice_lane_tb --Mdir "$build" -o ice_lane_tb "${sources[@]}" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; exit 1; }

"$build/ice_lane_tb" +verilator+rand+reset+2 "$@"
