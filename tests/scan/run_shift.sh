#!/bin/bash
# ----------------------------------------------------------------
# run_shift.sh    Scan shift simulation of a netlist
# ----------------------------------------------------------------

set -euo pipefail

netlist=$1
chains=$2
work=$3
libs=$4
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
vvp -n "$work/shift.vvp" | tee "$work/shift.log"

grep -q '^8 passed, 0 failed$' "$work/shift.log"
