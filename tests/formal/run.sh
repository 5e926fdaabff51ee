#!/usr/bin/env bash
# ----------------------------------------------------------------
# run.sh    Ring take_input mutant proof and its control
# ----------------------------------------------------------------

set -euo pipefail

output=${1:?usage: run.sh OUTPUT_FOLDER}
mkdir -p "$output"
output=$(cd "$output" && pwd)
cd "$(dirname "$0")/../.."

for tool in sby yosys yosys-smtbmc z3 yices-smt2 yosys-abc; do
    if ! command -v "$tool" > /dev/null; then
        echo "formal: $tool is not installed" >&2
        exit 1
    fi
done

# ----------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------

# to_fifo is stuck at VALUE in the take_input term of ENTRY only
write_mutant() {
    local file=$1 entry=$2 value=$3
    sed -e 's/^module sre_ring (/module sre_ring_mutant (/' \
        -e "s/assign take_input = to_fifo & /assign take_input = ((i == $entry) ? 1'b$value : to_fifo) \& /" \
        rtl/sre_ring.sv > "$file"
    if [ "$(diff rtl/sre_ring.sv "$file" | grep -c '^>')" -ne 2 ]; then
        echo "formal: the mutation no longer applies to rtl/sre_ring.sv" >&2
        exit 1
    fi
}

write_mutant "$output/survivor.sv" 2 1
write_mutant "$output/control.sv"  2 0

# ----------------------------------------------------------------
# Tasks
# ----------------------------------------------------------------

failures=0

run_task() {
    local name=$1 mutant=$2 task=$3 expected=$4 status
    SRE_RING_MUTANT=$mutant timeout 1200 sby -f -j 2 -d "$output/$name" \
        tests/formal/sre_ring_mutant.sby "$task" > "$output/$name.log" 2>&1 || true
    status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$output/$name.log" | tail -1)
    grep -h 'failed assertion\|reached cover\|successful proof' "$output/$name.log" \
        | sed -e 's/^.*summary: *//' -e "s/^/$name: /" || true
    if [ "$status" = "$expected" ]; then
        echo "$name: ${status}, as expected"
    else
        echo "$name: ${status:-no result}, expected $expected"
        failures=$((failures + 1))
    fi
}

# The survivor must prove, and its cover points must be reached. Scan
# enable left free must show a difference, as must the control mutant.
run_task survivor_prove   "$output/survivor.sv" prove   PASS
run_task survivor_reach   "$output/survivor.sv" reach   PASS
run_task survivor_scan    "$output/survivor.sv" scan    FAIL
run_task control_outputs  "$output/control.sv"  outputs FAIL

if [ "$failures" -ne 0 ]; then
    echo "FORMAL FAIL"
    exit 1
fi
echo "FORMAL PASS"
