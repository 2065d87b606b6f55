#!/bin/sh
# Builds and runs the top-level unit test from the project root: sh tests/top/run.sh
set -e
cd "$(dirname "$0")/../.."

build=build/top_rtl/unit
top_files="rtl/ice_pkg.sv rtl/ice_sync.sv rtl/ice_clock_gate.sv rtl/ice_sram_256x32.sv rtl/ice_sram_256x128.sv
  rtl/ice_sram_64x256.sv rtl/ice_ingress.sv rtl/ice_flow_table.sv rtl/ice_ccm_format.sv rtl/ice_dispatch.sv
  rtl/ice_rob_arbiter.sv rtl/ice_rob.sv rtl/ice_egress.sv rtl/ice_ring_node.sv rtl/ice_cfg_cdc.sv rtl/ice_cfg.sv
  rtl/caraway_ice.sv"

# The lane is every other source in rtl/, packages first, unless LANE_FILES names it.
lane_files=${LANE_FILES:-}
if [ -z "$lane_files" ]; then
  for f in rtl/*_pkg.sv rtl/*.sv; do
    case " $(echo $top_files) $lane_files " in
      *" $f "*) ;;
      *) lane_files="$lane_files $f" ;;
    esac
  done
fi

mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ice_top_tb --Mdir "$build" -o ice_top_tb \
  $top_files $lane_files \
  sim/fakeram7_256x32.v sim/fakeram_256x128.v sim/fakeram7_64x256.v sim/ICGx2_ASAP7_75t_L.v sim/*_ASAP7_75t_R.v \
  tests/top/ice_top_tb.sv > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

"$build/ice_top_tb" +verilator+seed+${SEED:-1} $PLUSARGS | tee "$build/run.log"
grep -q "^TEST PASS" "$build/run.log"
