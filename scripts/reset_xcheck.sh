#!/usr/bin/env bash
set -euo pipefail
netlist=$1
out=$2
root=$(cd "$(dirname "$0")/.." && pwd)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

[[ -s $netlist ]] || { echo "XCHECK FAIL: no netlist at $netlist"; exit 1; }
command -v iverilog >/dev/null || { echo "XCHECK FAIL: iverilog missing"; exit 1; }
mkdir -p "$out"

# The kit ships behavioural models for the regular threshold only, and the other flavours behave alike.
sed -E 's/_ASAP7_75t_(L|SL|SRAM)\b/_ASAP7_75t_R/g' "$netlist" > "$out/netlist.v"

# Flop and latch outputs get a 10 ps delay in a copy of the kit's models. The models have no
# delays, so a flop behind a deeper clock tree branch would otherwise sample the new value
# of a flop ahead of it in the same time step.
sed -E 's/^(\s*buf) \((Q|QN),/\1 #0.01 (\2,/' "$cells"/asap7sc7p5t_SEQ_RVT_TT_*.v > "$out/sequential_cells.v"
grep -q 'buf #0.01 (QN,' "$out/sequential_cells.v" || { echo "XCHECK FAIL: no flop output delay in the cell models"; exit 1; }
cell_models=("$out/sequential_cells.v" "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v)

iverilog -g2012 -o "$out/xcheck.vvp" -s reset_xcheck_tb \
    "$root/scripts/reset_xcheck_tb.v" "$out/netlist.v" \
    "$root/macros/fakeram7_64x256.sv" "$root/macros/fakeregfile_128x64.sv" \
    "${cell_models[@]}" > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; echo "XCHECK FAIL: compile"; exit 1; }
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || { tail -20 "$out/run.log"; echo "XCHECK FAIL: simulation"; exit 1; }
grep -E "^XCHECK" "$out/run.log" | tail -5
grep -qx "XCHECK PASS" "$out/run.log"
