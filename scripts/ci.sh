#!/usr/bin/env bash
# Continuous-integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

# Run one named check, keep its log, count the result
check() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   FAIL ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log" | sed 's/^/   | /'
  fi
}

# Run a signoff command and require its verdict line
signoff_check() {
  local log
  log=$(mktemp)
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(tail -n 1 "$log")
  rm -f "$log"
  [ "$status" -eq 0 ] || return 1
  case "$verdict" in
    "SIGNOFF PASS"*|"SIGNOFF PARTIAL"*|"SIGNOFF OPEN"*) return 0 ;;
    *) return 1 ;;
  esac
}

# Start the function checks in the background
(check_status=0
 signoff_check run signoff/aic_top.toml --only lock,design,bench,mutants -j 4 --out "$out/aic_top.function" \
   >"$out/aic_top.function.log" 2>&1 || check_status=1
 echo $check_status >"$out/aic_top.function.status") &
top_function=$!

# Model and tile unit tests
check model_self_test python3 model/aic_model.py --self-test
check tile_unit_bench bash tests/tile/run.sh

# Tile function at its own level
check aic_tile.function signoff_check run signoff/aic_tile.toml --only lock,design,bench -j 2 --out "$out/aic_tile.function"

# Tile flow through global placement, with its constraint and supply checks
check aic_tile.flow make ci-tile
check aic_tile.early signoff_check run signoff/aic_tile.toml --early build/aic_tile/3_place.odb --out "$out/aic_tile.early"
check aic_tile.floorplan make check-floorplan LEVEL=aic_tile

# Top synthesis and its early constraint check
check aic_top.synth make synth LEVEL=aic_top
check aic_top.early signoff_check run signoff/aic_top.toml --early build/aic_top/synth.v --out "$out/aic_top.early"

# Collect the background function check
wait $top_function
echo "== aic_top.function"
if [ "$(cat "$out/aic_top.function.status" 2>/dev/null)" = "0" ]; then
  passed=$((passed + 1))
  echo "   pass"
else
  failed=$((failed + 1))
  failures="$failures aic_top.function"
  echo "   FAIL, last lines of $out/aic_top.function.log:"
  tail -n 40 "$out/aic_top.function.log" | sed 's/^/   | /'
fi

[ -z "$failures" ] || echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
