#!/usr/bin/env bash
# Flat timing of chinook_acq with both engines linked in, every mode, one corner per sta session
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/flat_timing.sh [--placed] [--chip-out DIR] [--engine-out DIR] [--corner slow|fast]
       [--mode func|shift|bist] [--self-test]"
placed=0
chip_out=build/signoff/chinook_acq
engine_out=build/signoff/fit_engine
self_test=0
corners="slow fast"
modes="func shift bist"
while [ $# -gt 0 ]; do
    case "$1" in
        --placed) placed=1 ;;
        --chip-out) chip_out="${2:?$usage}"; shift ;;
        --engine-out) engine_out="${2:?$usage}"; shift ;;
        --corner) corners="${2:?$usage}"; shift ;;
        --mode) modes="${2:?$usage}"; shift ;;
        --self-test) self_test=1 ;;
        *) echo "$usage"; exit 2 ;;
    esac
    shift
done

for tool in sta openroad timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL: $tool is not installed"
        exit 1
    fi
done

out=build/flat
reports=$out/reports
mkdir -p "$reports"

# Development inputs
# A placed database gives a netlist and estimated parasitics. The estimate's SPEF has no name
# map, so a net named like an instance would read as that instance's pin. Such nets are
# renamed in the session, and the database on disk is left as it is.
export_placed() {
    local level=$1 corner=$2
    local netlist=$out/placed/$level.v spef=$out/placed/${level}_$corner.spef
    local odb=build/$level/6_place.odb
    if [ ! -f "$odb" ]; then
        echo "FAIL: no placed database $odb"
        exit 1
    fi
    if [ -f "$spef" ] && [ "$spef" -nt "$odb" ] && [ "$netlist" -nt "$odb" ]; then
        return
    fi
    mkdir -p "$out/placed"
    cat > "$out/placed/export.tcl" <<'EOF'
source $::env(FLOW_DIR)/common.tcl
read_db $build/6_place.odb
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
    }
}
set_parasitic_rc
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set signals 0
    foreach pin [$master getMTerms] {
        incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
EOF
    if ! LEVEL=$level BUILD=build/$level THREADS=4 FLOW_DIR=flow ENGINE_VIEWS=build/fit_engine/views CORNER=$corner \
        FLAT_SPEF=$spef FLAT_NETLIST=$netlist \
        openroad -no_init -no_splash -exit -threads 4 "$out/placed/export.tcl" > "$out/placed/export_${level}_$corner.log" 2>&1; then
        echo "FAIL: export of $odb failed, see $out/placed/export_${level}_$corner.log"
        exit 1
    fi
}

# Inputs of one corner. The final ones are those of each level's whole sign-off run.
set_inputs() {
    local corner=$1
    if [ "$placed" -eq 1 ]; then
        export_placed fit_engine "$corner"
        export_placed chinook_acq "$corner"
        chip_netlist=$out/placed/chinook_acq.v
        engine_netlist=$out/placed/fit_engine.v
        chip_spef=$out/placed/chinook_acq_$corner.spef
        engine_spef=$out/placed/fit_engine_$corner.spef
        # Before the clock tree only the interface clocks are propagated, as in the flow.
        propagate=$(sed -n 's/^set propagated_clocks {\(.*\)}$/\1/p' flow/chinook_acq/settings.tcl)
    else
        local name
        name=$([ "$corner" = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C)
        chip_netlist=$chip_out/layout/final.v
        engine_netlist=$engine_out/layout/final.v
        chip_spef=$chip_out/parasitics/$name.spef
        engine_spef=$engine_out/parasitics/$name.spef
        propagate=all
    fi
}

# One sta session, which prints its result line or the reason it failed
session() {
    local mode=$1 corner=$2 log=$3
    shift 3
    env FLAT_MODE="$mode" FLAT_CORNER="$corner" FLAT_REPORTS="$reports" FLAT_PROPAGATE="$propagate" \
        FLAT_CHIP_NETLIST="$chip_netlist" FLAT_ENGINE_NETLIST="$engine_netlist" \
        FLAT_CHIP_SPEF="$chip_spef" FLAT_ENGINE_SPEF="$engine_spef" "$@" \
        timeout 1800 sta -no_init -no_splash -exit -threads 4 scripts/flat_timing.tcl > "$log" 2>&1
    local status=$?
    if [ "$status" -eq 124 ]; then
        echo "FAIL: $mode $corner timed out after 30 minutes"
        return 1
    fi
    grep -E "^(RESULT|note:|FAIL:)" "$log" | sed 's/^RESULT /flat /'
    if [ "$status" -eq 0 ] && grep -q "^PASS: $mode $corner$" "$log"; then
        return 0
    fi
    if ! grep -q "^FAIL:" "$log"; then
        echo "FAIL: $mode $corner stopped with status $status, see $log"
    fi
    return 1
}

# Self-test
# Each bad input must fail for its own reason: a core clock period cut to 2 ns, a missing
# engine SPEF, an engine SPEF without its first net, and an engine netlist that no longer
# defines fit_engine.
if [ "$self_test" -eq 1 ]; then
    set_inputs slow
    bad=$out/self_test
    reports=$bad/reports
    mkdir -p "$reports"
    sed 's/^create_clock -name core_clk -period 8.5106 /create_clock -name core_clk -period 2.0 /' \
        constraints/chinook_acq.func.sdc > "$bad/func.sdc"
    if cmp -s constraints/chinook_acq.func.sdc "$bad/func.sdc"; then
        echo "FAIL: self-test could not cut the core_clk period"
        exit 1
    fi
    if [ ! -f "$engine_spef" ] || [ ! -f "$engine_netlist" ]; then
        echo "FAIL: self-test needs the engine's netlist and parasitics ($engine_netlist, $engine_spef)"
        exit 1
    fi
    awk 'skip == 0 && /^\*D_NET / && done == 0 { skip = 1; done = 1; next }
         skip == 1 { if (/^\*END/) skip = 0; next }
         { print }' "$engine_spef" > "$bad/engine_short.spef"
    sed 's/^module fit_engine\b/module fit_engine_renamed/' "$engine_netlist" > "$bad/engine_renamed.v"

    caught=0
    cases=0
    check_case() {
        local name=$1 expect=$2
        shift 2
        cases=$((cases + 1))
        local text
        text=$(session func slow "$bad/$name.log" "$@")
        if [ $? -ne 0 ] && grep -q -- "$expect" <<< "$text"; then
            caught=$((caught + 1))
            echo "self-test: $name caught ($(grep -m1 "^FAIL" <<< "$text"))"
        else
            echo "self-test: $name NOT caught"
            echo "$text" | sed 's/^/    /'
        fi
    }
    check_case period_cut "negative setup slack" FLAT_SDC="$bad/func.sdc"
    check_case missing_spef "no engine parasitics" FLAT_ENGINE_SPEF="$bad/none.spef"
    check_case short_spef "parasitics missing" FLAT_ENGINE_SPEF="$bad/engine_short.spef"
    check_case black_box "linked to a cell model\|black box\|linking" FLAT_ENGINE_NETLIST="$bad/engine_renamed.v"
    echo "self-test: $caught of $cases bad inputs caught"
    [ "$caught" -eq "$cases" ]
    exit
fi

# Every mode at each corner
failed=0
runs=0
for corner in $corners; do
    set_inputs "$corner"
    for mode in $modes; do
        runs=$((runs + 1))
        start=$SECONDS
        if ! session "$mode" "$corner" "$reports/${mode}_$corner.out"; then
            failed=$((failed + 1))
        fi
        echo "      ($((SECONDS - start)) s)"
    done
done
if [ "$placed" -eq 1 ]; then
    echo "note: placed databases with estimated parasitics, a development run and no sign-off result"
fi
echo "flat timing: $([ "$failed" -eq 0 ] && echo PASS || echo FAIL) ($failed of $runs sessions failed)"
[ "$failed" -eq 0 ]
