#!/bin/bash
# Revision codes of a final netlist, read at its pins
set -euo pipefail
cd "$(dirname "$0")/../.."

[ $# -ge 2 ] && [ $# -le 4 ] || { echo "usage: run.sh OUT_DIR NETLIST [IDCODE] [ID]"; exit 1; }
out=$1
netlist=$2
idcode=${3:-1DB80001}
idcode=${idcode#0x}
chip_id=${4:-DB01}
chip_id=${chip_id#0x}
timeout_seconds=${REVISION_TIMEOUT:-600}

[[ $idcode =~ ^[0-9A-Fa-f]{8}$ ]] || { echo "revision: IDCODE $idcode is not 8 hex digits"; exit 1; }
[[ $chip_id =~ ^[0-9A-Fa-f]{4}$ ]] || { echo "revision: ID $chip_id is not 4 hex digits"; exit 1; }
[ -s "$netlist" ] || { echo "revision: $netlist is missing or empty"; exit 1; }
mkdir -p "$out"
start=$(date +%s)

# We run at zero delay on the standard cells that Yosys builds from the Liberty, whose flops
# update only after every clock edge of the time step, so no bit can be lost behind a deeper
# clock branch as it was with the kit's models in the scan shift. The codes are constants, so
# their timing is left to STA.
python3 - "$netlist" "$out" <<'END' || { echo "revision: netlist copy failed"; exit 1; }
import os
import sys

sys.path[:0] = ["tests", "tests/scan"]
from gate_netlist import plain_netlist
from gate_scan import zero_delay_models

netlist, names = plain_netlist(sys.argv[1], sys.argv[2], "revision")
with open(os.path.join(sys.argv[2], "models.txt"), "w") as out:
    out.write("\n".join(zero_delay_models(netlist, sys.argv[2])) + "\n")
END

iverilog -g2012 -DFUNCTIONAL -o "$out/sim" -s revision_tb \
    tests/revision/revision_tb.sv "$out/netlist.v" $(cat "$out/models.txt") > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; echo "revision: build failed"; exit 1; }
built=$(date +%s)

# Simulation
status=0
timeout -k 10 "$timeout_seconds" vvp -n "$out/sim" +idcode="$idcode" +chip_id="$chip_id" > "$out/sim.log" 2>&1 \
    || status=$?
finished=$(date +%s)
grep -E '^(IDCODE|ID|FAIL|PASS|ERROR|Error)' "$out/sim.log" || true

problems=()
[ "$status" -eq 0 ] || problems+=("exit $status")
[ "$status" -ne 124 ] || problems+=("time-out after $timeout_seconds s")
! grep -q '^FAIL' "$out/sim.log" || problems+=("$(grep -c '^FAIL' "$out/sim.log") FAIL lines")
grep -q '^PASS revision' "$out/sim.log" || problems+=("no PASS")
timing="build $((built - start)) s, simulation $((finished - built)) s"

if [ ${#problems[@]} -gt 0 ]; then
    summary=$(printf '%s, ' "${problems[@]}")
    echo "FAIL revision of $netlist against IDCODE $idcode and ID $chip_id: ${summary%, } ($timing)"
    exit 1
fi
echo "PASS revision of $netlist, IDCODE $idcode and ID $chip_id ($timing)"
