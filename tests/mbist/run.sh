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
plusargs=()

case $mode in
rtl)
    sram_models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    cell_models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $kit/sg13g2_io/verilog/sg13g2_io.v"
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

    # Same plain-named netlist and SDF copies as the scan simulation
    python3 tests/mbist/prepare_netlist.py "$netlist" "$sdf" "$out" || { echo "mbist: netlist copy failed"; exit 1; }
    iverilog -g2012 -gspecify -ginterconnect -T"$delays" -I "$out" -o "$out/sim" -s mbist_tb \
        tests/mbist/mbist_tb.sv "$out/netlist.v" $(cat "$out/models.txt") > "$out/build.log" 2>&1 \
        || { grep -v "sorry: ifnone" "$out/build.log" | head -20; echo "mbist: netlist build failed"; exit 1; }
    dropped_checks=$(grep -c "Timing checks are not supported" "$out/build.log" || true)

    # The kit's models without SDF give 0 ns from TCK to TDO and 1 ns from a
    # BIST clock to read data, against at least 0.95 and 2.3 ns with the fast
    # SDF, so these floors show that the SDF took effect.
    plusargs=(+sdf="$out/netlist.sdf" +least_delay=0.5 +least_read_delay=1.5)
    ;;
*)
    echo "usage: run.sh rtl|netlist OUT_DIR [NETLIST SDF min|max] RUN..."
    exit 1
    ;;
esac

# Each run is NAME:KIND:MACRO[:EXPECTED] (pass:none:-1, chroma1_last:last:1).
# EXPECTED is the macro whose fail bit the status must show, by default the
# faulted one. Up to MBIST_JOBS runs share the simulation image at a time.
[ $# -gt 0 ] || { echo "mbist: no run given"; exit 1; }
jobs=${MBIST_JOBS:-1}

simulate() {
    local start status=0
    start=$(date +%s)
    timeout -k 10 "$timeout_seconds" vvp -n "$out/sim" +fault_kind="$2" +fault_macro="$3" +expected_macro="$4" \
        "${plusargs[@]}" > "$out/$1.log" 2>&1 || status=$?
    echo "$status $(( $(date +%s) - start ))" > "$out/$1.exit"
}

for run in "$@"; do
    IFS=: read -r name kind macro expected <<< "$run"
    rm -f "$out/$name.exit"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    simulate "$name" "$kind" "$macro" "${expected:-$macro}" &
done
wait

failed=0
passed=0
for run in "$@"; do
    IFS=: read -r name kind macro expected <<< "$run"
    expected=${expected:-$macro}
    log=$out/$name.log
    status=1
    seconds=0
    [ -s "$out/$name.exit" ] && read -r status seconds < "$out/$name.exit"
    figure=$(grep -o '^FIGURE mbist_cycles [0-9]*' "$log" | awk '{print $3}' || true)
    read_back=$(grep -o '^STATUS first capture with done 0x[0-9a-f]*' "$log" | awk '{print $NF}' || true)
    expected_status=$(printf '0x%04x' $(( 0x7f | (expected >= 0 ? 1 << (expected + 7) : 0) )))
    problems=()

    [ "$status" -eq 0 ] || problems+=("exit $status")
    [ "$status" -ne 124 ] || problems+=("time-out after $timeout_seconds s")
    grep -q "^MBIST PASS fault_kind=$kind " "$log" || problems+=("no MBIST PASS")
    ! grep -q '^FAIL' "$log" || problems+=("$(grep -c '^FAIL' "$log") FAIL lines")
    [ -n "$figure" ] || problems+=("never done")
    [ "$read_back" = "$expected_status" ] || problems+=("status ${read_back:-none} instead of $expected_status")

    # Annotation must be complete, or the delays are not the layout's
    if [ "$mode" = netlist ]; then
        messages=$(grep -cE 'SDF (ERROR|WARNING)|^ERROR|^Error' "$log" || true)
        [ "$messages" -eq 0 ] || problems+=("$messages messages from the SDF annotation")
        grep -q '^DELAY' "$log" || problems+=("no delay figures")
    fi

    if [ ${#problems[@]} -eq 0 ]; then
        echo "PASS $name ($kind, macro $macro): done after $figure link cycles, status $read_back, $seconds s"
        passed=$((passed + 1))
    else
        grep -E '^(SDF|ERROR|Error|FAIL|STATUS|MBIST)' "$log" | head -20 || true
        summary=$(printf '%s, ' "${problems[@]}")
        echo "FAIL $name ($kind, macro $macro): ${summary%, }, $seconds s, log $log"
        failed=$((failed + 1))
    fi
    if [ "$mode" = netlist ]; then
        grep '^DELAY' "$log" || true
        echo "mbist: Icarus evaluated no timing check in $name ($dropped_checks dropped at build)," \
            "so setup and hold in MBIST mode rest on sign-off timing of mode mbist"
    fi
done
echo "mbist $mode: $passed passed, $failed failed"
[ $failed -eq 0 ]
