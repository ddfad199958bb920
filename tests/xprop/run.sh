#!/bin/bash
# Four-state reset check in Icarus: build, run, and pass only on XCHECK PASS
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${XCHECK_OUT:-build/xprop}
files=${XCHECK_FILES:-$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -o "$out/sim" -s x_after_reset \
    tests/xprop/x_after_reset.sv $files \
    $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $kit/sg13g2_io/verilog/sg13g2_io.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    > "$out/build.log" 2>&1

timeout 600 vvp -n "$out/sim" > "$out/run.log" 2>&1
tail -n 3 "$out/run.log"
if grep -q "ERROR" "$out/run.log"; then
    echo "xcheck: an assertion failed"
    exit 1
fi
grep -q "^XCHECK PASS" "$out/run.log"
