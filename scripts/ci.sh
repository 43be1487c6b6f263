#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
failed=()

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    tail -n 3 "$out/$name.log"
  else
    tail -n 30 "$out/$name.log"
    failed+=("$name")
  fi
}

# model and generated cases
step model python3 -m unittest discover -s tests -p 'test_*.py'
step cases bash -c 'python3 tests/gen_cases.py && git diff --exit-code --stat -- tests/cases'

# bench and mutants, beside the tile flow, at six cores each: at the
# default of every core each, the two runs and the flow asked for three times
# the machine, and one run of the mutants check stopped when a bench script
# it had just written could not be started ("Text file busy").
signoff run signoff/te_tile.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/ci_tile_function \
  > "$out/tile_function.log" 2>&1 &
tile_function=$!
signoff run signoff/te_top.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function \
  > "$out/top_function.log" 2>&1 &
top_function=$!

step tile_flow make tile-place check-tile
step top_synth make top-synth

step tile_early signoff run signoff/te_tile.toml --early build/te_tile/place.odb --out build/signoff/ci_tile_early
step top_early signoff run signoff/te_top.toml --early build/te_top/synth.v --out build/signoff/ci_top_early

for job in tile_function:$tile_function top_function:$top_function; do
  echo "== ${job%%:*}"
  if wait "${job##*:}"; then
    tail -n 3 "$out/${job%%:*}.log"
  else
    tail -n 30 "$out/${job%%:*}.log"
    failed+=("${job%%:*}")
  fi
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "CI FAIL: ${failed[*]}"
  exit 1
fi
echo "CI PASS"
