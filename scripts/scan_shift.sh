#!/usr/bin/env bash
set -euo pipefail
netlist=$1
chains=$2
out=$3
root=$(cd "$(dirname "$0")/.." && pwd)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

[[ -s $netlist ]] || { echo "SCAN FAIL: no netlist at $netlist"; exit 1; }
[[ -s $chains ]] || { echo "SCAN FAIL: no chain list at $chains"; exit 1; }
command -v iverilog >/dev/null || { echo "SCAN FAIL: iverilog missing"; exit 1; }
mkdir -p "$out"

# CHAIN LENGTHS
python3 - "$chains" "$out/scan_lengths.vh" <<'PY'
import sys
lengths = [0] * 8
for line in open(sys.argv[1]):
    if line.startswith("#") or not line.strip():
        continue
    chain = int(line.split()[0])
    lengths[chain] += 1
if min(lengths) == 0 or max(lengths) > 2000:
    sys.exit(f"SCAN FAIL: chain lengths {lengths}")
# The stream runs 256 bits past the longest chain, which every chain then compares.
with open(sys.argv[2], "w") as header:
    header.write(f"localparam integer CYCLES = {max(lengths) + 256};\n")
    header.write("integer CHAIN_LENGTH [0:7];\ninitial begin\n")
    for chain, length in enumerate(lengths):
        header.write(f"  CHAIN_LENGTH[{chain}] = {length};\n")
    header.write("end\n")
print("chain lengths", lengths)
PY

# SIMULATION
sed -E 's/_ASAP7_75t_(L|SL|SRAM)\b/_ASAP7_75t_R/g' "$netlist" > "$out/netlist.v"

# Flop and latch outputs get a 10 ps delay in a copy of the kit's models. The models have no
# delays, so a flop behind a deeper clock tree branch would otherwise sample the new value
# of a flop ahead of it in the same time step.
sed -E 's/^(\s*buf) \((Q|QN),/\1 #0.01 (\2,/' "$cells"/asap7sc7p5t_SEQ_RVT_TT_*.v > "$out/sequential_cells.v"
grep -q 'buf #0.01 (QN,' "$out/sequential_cells.v" || { echo "SCAN FAIL: no flop output delay in the cell models"; exit 1; }
cell_models=("$out/sequential_cells.v" "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v)
iverilog -g2012 -I "$out" -o "$out/scan.vvp" -s scan_shift_tb \
    "$root/scripts/scan_shift_tb.v" "$out/netlist.v" \
    "$root/macros/fakeram7_64x256.sv" "$root/macros/fakeregfile_128x64.sv" \
    "${cell_models[@]}" > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; echo "SCAN FAIL: compile"; exit 1; }
timeout 1800 vvp -n "$out/scan.vvp" > "$out/run.log" 2>&1 || { tail -20 "$out/run.log"; echo "SCAN FAIL: simulation"; exit 1; }
grep -E "^SCAN" "$out/run.log"
grep -qx "SCAN PASS" "$out/run.log"
