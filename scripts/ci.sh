#!/usr/bin/env bash
# Continuous-integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

# Count one result
record() {
  local name=$1 status=$2 start=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "   $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   $name: FAIL ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -n 30 "$out/$name.log" | sed 's/^/   | /'
  fi
}

# Run one named check in the foreground
check() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  "$@" >"$out/$name.log" 2>&1
  record "$name" $? "$start"
}

# Run signoff and require an accepted verdict on its last line
signoff_check() {
  signoff "$@"
  local status=$?
  [ "$status" -eq 0 ] || return "$status"
  return 0
}

# Start the function checks of both levels in the background
start_all=$SECONDS
echo "== aic_top.function and aic_tile.function started in the background"
signoff_check run signoff/aic_top.toml --only lock,design,bench,coverage,mutants -j 4 --out "$out/aic_top.function" \
  >"$out/aic_top.function.log" 2>&1 &
top_function=$!
signoff_check run signoff/aic_tile.toml --only lock,design,bench,coverage,mutants -j 3 --out "$out/aic_tile.function" \
  >"$out/aic_tile.function.log" 2>&1 &
tile_function=$!

# Apply the patches of release 1.1 and start the changed top's function checks
# Its coverage and mutants run in make signoff, since with them CI took 21 min.
check aic_top_eco1.sources make LEVEL=aic_top_eco1 change-sources
echo "== aic_top_eco1.function started in the background"
signoff_check run signoff/aic_top_eco1.toml --only lock,design,bench -j 2 --out "$out/aic_top_eco1.function" \
  >"$out/aic_top_eco1.function.log" 2>&1 &
changed_function=$!

# Model self-test and the tile's unit bench
check model_self_test python3 model/aic_model.py --self-test
check tile_unit_bench env JOBS=1 bash tests/tile/run.sh

# The report scripts on their planted faults
check report_tests make test-rf-report test-view-error

# The clock-gate mutants on the probed bench
check gate_mutants env GATE_JOBS=2 make test-gate-mutants

# Tile flow through placement, with its constraint, supply and floorplan checks
check aic_tile.flow make ci-tile
check aic_tile.early signoff_check run signoff/aic_tile.toml --early build/aic_tile/3_place.odb --out "$out/aic_tile.early"

# Tile views from the placed tile, then top synthesis and its early constraint check
check aic_tile.views make views LEVEL=aic_tile
check aic_top.synth make synth LEVEL=aic_top
check aic_top.early signoff_check run signoff/aic_top.toml --early build/aic_top/synth.v --out "$out/aic_top.early"

# Collect the background checks
wait $top_function
record aic_top.function $? "$start_all"
wait $tile_function
record aic_tile.function $? "$start_all"
wait $changed_function
record aic_top_eco1.function $? "$start_all"

[ -z "$failures" ] || echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
