#!/bin/bash
# Scan shift simulation through all six chains of the placed or final design.
# Usage: tests/run_scan_shift.sh [design.odb | netlist.v] [scan_chains.txt]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "SCAN FAIL $*"
    exit 1
}

# By default, the newest database of the flow that has its chains stitched.
# A stage that ran before the last stitching would not match the report.
results=build/flow/results/ihp-sg13g2/zamora
design="${1:-}"
chains="${2:-}"
if [ -z "$design" ]; then
    newest=0
    for stage in fix/6_final fix/5_route eco/6_final eco/5_route base/5_route base/4_cts base/3_place; do
        file=$results/$stage.odb
        if [ -f "$file" ] && [ "$(stat -c %Y "$file")" -gt "$newest" ]; then
            newest=$(stat -c %Y "$file")
            design=$file
        fi
    done
    [ -n "$design" ] || fail "no scan-inserted database under $results"
fi
# The fix stage writes the report again beside its database.
if [ -z "$chains" ]; then
    chains=build/flow/reports/ihp-sg13g2/zamora/base/scan_chains.txt
    [ -f "$(dirname "$design")/scan_chains.txt" ] && chains=$(dirname "$design")/scan_chains.txt
fi
[ -f "$chains" ] || fail "missing scan chain report $chains"
if [ -z "${1:-}" ]; then
    [ "$chains" -nt "$design" ] && fail "$chains is newer than $design, which predates the current chains"
fi
[ -f "$design" ] || fail "missing design $design"

# Both inputs are copied first, because the flow may rewrite them meanwhile.
name=$(basename "$design")
name=${name%.*}
out=build/scan_shift/$name
rm -rf "$out/obj"
mkdir -p "$out"
[ "$design" -ef "$out/$(basename "$design")" ] || cp "$design" "$out/"
[ "$chains" -ef "$out/scan_chains.txt" ] || cp "$chains" "$out/scan_chains.txt"
design=$out/$(basename "$design")
chains=$out/scan_chains.txt
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
echo "design $design, chains from $chains"

# netlist
if [[ "$design" == *.odb ]]; then
    netlist=$out/netlist.v
    cat > "$out/write_netlist.tcl" <<EOF
read_db $design
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* bondpad_* sg13g2_Filler* sg13g2_Corner} $netlist
EOF
    openroad -no_init -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
        || fail "openroad could not write the netlist, see $out/write_netlist.log"
    [ -s "$netlist" ] || fail "openroad wrote no netlist, see $out/write_netlist.log"
else
    netlist=$design
fi

# Cell models come from the typical Liberty. Yosys does not model the clock
# gate's statetable, so that one cell is written here.
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v" \
    > "$out/cells.log" 2>&1 || fail "yosys could not read the Liberty, see $out/cells.log"
cat > "$out/clock_gate.v" <<'EOF'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
    reg enable;
    always @(CLK or GATE or SCE)
        if (!CLK)
            enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule
EOF

# Verilator takes no input port on an inout, so the pads' signal pin gets
# its direction in a copy of the kit's pad models.
awk '/^module /{name = $2} /inout pad;/{if (name ~ /^sg13g2_IOPadIn/) sub(/inout/, "input"); else if (name ~ /^sg13g2_IOPadOut/) sub(/inout/, "output")} {print}' \
    $kit/sg13g2_io/verilog/sg13g2_io.v > "$out/io.v"

# Expected stages per chain: the flops in the report. A lockup latch is
# transparent while the clock is low, so it adds no shift cycle.
lengths=()
for k in 0 1 2 3 4 5; do
    length=$(awk -v k="$k" '$1 == "chain" && $2 == k {print $4}' "$chains")
    [ -n "$length" ] || fail "chain $k not in $chains"
    lengths+=("+length$k=$length")
done
echo "report: ${lengths[*]}, $(grep -c ' lockup ' "$chains") lockup latches"

# build
verilator --binary --timing -j 4 --top-module scan_shift_tb -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-PINMISSING \
    --Mdir "$out/obj" -o scan_shift \
    tests/scan_shift_tb.sv "$netlist" "$out/cells.v" "$out/clock_gate.v" \
    "$out/io.v" \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
    > "$out/build.log" 2>&1 || fail "compile error, see $out/build.log"

# run
timeout 1200 "$out/obj/scan_shift" "${lengths[@]}" > "$out/sim.log" 2>&1
grep -E "^(chain|SCAN)" "$out/sim.log"
verdict=$(grep -E "^SCAN (PASS|FAIL)" "$out/sim.log" | tail -n 1)
[[ "$verdict" == "SCAN PASS"* ]] || fail "see $out/sim.log"
