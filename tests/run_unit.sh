#!/bin/bash
# Unit testbenches: control_tb, ports_tb and cell_engine_tb under Verilator
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/unit
mkdir -p "$out"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ram_models="$rams/RM_IHPSG13_1P_core_behavioral_bm_bist.v $rams/RM_IHPSG13_1P_512x64_c2_bm_bist.v
            $rams/RM_IHPSG13_1P_512x32_c2_bm_bist.v $rams/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
passed=0
failed=0

build() {
    local bench=$1
    shift
    echo "build $bench"
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --timescale 1ns/1ps -DFUNCTIONAL --top-module "$bench" --Mdir "$out/$bench" -o "$bench" "$@" \
        > "$out/$bench.build.log" 2>&1; then
        echo "FAIL $bench: compile error, see $out/$bench.build.log"
        failed=$((failed + 1))
        return 1
    fi
}

# A run passes when the bench exits cleanly and prints its pass line
run() {
    local bench=$1
    local pass_line=$2
    shift 2
    local log="$out/$bench.${*:-default}.log"
    log=${log// /_}
    log=${log//+/}
    timeout 900 "$out/$bench/$bench" "$@" > "$log" 2>&1
    local status=$?
    if [ $status -eq 0 ] && grep -q "$pass_line" "$log" && ! grep -q "BENCH FAIL" "$log"; then
        echo "pass $bench $*"
        passed=$((passed + 1))
    else
        echo "FAIL $bench $* (exit $status), see $log"
        failed=$((failed + 1))
    fi
}

# SPI target, register file and BIST controller
if build control_tb \
    rtl/zamora_pkg.sv rtl/spi_target.sv rtl/register_file.sv rtl/mbist_controller.sv \
    rtl/sync_2ff.sv rtl/clock_gate.sv rtl/reset_sync.sv rtl/sram_sp.sv rtl/mbist_collar.sv \
    $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v $ram_models tb/unit/control_tb.sv; then
    run control_tb "BENCH PASS"
    run control_tb "BENCH PASS" +seed=7
fi

# clocks, resets, cell FIFOs and the UTOPIA ports
if build ports_tb \
    rtl/zamora_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_mux.sv rtl/clock_gate.sv \
    rtl/pointer_sync.sv rtl/cell_fifo_writer.sv rtl/cell_fifo_reader.sv rtl/ingress_fifo.sv \
    rtl/egress_fifo.sv rtl/ingress_port.sv rtl/egress_port.sv rtl/clock_forward.sv rtl/clock_reset.sv \
    tb/unit/ports_tb.sv $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v; then
    run ports_tb "ports_tb: [0-9]* passed, 0 failed"
    run ports_tb "ports_tb: [0-9]* passed, 0 failed" +seed=3
fi

# cell engine
if build cell_engine_tb --assert \
    rtl/zamora_pkg.sv rtl/engine_pkg.sv rtl/engine_frame.sv rtl/engine_init.sv rtl/engine_gcra.sv \
    rtl/engine_calendar_insert.sv rtl/engine_ubr_queue.sv rtl/engine_free_list.sv \
    rtl/engine_departure.sv rtl/engine_arrival.sv rtl/engine_spread.sv rtl/engine_sweep.sv rtl/engine_spi_slot.sv \
    rtl/engine_egress.sv rtl/engine_latency.sv rtl/cell_engine.sv rtl/sram_sp.sv rtl/mbist_collar.sv \
    rtl/clock_gate.sv tb/unit/cell_engine_tb.sv $ram_models $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v; then
    for test in shaping collision wrap slot_wrap visits sweep drops tables latency reset bist; do
        run cell_engine_tb "BENCH PASS" +test=$test
    done
    for seed in 1 2 3; do
        run cell_engine_tb "BENCH PASS" +test=random +seed=$seed
    done
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
