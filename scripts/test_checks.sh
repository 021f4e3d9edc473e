#!/usr/bin/env bash
# Bad-input tests of the project's checks

# Each case runs one check on an input that misses its target and expects exit status 1 (a miss),
# or on an input that cannot be measured and expects status 2. Any other status fails the case.
# The timing and power cases need a database with a clock tree (first argument) and its netlist
# (second argument), and the power case the full-load activity of an earlier power check.

set -uo pipefail
cd "$(dirname "$0")/.."

tree_def=${1:-build/hfg/11_final.def}
netlist=${2:-build/hfg/11_final.v}
chains=${CHAINS:-build/hfg/7_cts.chains}
work=build/checks/tests
python=${PYTHON:-python3}
mkdir -p "$work"

passed=0
failed=0

expect() {
    local expected=$1 name=$2
    shift 2
    echo "test_checks: $name"
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    tail -3 "$work/$name.log" | sed 's/^/    /'
    if [ "$status" -eq "$expected" ]; then
        echo "test_checks: $name ended with $status as expected"
        passed=$((passed + 1))
    else
        echo "test_checks: $name ended with $status, expected $expected; see $work/$name.log"
        failed=$((failed + 1))
    fi
}

# check that a missing input is never a pass
expect 2 missing_def $python scripts/check_outline.py --def "$work/no_such.def"

# outline, SLVT share and clock gating on small netlists of their own
expect 1 outline_square $python scripts/check_outline.py --def tests/cases/outline_square.def
expect 1 outline_low_utilization $python scripts/check_outline.py --def tests/cases/outline_low_utilization.def
expect 1 slvt_heavy $python scripts/check_slvt.py --netlist tests/cases/slvt_heavy.v
expect 1 ungated_flops $python scripts/check_clock_gating.py --netlist tests/cases/ungated_flops.v

# clock trunks at an illegal rule width, routed as taper and partly on M7
expect 1 clock_trunk_taper $python scripts/check_clock_trunk.py --def tests/cases/clock_trunk_taper.def \
    --lef "${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lef/asap7_tech_1x_201209.lef"

# scan chain list one flop short of the netlist
if [ -f "$chains" ]; then
    awk -f tests/cases/scan_chain_short.awk "$chains" "$chains" > "$work/short.chains"
fi
expect 1 scan_chain_short $python scripts/check_scan_shift.py --netlist "$netlist" --chains "$work/short.chains" \
    --work "$work/scan_chain_short"

# chain list with a flop of another clock leaf in the middle of a leaf's run
if [ -f "$chains" ]; then
    awk -f tests/cases/scan_chain_leaf_split.awk "$chains" "$chains" > "$work/leaf_split.chains"
fi
expect 1 scan_chain_leaf_split $python scripts/check_floorplan.py --def "$tree_def" --chains "$work/leaf_split.chains" \
    --settings flow/settings.tcl --lef-dir "${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lef" --leaf-order
if ! grep -q "FAIL chain leaf order" "$work/scan_chain_leaf_split.log"; then
    echo "test_checks: scan_chain_leaf_split did not fail on the leaf order"
    failed=$((failed + 1))
fi

# final DEF with one spare output on a functional net, and with one spare flop left out
awk -f tests/cases/spares_output_used.awk "$tree_def" > "$work/spares_output_used.def"
expect 1 spares_output_used $python scripts/check_spares.py --def "$work/spares_output_used.def" --chains "$chains"
if ! grep -q "^spare_outputs_connected 1 .* FAIL" "$work/spares_output_used.log"; then
    echo "test_checks: spares_output_used did not fail on the connected output"
    failed=$((failed + 1))
fi
awk -f tests/cases/spares_flop_dropped.awk "$tree_def" > "$work/spares_flop_dropped.def"
expect 1 spares_flop_dropped $python scripts/check_spares.py --def "$work/spares_flop_dropped.def" --chains "$chains"
if ! grep -q "^spare_clusters_complete 27 .* FAIL" "$work/spares_flop_dropped.log"; then
    echo "test_checks: spares_flop_dropped did not fail on the incomplete cluster"
    failed=$((failed + 1))
fi

# RTL with a lost reset on an AXI response
rm -rf "$work/reset_x_lost_reset" && mkdir -p "$work/reset_x_lost_reset"
cp -r rtl design.json "$work/reset_x_lost_reset/"
if ! patch -s -d "$work/reset_x_lost_reset" -p1 < tests/cases/reset_x_lost_reset.patch; then
    echo "test_checks: the lost-reset patch no longer applies to the RTL"
    failed=$((failed + 1))
fi
expect 1 reset_x_lost_reset $python scripts/check_reset_x.py --rtl-root "$work/reset_x_lost_reset" \
    --work "$work/reset_x_lost_reset/sim"

# RTL whose race tracker root gate has lost a term of its enable
rm -rf "$work/tracker_root_term" && mkdir -p "$work/tracker_root_term"
cp -r rtl design.json "$work/tracker_root_term/"
if ! patch -s -d "$work/tracker_root_term" -p1 < tests/cases/tracker_root_enable_term.patch; then
    echo "test_checks: the root enable patch no longer applies to the RTL"
    failed=$((failed + 1))
fi
expect 1 tracker_root_term $python scripts/check_tracker_gates.py --rtl-root "$work/tracker_root_term" \
    --work "$work/tracker_root_term/sim"

# final netlist with the epoch flop left uninitialized
expect 1 gate_x_no_init $python scripts/check_gate_x.py --netlist "$netlist" --no-init --work "$work/gate_x_no_init"

# placed database without a clock tree, which the timing checks cannot judge
placed_def=${PLACED_DEF:-build/hfg/6_place.def}
expect 2 no_tree $python scripts/check_rx_spread.py --def "$placed_def" --work "$work/no_tree"

# clock leaves made 150 ps late on the tree's database
for check in clock_tree rx_spread tx_window; do
    expect 1 "late_leaves_$check" $python "scripts/check_$check.py" --def "$tree_def" \
        --extra tests/cases/late_clock_leaves.tcl --work "$work/late_leaves_$check"
done

# full-load activity given as the idle activity
workload_saif=build/checks/idle_power/netlist_workload/workload.saif
expect 1 idle_as_workload $python scripts/check_idle_power.py --netlist "$netlist" --def "$tree_def" \
    --idle-saif "$workload_saif" --workload-saif "$workload_saif" --work "$work/idle_as_workload"

# The layout with every RVT cell turned back into LVT leaks about five times as much at the hot
# slow corner, which must fail the ratio there while the typical corner passes.
idle_saif=build/checks/idle_power/netlist_idle/idle.saif
sed -f tests/cases/all_lvt.sed "$tree_def" > "$work/all_lvt.def"
expect 1 idle_all_lvt $python scripts/check_idle_power.py --netlist "$netlist" --def "$work/all_lvt.def" \
    --idle-saif "$idle_saif" --workload-saif "$workload_saif" --work "$work/idle_all_lvt"
if ! grep -q "^idle_power_ratio_slow_pct .* FAIL" "$work/idle_all_lvt.log" || \
        ! grep -q "^idle_power_ratio_pct .* PASS" "$work/idle_all_lvt.log"; then
    echo "test_checks: idle_all_lvt did not fail at the slow corner alone"
    failed=$((failed + 1))
fi

# hand-off parasitics with one net renamed, read back at one corner
handoff_spef=${HANDOFF_SPEF:-build/hfg/views/hfg.spef}
rm -rf "$work/net_renamed.spef" "$work/readback_net_renamed"
if [ -f "$handoff_spef" ]; then
    sed -f tests/cases/spef_net_renamed.sed "$handoff_spef" > "$work/net_renamed.spef"
    make --no-print-directory -s THREADS="${THREADS:-8}" READBACK="$work/readback_net_renamed" \
        READBACK_SPEF="$work/net_renamed.spef" "$work/readback_net_renamed/func_fast.result" \
        > "$work/readback_net_renamed_make.log" 2>&1
fi
expect 1 readback_net_renamed $python flow/sdc_readback.py check "$work/readback_net_renamed/func_fast.log"
if ! grep -q "drivers have no parasitics" "$work/readback_net_renamed.log"; then
    echo "test_checks: readback_net_renamed did not fail on the annotation"
    failed=$((failed + 1))
fi

# Liberty views: the slow view with one east input renamed, against the LEF and the netlist, and the
# typical view labelled as the slow one, against the layout's timing at the slow corner
views=${HANDOFF_VIEWS:-build/hfg/views}
rm -f "$work/liberty_pin_renamed.lib" "$work/liberty_typical_as_slow.lib"
if [ -f "$views/hfg_slow.lib" ]; then
    sed -f tests/cases/liberty_pin_renamed.sed "$views/hfg_slow.lib" > "$work/liberty_pin_renamed.lib"
fi
expect 1 liberty_pin_renamed $python scripts/liberty_readback.py --views "$views" --def "$tree_def" --corners slow \
    --liberty "slow=$work/liberty_pin_renamed.lib" --no-timing --report "$work/liberty_pin_renamed.rpt" \
    --work "$work/liberty_pin_renamed"
if ! grep -q "^slow pins: FAIL" "$work/liberty_pin_renamed.rpt"; then
    echo "test_checks: liberty_pin_renamed did not fail on the pins"
    failed=$((failed + 1))
fi
if [ -f "$views/hfg_typical.lib" ]; then
    sed -f tests/cases/liberty_typical_as_slow.sed "$views/hfg_typical.lib" > "$work/liberty_typical_as_slow.lib"
fi
expect 1 liberty_typical_as_slow $python scripts/liberty_readback.py --views "$views" --def "$tree_def" --corners slow \
    --liberty "slow=$work/liberty_typical_as_slow.lib" --report "$work/liberty_typical_as_slow.rpt" \
    --work "$work/liberty_typical_as_slow"
if ! grep -q "^slow operating point: PASS" "$work/liberty_typical_as_slow.rpt" || \
        ! grep -q "^slow timing, written: FAIL" "$work/liberty_typical_as_slow.rpt"; then
    echo "test_checks: liberty_typical_as_slow did not fail on the timing alone"
    failed=$((failed + 1))
fi

echo "test_checks: $passed failed as expected, $failed did not"
test "$failed" -eq 0
