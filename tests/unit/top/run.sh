#!/bin/sh
# Unit bench of the top's own units in Verilator, one run per test.
set -e
cd "$(dirname "$0")/../../.."
build=${BUILD:-/tmp/cid_top_unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for case in basic workload drops; do
    python3 tests/unit/top/make_case.py --case $case --lanes "${LANES:-32}" > /dev/null
done

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DCID_LANES="${LANES:-32}" -Irtl \
    --top-module cid_top_unit_tb -Mdir "$build" -j 4 \
    tests/unit/top/cid_slice_standin.sv tests/unit/top/cid_top_unit_tb.sv \
    rtl/cid_top.v rtl/cid_ingress.v rtl/cid_dispatcher.v rtl/cid_collector.v rtl/cid_derotator.v \
    rtl/cid_accumulator.v rtl/cid_power.v rtl/cid_log2.v rtl/cid_noise_peak.v rtl/cid_report_queue.v \
    rtl/cid_apb_regs.v rtl/cid_settings_sender.v rtl/cid_settings_receiver.v rtl/cid_core_regs.v \
    rtl/cid_sync.v rtl/cid_reset_sync.v rtl/cid_clock_gate.v tests/models/sg13g2_slgcp_1.v \
    rtl/cid_sram_512x64.v rtl/cid_sram_256x32.v \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" > "$build.log" 2>&1

status=0
for test in basic workload core_reset apb_reset reset_sweep settings drops apb_reset_edge carrier_race settings_race; do
    if "$build/Vcid_top_unit_tb" +test=$test > "$build.$test.log" 2>&1 && tail -n 5 "$build.$test.log" | grep -q "BENCH PASS"; then
        echo "$test: pass"
    else
        echo "$test: FAIL (see $build.$test.log)"
        status=1
    fi
done
exit $status
