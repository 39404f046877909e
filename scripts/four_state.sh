#!/usr/bin/env bash
# Four-state reset simulation

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${1:-rtl}
out_dir=${2:-build/checks/four_state}
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
    echo "four_state: FAIL $*"
    exit 1
}

cd "$root" || fail "no project root"
[ -d "$rtl_dir" ] || fail "RTL folder $rtl_dir does not exist"
for tool in iverilog vvp python3; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
rm -rf "$out_dir"
mkdir -p "$out_dir"
start=$SECONDS

# Take the design files in their order, from the given folder
sources=$(python3 -c '
import json, os, sys
for name in json.load(open("design.json"))["files"]:
    print(os.path.join(sys.argv[1], os.path.relpath(name, "rtl")))
' "$rtl_dir") || fail "design.json could not be read"
for file in $sources; do
    [ -f "$file" ] || fail "design file $file does not exist"
done
echo "four_state: $(echo $sources | wc -w) design files from $rtl_dir"

# Cut the scan clock gate out of the kit cell models
# The full file stops Icarus on timing paths it does not support, and this cell needs none of them.
{
    echo '`timescale 1ns/10ps'
    sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/p' "$cell_dir/sg13g2_stdcell.v"
} > "$out_dir/sg13g2_slgcp_1.v"
grep -q '^endmodule' "$out_dir/sg13g2_slgcp_1.v" || fail "no sg13g2_slgcp_1 in the kit cell models"

# Compile with the kit SRAM and clock gate models
# Icarus cannot run concurrent assertions, so they are left out here and run in the Verilator bench.
echo "four_state: compiling with Icarus"
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -o "$out_dir/four_state_tb.vvp" -s four_state_tb \
    "$cell_dir/sg13g2_udp.v" "$out_dir/sg13g2_slgcp_1.v" \
    "$sram_dir/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    $sources tb/four_state_tb.sv > "$out_dir/compile.log" 2>&1
[ $? -eq 0 ] || { grep -v 'constant selects' "$out_dir/compile.log" | tail -20; fail "Icarus could not compile the bench"; }

# Run the bench
echo "four_state: running"
vvp -n "$out_dir/four_state_tb.vvp" > "$out_dir/simulation.log" 2>&1
sim_status=$?
grep 'four_state_tb:' "$out_dir/simulation.log"
echo "four_state: finished in $((SECONDS - start)) s"
[ $sim_status -eq 0 ] || fail "vvp stopped with status $sim_status"
summary=$(grep -o 'four_state_tb: [0-9]* unknown control samples, [0-9]* unknown read words, [0-9]* errors' "$out_dir/simulation.log")
[ -n "$summary" ] || fail "the bench ended without its summary"
grep -q '^four_state_tb: PASS$' "$out_dir/simulation.log" || fail "${summary#four_state_tb: }"
echo "four_state: PASS no unknown control output after reset, 104 profile and 12 plane words known"
