#!/bin/bash
# Unit activity or clock gate enables in the workload run, with a monitor as a second top level beside the bench
set -euo pipefail

monitor=activity
if [ "${1:-}" = "--gates" ]; then
    monitor=gates
    shift
fi
[ $# -ge 1 ] && [ $# -le 2 ] || { echo "usage: run.sh [--gates] BUILD_DIR [SOURCE_ROOT]"; exit 1; }
repo=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$1"
out=$(cd "$1" && pwd)
source_root=$(cd "${2:-${POWER_SOURCE:-$repo}}" && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
files=$(cd "$source_root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Cell models
# Yosys builds the standard cells from the Liberty and the clock gate comes from the scan
# simulation. The pads are the kit's own, because the Yosys tri-state pad under Verilator
# releases spi_miso in the middle of a read. Their inout pad pins are what ASSIGNIN reports.
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v"
python3 -c "import sys; sys.path.insert(0, '$repo/flow'); from scan_sim import CLOCK_GATE; print(CLOCK_GATE)" > "$out/clock_gate.v"
libraries=(
    "$out/cells.v"
    "$out/clock_gate.v"
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

# Monitor
# The gate monitor is generated from the RTL under test, so that it names every gate
if [ $monitor = gates ]; then
    python3 "$repo/tests/power/gate_monitor.py" "$source_root" "$out/gate_monitor.sv"
    monitor_file=$out/gate_monitor.sv
    tag=GATE
    table=$out/gate_shares.txt
    title="Clock gate enables in the workload run of $source_root"
else
    monitor_file=$repo/tests/power/activity_monitor.sv
    tag=ACTIVITY
    table=$out/activity.txt
    title="Unit activity in the workload run of $source_root"
fi

# Build
# The models go in as libraries, so that only the bench and the monitor are top levels
cd "$source_root"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -Wno-MULTITOP -Wno-ASSIGNIN -DFUNCTIONAL -DUNIT_DELAY= \
    --Mdir "$out/obj" --cc --main --exe --prefix Vbench -o bench --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 -Itb -Irtl \
    $(printf -- "-v %s " "${libraries[@]}") $files tb/hdbtrx_tb_pkg.sv tb/hdbtrx_tb.sv \
    "$monitor_file" > "$out/build.log" 2>&1 \
    || { grep -m 20 "%Error" "$out/build.log"; echo "power $monitor: build failed"; exit 1; }
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/compile.log" 2>&1 \
    || { tail -20 "$out/compile.log"; echo "power $monitor: compile failed"; exit 1; }

# Workload run
run_workload() {
    prlimit --fsize=50000000 --core=0 --stack=1000000000 "$out/obj/bench" +verilator+seed+1 +test=workload +period_ns=10 \
        "$@" > "$out/run.log" 2>&1 || true
    grep -q "^BENCH PASS" "$out/run.log" || { tail -20 "$out/run.log"; echo "power $monitor: the workload run failed"; exit 1; }
}

# Window
# The activity table also covers the [power] window of the sign-off configuration. Its ends are
# times or the names of FIGURE lines, which a first run of the workload prints.
window=()
if [ $monitor = activity ] && [ -f "$source_root/signoff/hdbtrx.toml" ]; then
    read -r from_ns to_ns < <(python3 -c "
import sys, tomllib
power = tomllib.load(open(sys.argv[1], 'rb')).get('power', {})
print(power.get('from_ns', '-'), power.get('to_ns', '-'))" "$source_root/signoff/hdbtrx.toml")
    [ -n "${to_ns:-}" ] || { echo "power $monitor: cannot read [power] of $source_root/signoff/hdbtrx.toml"; exit 1; }
    if [ "$from_ns" != - ] && [ "$to_ns" != - ]; then
        figure_ns() {
            if [[ $1 =~ ^[0-9.]+$ ]]; then
                echo "$1"
            else
                sed -n "s/^FIGURE $1 \([0-9.]*\)$/\1/p" "$out/run.log" | tail -1
            fi
        }
        run_workload
        from_value=$(figure_ns "$from_ns")
        to_value=$(figure_ns "$to_ns")
        [ -n "$from_value" ] && [ -n "$to_value" ] \
            || { echo "power $monitor: the workload run printed no window ($from_ns, $to_ns)"; exit 1; }
        window=(+activity_from_ns="$from_value" +activity_to_ns="$to_value")
    fi
fi

run_workload "${window[@]}"
grep -q "^$tag DONE" "$out/run.log" || { grep "^$tag" "$out/run.log" | tail -3; echo "power $monitor: no table"; exit 1; }
{
    echo "$title"
    echo
    sed -n "s/^$tag //p" "$out/run.log" | grep -v "^DONE"
} > "$table"
cat "$table"
