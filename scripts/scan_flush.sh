#!/usr/bin/env bash
# Scan shift simulation

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
input=${1:-build/flow/final/zabrze_scd.odb}
out_dir=${2:-build/checks/scan_flush}
threads=${CHECK_THREADS:-3}
platform_dir=$FLOW_HOME/platforms/ihp-sg13g2
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
    echo "scan_flush: FAIL $*"
    exit 1
}

cd "$root" || fail "no project root"
[ -f "$input" ] || fail "input $input does not exist"
for tool in openroad yosys verilator; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
rm -rf "$out_dir"
mkdir -p "$out_dir"
input=$(realpath "$input")
out_dir=$(realpath "$out_dir")
start=$SECONDS

# Trace the chains and write the netlist
echo "scan_flush: tracing chains in $input"
SCAN_FLUSH_INPUT=$input SCAN_FLUSH_DIR=$out_dir \
    openroad -no_init -exit -threads "$threads" scripts/scan_flush.tcl > "$out_dir/trace.log" 2>&1
trace_status=$?
grep '^scan_flush:' "$out_dir/trace.log"
[ $trace_status -eq 0 ] || fail "the trace stopped, see $out_dir/trace.log"
[ -f "$out_dir/chains.txt" ] || fail "the trace wrote no chain summary"
netlist=$input
[[ $input == *.odb ]] && netlist=$out_dir/zabrze_scd.v
[ -f "$netlist" ] || fail "no netlist at $netlist"

# Build cell models from Liberty
echo "scan_flush: cell models from Liberty"
yosys -q -p "read_liberty -ignore_miss_func $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out_dir/sg13g2_cells.v" \
    > "$out_dir/cells.log" 2>&1 || fail "yosys could not write the cell models, see $out_dir/cells.log"

# Compile the bench on the netlist
echo "scan_flush: compiling the netlist with Verilator ($threads jobs)"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --timescale 1ns/1ps --top-module scan_flush_tb --Mdir "$out_dir/obj" -o scan_flush_tb -CFLAGS -O1 \
    "$out_dir/sg13g2_cells.v" \
    "$sram_dir/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$netlist" tb/scan_flush_tb.sv > "$out_dir/verilator.log" 2>&1
[ $? -eq 0 ] || { tail -20 "$out_dir/verilator.log"; fail "Verilator could not build the bench"; }

# Shift the patterns with the traced lengths
lengths=$(awk '$1 ~ /^[0-9]+$/ {printf "+length%d=%d +inverted%d=%d ", $1, $2, $1, $3}' "$out_dir/chains.txt")
echo "scan_flush: shifting with $lengths"
"$out_dir/obj/scan_flush_tb" $lengths > "$out_dir/simulation.log" 2>&1
sim_status=$?
grep '^scan_flush_tb:' "$out_dir/simulation.log"
[ $sim_status -eq 0 ] || fail "the simulation stopped with status $sim_status"

# Judge the trace and the simulation together
broken=$(awk '$1 ~ /^[0-9]+$/ && $5 != "ok" {printf "%s%s", (n++ ? ", " : ""), $1}' "$out_dir/chains.txt")
orphans=$(awk '$1 == "orphans" {print $2}' "$out_dir/chains.txt")
passed=$(grep -c '^scan_flush_tb: chain [0-9]* length [0-9]* PASS' "$out_dir/simulation.log")
failed=$(grep '^scan_flush_tb: chain [0-9]* length [0-9]* FAIL' "$out_dir/simulation.log" | awk '{printf "%s%s", (n++ ? ", " : ""), $3}')
lengths=$(awk '$1 ~ /^[0-9]+$/ {printf "%s%d", (NR > 1 ? "/" : ""), $2}' "$out_dir/chains.txt")
echo "scan_flush: finished in $((SECONDS - start)) s"
problems=()
[ -z "$broken" ] || problems+=("trace broken on chain $broken")
[ "${orphans:-missing}" = 0 ] || problems+=("${orphans:-unknown number of} flip-flops on no chain")
[ -z "$failed" ] || problems+=("shift mismatch on chain $failed")
[ "$passed" -eq 8 ] || problems+=("$passed of 8 chains pass in simulation")
if [ ${#problems[@]} -gt 0 ]; then
    message=$(printf '%s, ' "${problems[@]}")
    fail "${message%, }"
fi
echo "scan_flush: PASS 8 chains ($lengths flops)"
