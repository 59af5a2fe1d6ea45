#!/usr/bin/env bash
# Every level from a clean checkout to GDS, sign-off on each, then the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
out=build/signoff
log=build/signoff_all
mkdir -p "$log"
results=()
failed=0

step() {
  local name="$1" source="$2"
  shift 2
  local start=$SECONDS
  if "$@" >"$log/$name.log" 2>&1; then
    results+=("$(printf '%-22s %-6s %5d s  %s' "$name" pass $((SECONDS - start)) "$source")")
  else
    failed=$((failed + 1))
    results+=("$(printf '%-22s %-6s %5d s  %s' "$name" FAIL $((SECONDS - start)) "$source")")
  fi
}

# Sign-off's verdict line, which is OPEN while pending rows stand
verdict() {
  local config="$1" folder="$2"
  signoff run "$config" -j "$threads" --record --out "$folder" | tee /dev/stderr | tail -1 | grep -q '^SIGNOFF \(PASS\|OPEN\)'
}

# Layouts
step engine-layout "build/fit_engine/final.gds" make LEVEL=fit_engine THREADS="$threads" gds views
step chip-layout "build/chinook_acq/final.gds" make LEVEL=chinook_acq THREADS="$threads" gds

# Sign-off, engine first
step engine-signoff "$out/fit_engine/report.json" verdict signoff/fit_engine.toml "$out/fit_engine"
step chip-signoff "$out/chinook_acq/report.json" verdict signoff/chinook_acq.toml "$out/chinook_acq"

# Project checks on the final layouts
step scan-shift "build/gate/scan_shift" python3 scripts/scan_shift.py --level all
step bist-gate "build/gate/bist" python3 scripts/bist_gate.py --threads "$threads"
step workload-gate "build/gate/workload" python3 scripts/workload_gate.py --threads "$threads"
step four-state "build/gate/four_state" python3 scripts/four_state.py --netlist
step flat-timing "build/flat/reports" scripts/flat_timing.sh
step utilisation "build/chinook_acq/final.odb" python3 scripts/check_utilisation.py
step chains "build/chinook_acq/final.odb" python3 scripts/check_chains.py
step route-layers "build/chinook_acq/final.odb" python3 scripts/check_routed_layers.py

# Each project check on a bad input
step scan-shift-self-test "build/gate/scan_shift" python3 scripts/scan_shift.py --self-test
step bist-gate-self-test "build/gate/bist" python3 scripts/bist_gate.py --self-test
step workload-self-test "build/gate/workload" python3 scripts/workload_gate.py --self-test
step pin-map-self-test "build/chinook_acq/final.odb" python3 scripts/pin_map.py --self-test
step four-state-self-test "build/gate/four_state" python3 scripts/four_state.py --self-test
step flat-timing-self-test "build/flat/reports" scripts/flat_timing.sh --self-test
step utilisation-self-test "build/chinook_acq/final.odb" python3 scripts/check_utilisation.py --self-test
step chains-self-test "build/chinook_acq/final.odb" python3 scripts/check_chains.py --self-test
step route-layers-self-test "build/chinook_acq/final.odb" python3 scripts/check_routed_layers.py --self-test

echo
printf '%-22s %-6s %7s  %s\n' step result time "figures from"
printf '%s\n' "${results[@]}"
grep -h "^SIGNOFF" "$log"/engine-signoff.log "$log"/chip-signoff.log 2>/dev/null
echo "logs in $log"
[ "$failed" -eq 0 ]
