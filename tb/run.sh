#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/tb}
seed=${SEED:-1}
probes=${PROBES:-}
mode=${1:-verilator}
shift || true
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload quarter idle vectors ccm mixed keys ring resets rates ratetable keysize scan)
fi

# FILE LIST
mkdir -p "$build/logs"
cd "$root"
python3 -c 'import json; print("\n".join(json.load(open("designs/caraway_ice.json"))["files"]))' > "$build/files.f"
cat >> "$build/files.f" <<EOF
sim/fakeram7_64x256.v
sim/fakeram_256x128.v
sim/fakeram7_256x32.v
sim/ICGx2_ASAP7_75t_L.v
$(ls sim/*_ASAP7_75t_R.v)
tb/ice_ref_pkg.sv
tb/ice_vector_pkg.sv
tb/ice_axis_checker.sv
tb/caraway_ice_tb.sv
EOF

# A run passes when its last line, after the simulator's own report lines, is BENCH PASS.
judge() {
  local log=$1
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1 || true)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' -e '^ERROR' "$log"; then
    echo pass
  else
    echo FAIL
  fi
}

report() {
  local tool=$1
  local name=$2
  local log=$3
  local seconds=$4
  printf '%-10s %-9s %-5s %6ss  %s\n' "$tool" "$name" "$(judge "$log")" "$seconds" \
    "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
}

failures=0

# VERILATOR
if [ "$mode" = verilator ] || [ "$mode" = both ]; then
  # PROBES=1 adds the checks that reach inside the design, which only this build has.
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style ${probes:+-DTOP_PROBES} \
    -j 2 --build-jobs 2 --top-module caraway_ice_tb -Mdir "$build/verilator" \
    -f "$build/files.f" > "$build/logs/verilator_build.log" 2>&1 || {
      echo "Verilator build failed, see $build/logs/verilator_build.log"
      exit 1
    }
  for name in "${tests[@]}"; do
    log=$build/logs/$name.verilator.log
    start=$(date +%s.%N)
    "$build/verilator/Vcaraway_ice_tb" "+test=$name" +period_ns=1 > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    report verilator "$name" "$log" "$(printf '%.1f' "$seconds")"
    [ "$(judge "$log")" = pass ] || failures=$((failures + 1))
  done
fi

# EVENT SIMULATOR
if [ "$mode" = event ] || [ "$mode" = both ]; then
  if [ ! -x "$root/tools/simulate.sh" ]; then
    echo "tools/simulate.sh is missing, so the event simulator runs cannot start"
    exit 1
  fi
  for name in "${tests[@]}"; do
    log=$build/logs/$name.event.log
    start=$(date +%s.%N)
    "$root/tools/simulate.sh" "$build/files.f" caraway_ice_tb "$seed" "+test=$name" +period_ns=1 > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    report event "$name" "$log" "$(printf '%.1f' "$seconds")"
    [ "$(judge "$log")" = pass ] || failures=$((failures + 1))
  done
fi

echo "$failures runs failed"
[ "$failures" -eq 0 ]
