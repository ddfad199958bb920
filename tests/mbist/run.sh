#!/bin/bash
# MBIST runs through the TAP on the RTL or on a netlist
set -euo pipefail
cd "$(dirname "$0")/../.."

mode=$1
out=$2
shift 2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
timeout_seconds=${MBIST_TIMEOUT:-600}
mkdir -p "$out"

sram_models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
cell_models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
    $kit/sg13g2_io/verilog/sg13g2_io.v"

case $mode in
rtl)
    files=${MBIST_FILES:-$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")}
    python3 tests/mbist/fault_sites.py "$out/fault_sites.svh"
    iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -I "$out" -o "$out/sim" -s mbist_tb \
        tests/mbist/mbist_tb.sv $files $cell_models $sram_models > "$out/build.log" 2>&1 \
        || { grep -v "sorry: ifnone" "$out/build.log" | head -20; echo "mbist: RTL build failed"; exit 1; }
    ;;
netlist)
    netlist=$1
    sdf=$2
    delays=$3
    shift 3
    [ "$delays" = min ] || [ "$delays" = max ] || { echo "mbist: delays must be min or max, not $delays"; exit 1; }
    for file in "$netlist" "$sdf"; do
        [ -s "$file" ] || { echo "mbist: $file is missing or empty"; exit 1; }
    done

    # The SRAM Liberty has its read arcs on A_CLK and B_CLK only, so those are copied to
    # the BIST clock pins, which MBIST reads through and which share the same clock nets.
    python3 tests/mbist/sdf_bist_arcs.py "$sdf" "$out/bist_arcs.sdf"

    # The Icarus SDF reader splits instance names at every dot, escaped or not, so both
    # files get the flat names with each dot written as two underscores.
    perl -pe 's/(\\\S+)/($name = $1) =~ s#\.#__#g; $name/ge' "$netlist" > "$out/netlist.v"
    perl -pe 's/\\\./__/g' "$out/bist_arcs.sdf" > "$out/annotated.sdf"
    python3 tests/mbist/fault_sites.py --netlist "$out/netlist.v" --separator __ "$out/fault_sites.svh"

    printf 'module bondpad_70x70 (pad);\n    inout pad;\nendmodule\n' > "$out/physical.v"
    printf 'module sdf_annotation;\n    initial $sdf_annotate("%s", mbist_tb.dut);\nendmodule\n' \
        "$out/annotated.sdf" > "$out/annotate.sv"
    iverilog -g2012 -gspecify -ginterconnect -T"$delays" -I "$out" -o "$out/sim" -s mbist_tb -s sdf_annotation \
        tests/mbist/mbist_tb.sv "$out/annotate.sv" "$out/physical.v" "$out/netlist.v" \
        $cell_models $sram_models > "$out/build.log" 2>&1 \
        || { grep -v "sorry: ifnone" "$out/build.log" | head -20; echo "mbist: netlist build failed"; exit 1; }
    ;;
*)
    echo "usage: run.sh rtl|netlist OUT_DIR [NETLIST SDF min|max] RUN..."
    exit 1
    ;;
esac

# Each run is NAME:KIND:MACRO (pass:none:-1, chroma1_last:last:1) and must end in MBIST PASS
[ $# -gt 0 ] || { echo "mbist: no run given"; exit 1; }
failed=0
passed=0
for run in "$@"; do
    IFS=: read -r name kind macro <<< "$run"
    log=$out/$name.log
    start=$(date +%s)
    status=0
    timeout -k 10 "$timeout_seconds" vvp -n "$out/sim" +fault_kind="$kind" +fault_macro="$macro" > "$log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    figure=$(grep -o '^FIGURE mbist_cycles [0-9]*' "$log" | awk '{print $3}' || true)

    # SDF annotation must be complete, or the delays are not the layout's
    # Icarus drops the specify timing checks, so a setup or hold violation on the MBIST
    # paths would go unseen and no netlist run can pass yet
    if [ "$mode" = netlist ]; then
        if grep -qE 'SDF ERROR|Could not find net' "$log"; then
            grep -E 'SDF ERROR|Could not find net' "$log" | sort | uniq -c | sort -rn | head -5
            echo "mbist: SDF annotation failed in $name"
        fi
        echo "mbist: the specify timing checks were not evaluated in $name"
        status=1
    fi
    if [ $status -eq 0 ] && grep -q "^MBIST PASS fault_kind=$kind " "$log" && ! grep -q '^FAIL' "$log" \
        && [ -n "$figure" ]; then
        echo "PASS $name ($kind, macro $macro): done after $figure link cycles, $seconds s"
        passed=$((passed + 1))
    else
        [ $status -eq 124 ] && echo "mbist: $name timed out after $timeout_seconds s"
        grep -E '^(FAIL|STATUS|TIMING|MBIST)' "$log" | head -20 || true
        echo "FAIL $name ($kind, macro $macro), exit $status, $seconds s, log $log"
        failed=$((failed + 1))
    fi
done
echo "mbist $mode: $passed passed, $failed failed"
[ $failed -eq 0 ]
