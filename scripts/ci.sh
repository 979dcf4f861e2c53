#!/usr/bin/env bash
# ============================================================================
# ci.sh : landing checks, one step a line, with a closing count
# ============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

log_dir=${BUILD:-build}/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_steps=()

# Run one step and keep its log
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf '%-28s PASS  %4ds\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    printf '%-28s FAIL  %4ds  (%s)\n' "$name" $((SECONDS - start)) "$log_dir/$name.log"
    tail -n 15 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# A sign-off run passes with PARTIAL or OPEN, and fails with FAIL or ERROR.
verdict() {
  local out=$1
  shift
  signoff run "$@" --out "$out"
}

# Function checks on the sources
step lock               signoff lock
step signoff-inputs     make signoff-inputs
step signoff-inputs-fault make signoff-inputs-selftest
step tile-function      verdict "$log_dir/tile-function" signoff/ibis_tile.toml --only lock,design,bench,coverage,mutants -j 8
step top-function       verdict "$log_dir/top-function"  signoff/ibis_top.toml  --only lock,design,bench,coverage,mutants -j 8
step four-state-fault   make four-state-selftest
step tile-assertions    make tile-assertions
step assertion-fault    make assertions-selftest
step virus              make tile-virus top-virus
step virus-fault        make tile-virus-selftest virus-selftest

# Tile through routing, GDS and views
step tile-flow          make tile-finish tile-gds tile-views
step tile-floorplan     python3 scripts/check_floorplan.py ibis_tile
step tile-early         verdict "$log_dir/tile-early" signoff/ibis_tile.toml --early "${BUILD:-build}/ibis_tile/place/ibis_tile.def"
step tile-slack         python3 scripts/check_slack.py ibis_tile
step tile-equivalence   make tile-equivalence
step tile-chains        make tile-chains
step chains-fault       make chains-selftest
step tile-scan-shift    make tile-scan-shift
step tile-four-state    make tile-four-state
step scan-shift-fault   make scan-shift-selftest
step tile-ir            make tile-ir

# Top through routing and GDS, with the tile's views
step top-flow           make top-finish top-gds top-views
step top-sources        make top-sources
step top-floorplan      python3 scripts/check_floorplan.py ibis_top
step top-early          verdict "$log_dir/top-early" signoff/ibis_top.toml --early "${BUILD:-build}/ibis_top/place/ibis_top.def"
step top-slack          python3 scripts/check_slack.py ibis_top
step top-equivalence    make top-equivalence
step top-chains         make top-chains
step top-scan-shift     make top-scan-shift
step scan-input-proof   make scan-input-proof
step scan-input-fault   make scan-input-proof-selftest
step top-four-state     make top-four-state
step cell-share         make cell-share
step flat-timing        make flat-timing
step flat-timing-fault  make flat-timing-selftest
step ir-levels          make top-ir-levels
step ir-levels-fault    make ir-levels-selftest

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
