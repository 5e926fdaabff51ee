#!/usr/bin/env bash
# ----------------------------------------------------------------
# run.sh    Four-state Icarus run of iguana_sre after reset
# ----------------------------------------------------------------

set -euo pipefail

output=${1:?usage: run.sh OUTPUT_FOLDER}
mkdir -p "$output"

for tool in iverilog vvp python3; do
    if ! command -v "$tool" > /dev/null; then
        echo "xprop: $tool is not installed" >&2
        exit 1
    fi
done

mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [ "${#rtl_files[@]}" -eq 0 ]; then
    echo "xprop: design.json lists no RTL file" >&2
    exit 1
fi

iverilog -g2012 -o "$output/xprop.vvp" -s xprop_tb \
    "${rtl_files[@]}" tb/macro/fakeram7_64x256.sv tb/macro/fakeram_256x64.sv \
    tests/xprop/icg_model.v tests/xprop/async_flop_model.v tests/xprop/xprop_tb.sv \
    > "$output/compile.log" 2>&1 || {
        grep -v '^.*: sorry: constant selects' "$output/compile.log" >&2
        echo "xprop: compilation failed" >&2
        exit 1
    }

timeout 300 vvp -n "$output/xprop.vvp" > "$output/xprop.log" 2>&1 || {
    tail -20 "$output/xprop.log" >&2
    echo "xprop: simulation failed or timed out" >&2
    exit 1
}

cat "$output/xprop.log"
if grep -q '^XPROP FAIL' "$output/xprop.log" || ! grep -q '^XPROP PASS' "$output/xprop.log"; then
    exit 1
fi
