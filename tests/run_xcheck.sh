#!/bin/bash
# Four-state reset check in Icarus on the gate netlists.
# Usage: tests/run_xcheck.sh [synth | netlist | FILE.v]
#   synth    the synthesized netlist
#   netlist  the final netlist, which must exist
#   default  the synthesized netlist, then the final one when the flow has it
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/ihp-sg13g2/zamora
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

synth_netlist() {
    for file in $results/base/1_synth.v $results/base/1_2_yosys.v; do
        if [ -f "$file" ]; then
            echo "$file"
            return
        fi
    done
}

# The final netlist as the flow or the hand-off views wrote it, else written
# here from the final database
final_netlist() {
    for file in $results/fix/6_final.v $results/eco/6_final.v build/flow/views/zamora_chip.v; do
        if [ -f "$file" ]; then
            echo "$file"
            return
        fi
    done
    if [ -f "$results/eco/6_final.odb" ]; then
        mkdir -p build/xcheck
        cat > build/xcheck/write_final.tcl <<EOF
read_db $results/eco/6_final.odb
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* bondpad_* sg13g2_Filler* sg13g2_Corner} build/xcheck/6_final.v
EOF
        openroad -no_init -exit build/xcheck/write_final.tcl > build/xcheck/write_final.log 2>&1 \
            && echo build/xcheck/6_final.v
    fi
}

check() {
    local netlist=$1
    local out=build/xcheck/$(basename "$netlist" .v)
    mkdir -p "$out"
    echo "xcheck on $netlist"

    iverilog -g2012 -DFUNCTIONAL -o "$out/sim" -s xcheck_tb \
        tests/xcheck_tb.sv "$netlist" \
        $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
        $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
        $kit/sg13g2_io/verilog/sg13g2_io.v \
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
        > "$out/compile.log" 2>&1 || { echo "XCHECK FAIL compile, see $out/compile.log"; return 1; }

    timeout 1200 vvp -n "$out/sim" > "$out/sim.log" 2>&1
    grep -m 5 "^XCHECK FAIL" "$out/sim.log"
    if grep -q "^XCHECK PASS" "$out/sim.log" && ! grep -q "^XCHECK FAIL" "$out/sim.log"; then
        echo "XCHECK PASS $netlist"
        return 0
    fi
    echo "XCHECK FAIL $netlist, see $out/sim.log"
    return 1
}

case "${1:-all}" in
    all)
        netlist=$(synth_netlist)
        [ -n "$netlist" ] || { echo "XCHECK FAIL no synthesized netlist under $results/base"; exit 1; }
        check "$netlist" || exit 1
        netlist=$(final_netlist)
        if [ -z "$netlist" ]; then
            echo "note: no final netlist yet, only the synthesized one was checked"
            exit 0
        fi
        check "$netlist"
        ;;
    synth)
        netlist=$(synth_netlist)
        [ -n "$netlist" ] || { echo "XCHECK FAIL no synthesized netlist under $results/base"; exit 1; }
        check "$netlist"
        ;;
    netlist)
        netlist=$(final_netlist)
        [ -n "$netlist" ] || { echo "XCHECK FAIL no final netlist under $results/eco"; exit 1; }
        check "$netlist"
        ;;
    *)
        [ -f "$1" ] || { echo "XCHECK FAIL missing netlist $1"; exit 1; }
        check "$1"
        ;;
esac
