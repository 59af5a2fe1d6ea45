#!/usr/bin/env bash
# Every level from a clean checkout to GDS, sign-off on each, then the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
# The gate-level runs and checks beside sign-off take a quarter of the threads.
check_threads=$(( threads / 4 > 0 ? threads / 4 : 1 ))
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

# Steps that run beside the others: a group runs its steps in order in a subshell, and their
# lines join the results when finish_background waits for it.
background_names=()
background_pids=()
background_group() {
  local name="$1"
  shift
  ( results=(); failed=0; "$@"; printf '%s\n' "${results[@]}" > "$log/$name.result"; exit "$failed" ) &
  background_pids+=($!)
  background_names+=("$name")
}
background() {
  background_group "$1" step "$@"
}
finish_background() {
  local index lines
  for index in "${!background_pids[@]}"; do
    wait "${background_pids[$index]}" || failed=$((failed + 1))
    if mapfile -t lines < "$log/${background_names[$index]}.result" && [ "${#lines[@]}" -gt 0 ]; then
      results+=("${lines[@]}")
    else
      results+=("$(printf '%-22s %-6s' "${background_names[$index]}" FAIL)")
    fi
  done
}

# Sign-off's verdict line, which is OPEN while pending rows stand
verdict() {
  local config="$1" folder="$2"
  signoff run "$config" -j "$threads" --record --out "$folder" | tee /dev/stderr | tail -1 | grep -q '^SIGNOFF \(PASS\|OPEN\)'
}

# Layouts
# The engine and the chip's base from release 1.1's RTL, then the changes of releases 1.2 and
# 1.2.1 as metal-only ECOs, each on the chip's database before it, with the patched RTL
# resynthesised beside them
step engine-layout "build/fit_engine/final.gds" make LEVEL=fit_engine THREADS="$threads" gds views
step chip-base "build/chinook_acq/final.odb" make LEVEL=chinook_acq THREADS="$threads" final
step chip-eco-synth "build/eco/chinook_acq/1_synth.v" make LEVEL=chinook_acq THREADS="$threads" eco-synth
step chip-eco "build/eco/chinook_acq/final.gds" make LEVEL=chinook_acq THREADS="$threads" eco-gds eco-engine
step eco-layers "build/eco/chinook_acq/reports/eco_layers.rpt" python3 scripts/eco_layers.py
step eco-layers-1-1 "build/eco/chinook_acq/reports/eco_layers_1_1.rpt" python3 scripts/eco_layers.py \
  --base build/chinook_acq/final.def --report build/eco/chinook_acq/reports/eco_layers_1_1.rpt

# The chip's GDS flat, with the engines' layout in it: the strict antenna deck on the whole die,
# and the kit's main and extra DRC rules on windows cut from it. Both run beside sign-off.
background antenna-gds "build/antenna_gds/antenna_gds.rpt" python3 scripts/check_antenna_gds.py \
  --gds build/eco/chinook_acq/final.gds
background flat-drc "build/flat_drc/flat_drc.rpt" python3 scripts/flat_drc.py \
  --gds build/eco/chinook_acq/final.gds --jobs 1

# Project checks on the final layouts, the chip's being release 1.2.2's. They read the final
# netlists and databases only, so they run beside sign-off, on their own share of the threads.
eco=build/eco
chip_db=$eco/chinook_acq/final.odb
project_checks() {
  local threads="$check_threads"
  step scan-shift "$eco/gate/scan_shift" env BUILD_ROOT=$eco python3 scripts/scan_shift.py --level all
  step bist-gate "$eco/gate/bist" env BUILD_ROOT=$eco python3 scripts/bist_gate.py --threads "$threads"
  step workload-gate "$eco/gate/workload" env BUILD_ROOT=$eco python3 scripts/workload_gate.py --threads "$threads"
  step four-state "$eco/gate/four_state" env BUILD_ROOT=$eco python3 scripts/four_state.py --netlist
  step irq-gate "build/gate/irq" python3 scripts/irq_gate.py --threads "$threads"
  step bist-readout-gate "build/gate/bist_readout" python3 scripts/bist_readout_gate.py --threads "$threads"
  step utilisation "$chip_db" python3 scripts/check_utilisation.py --chip "$chip_db"
  step chains "$chip_db" python3 scripts/check_chains.py --chip "$chip_db"
  step route-layers "$chip_db" python3 scripts/check_routed_layers.py --chip "$chip_db"

  # Each project check on a bad input
  step scan-shift-self-test "$eco/gate/scan_shift" env BUILD_ROOT=$eco python3 scripts/scan_shift.py --self-test
  step bist-gate-self-test "$eco/gate/bist" env BUILD_ROOT=$eco python3 scripts/bist_gate.py --self-test
  step workload-self-test "$eco/gate/workload" env BUILD_ROOT=$eco python3 scripts/workload_gate.py --self-test
  step pin-map-self-test "build/chinook_acq/final.odb" python3 scripts/pin_map.py --self-test
  step four-state-self-test "$eco/gate/four_state" env BUILD_ROOT=$eco python3 scripts/four_state.py --self-test
  step utilisation-self-test "build/chinook_acq/final.odb" python3 scripts/check_utilisation.py --self-test
  step chains-self-test "build/chinook_acq/final.odb" python3 scripts/check_chains.py --self-test
  step route-layers-self-test "build/chinook_acq/final.odb" python3 scripts/check_routed_layers.py --self-test
  step irq-gate-self-test "build/gate/irq/self_test" python3 scripts/irq_gate.py --self-test --threads "$threads"
  step bist-readout-gate-self-test "build/gate/bist_readout/self_test" python3 scripts/bist_readout_gate.py --self-test \
    --threads "$threads"
  step antenna-gds-self-test "build/antenna_gds/self_test" python3 scripts/check_antenna_gds.py --self-test
  step flat-drc-self-test "build/flat_drc/self_test" python3 scripts/flat_drc.py --self-test
  step eco-layers-self-test "build/eco/chinook_acq/reports/eco_layers.rpt" python3 scripts/eco_layers.py --self-test
}

background_group project-checks project_checks

# Sign-off, engine first
step engine-signoff "$out/fit_engine/report.json" verdict signoff/fit_engine.toml "$out/fit_engine"
step chip-signoff "$out/chinook_acq/report.json" verdict signoff/chinook_acq.toml "$out/chinook_acq"
step eco-new-paths "build/eco/chinook_acq/reports" make LEVEL=chinook_acq THREADS="$threads" eco-new-paths

# Flat timing reads sign-off's extraction
step flat-timing "build/flat/reports" scripts/flat_timing.sh
step flat-timing-self-test "build/flat/reports" scripts/flat_timing.sh --self-test

finish_background

echo
printf '%-22s %-6s %7s  %s\n' step result time "figures from"
printf '%s\n' "${results[@]}"
grep -h "^SIGNOFF" "$log"/engine-signoff.log "$log"/chip-signoff.log 2>/dev/null
echo "logs in $log"
[ "$failed" -eq 0 ]
