#!/bin/bash
# ----------------------------------------------------------------
# run_shift.sh    Scan shift simulation of a netlist
# ----------------------------------------------------------------

set -euo pipefail

netlist=$1
chains=$2
work=$3
libs=$4
jobs=${5:-8}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$work"

# Cell models from the Liberty functions
if [ ! -s "$work/cells.v" ]; then
  yosys -q -p "read_liberty -ignore_miss_func $libs; write_verilog -noattr $work/cells.v"
fi

# One clock gate model for each ICG cell in the netlist
for cell in $(grep -o 'ICGx[0-9A-Za-z]*_ASAP7_75t_[A-Z]*' "$netlist" | sort -u); do
  sed "s/ICG_MODEL/$cell/" "$here/clock_gate_model.v"
done > "$work/clock_gates.v"

# Chain lengths from the stitching order
{
  echo "function automatic int chain_length(input int chain);"
  echo "  case (chain)"
  awk '$1 == "chain" { printf "    %d: return %d;\n", $2, $4 }' "$chains"
  echo "    default: return 0;"
  echo "  endcase"
  echo "endfunction"
  awk '$1 == "chain" && $4 > max { max = $4 } END { printf "localparam int MAX_LENGTH = %d;\n", max }' "$chains"
} > "$work/scan_setup.svh"

# Port connections. Synthesis may have split the buses into escaped
# bit names (\scan_in[0] ), which must be connected bit by bit.
{
  printf '`define SCAN_PORTS .clk_core(clk), .clk_fabric(clk), .rst_core_n(1'"'"'b1), '
  printf '.rst_fabric_n(1'"'"'b1), .scan_en(1'"'"'b1)'
  if grep -q '\\scan_in\[0\]' "$netlist"; then
    for k in 0 1 2 3 4 5 6 7; do
      printf ', .\\scan_in[%d] (scan_in[%d]), .\\scan_out[%d] (scan_out[%d])' "$k" "$k" "$k" "$k"
    done
  else
    printf ', .scan_in(scan_in), .scan_out(scan_out)'
  fi
  echo
} >> "$work/scan_setup.svh"

iverilog -g2012 -o "$work/shift.vvp" -I "$work" \
  "$here/scan_shift_tb.sv" "$here/macro_stubs.v" "$work/clock_gates.v" "$work/cells.v" "$netlist"

# One run for each chain, as many at a time as JOBS allows: run K shifts
# random bits into chain K and zeros into the others, and checks every
# chain's output. A chain passes when it passed in all eight runs, so a
# bit lost or crossing into another chain fails it.
rm -f "$work"/shift_active[0-7].log
for k in 0 1 2 3 4 5 6 7; do
  echo "$k"
done | xargs -P "$jobs" -I{} sh -c 'vvp -n "$1/shift.vvp" +active={} > "$1/shift_active{}.log" 2>&1' sh "$work" || true

for k in 0 1 2 3 4 5 6 7; do
  grep '^chain [0-9]*: cycle' "$work/shift_active$k.log" | sed "s/^/run $k: /" || true
done

cat "$work"/shift_active[0-7].log | awk '
  /^chain [0-9]+: [0-9]+ flip-flops, [0-9]+ bits checked, [0-9]+ wrong$/ {
    k = $2 + 0
    seen[k]++
    length_of[k] = $3
    checked[k] += $5
    if (!(k in least) || $5 < least[k]) least[k] = $5
    wrong[k] += $8
  }
  END {
    passed = 0
    failed = 0
    for (k = 0; k < 8; k++) {
      printf "chain %d: %d flip-flops, %d bits checked in %d of 8 runs, %d wrong\n", k, length_of[k], checked[k], seen[k], wrong[k]
      if (seen[k] == 8 && length_of[k] > 0 && least[k] >= 64 && wrong[k] == 0) passed++
      else failed++
    }
    printf "%d passed, %d failed\n", passed, failed
  }' | tee "$work/shift.log"

grep -q '^8 passed, 0 failed$' "$work/shift.log"
