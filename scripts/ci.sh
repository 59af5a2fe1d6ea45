#!/usr/bin/env bash
# Landing checks: functional sign-off groups, the engine flow to placement,
# early constraint checks at both levels, the floorplan rules, and the GDS checks on drawn faults.
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ok   $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 40 "$log"
  fi
  grep -E "^SIGNOFF|FIGURE" "$log" | tail -n 5 || true
}

# Lock, design, bench and mutants at each level, the chip on release 1.2.1's patched RTL
step engine-function signoff run signoff/fit_engine.toml -j "$threads" --only lock,design,bench,mutants,coverage --out build/ci/signoff-fit_engine
step eco-rtl make eco-rtl
step chip-function signoff run signoff/chinook_acq.toml -j "$threads" --only lock,design,bench,mutants,coverage --out build/ci/signoff-chinook_acq
step irq-mutants python3 scripts/irq_mutants.py --threads "$threads"
step irq-saturation python3 scripts/irq_saturation.py
step bist-start-mutants python3 scripts/bist_start_mutants.py --threads "$threads"

# Engine flow through placement
step engine-place make place LEVEL=fit_engine THREADS="$threads"

# Early constraint checks
step engine-early signoff run signoff/fit_engine.toml -j "$threads" --early build/fit_engine/6_place.odb --out build/ci/early-fit_engine
step chip-synth make synth LEVEL=chinook_acq THREADS="$threads"
step chip-eco-synth make eco-synth LEVEL=chinook_acq THREADS="$threads"
step chip-early signoff run signoff/chinook_acq.toml -j "$threads" --early build/eco/chinook_acq/1_synth.v --out build/ci/early-chinook_acq

# Floorplan and scan rules on the placed engine, and the rule script on a bad input
step floorplan-rules python3 scripts/check_floorplan.py fit_engine build/fit_engine/6_place.odb
step floorplan-rules-negative python3 scripts/check_floorplan.py --self-test fit_engine build/fit_engine/6_place.odb

# The layout checks that read the chip's GDS flat, each on drawn faults: the strict antenna deck
# and the kit's DRC decks on cut windows
step antenna-gds-self-test python3 scripts/check_antenna_gds.py --self-test --out build/ci/antenna_gds
step flat-drc-self-test python3 scripts/flat_drc.py --self-test --out build/ci/flat_drc --jobs 2

echo "${failures[*]:+failed steps: ${failures[*]}}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
