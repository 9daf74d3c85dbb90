#!/bin/bash
# Tile unit bench: builds with Verilator and runs at LANES 4 and 2
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
seed=${SEED:-1}
jobs=${JOBS:-2}
status=0

for lanes in 4 2; do
  build=$root/build/tile_rtl/unit_l$lanes
  echo "tile bench: building LANES=$lanes in $build"
  rm -rf "$build"
  mkdir -p "$(dirname "$build")"
  verilator --binary --timing -j "$jobs" -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
    --x-assign unique --x-initial unique \
    --top-module aic_tile_unit_tb -GLANES=$lanes \
    --Mdir "$build" -o aic_tile_unit_tb \
    "$root/rtl/aic_pkg.sv" "$root/rtl/aic_clock_gate.sv" \
    "$root"/rtl/aic_tile*.sv \
    "$root/tests/tile/ICGx1_ASAP7_75t_L.sv" "$root/tests/tile/aic_tile_unit_tb.sv" \
    > "$build.log" 2>&1 || { cat "$build.log"; echo "tile bench: build failed"; exit 1; }

  echo "tile bench: running LANES=$lanes, seed $seed"
  if ! "$build/aic_tile_unit_tb" +verilator+rand+reset+2 +verilator+seed+$seed; then
    status=1
  fi
done

exit $status
