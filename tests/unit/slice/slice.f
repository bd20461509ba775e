--timescale 1ns/1ps
+define+FUNCTIONAL
+incdir+rtl
rtl/cid_slice.v
rtl/cid_burst_receive.v
rtl/cid_slice_config.v
rtl/cid_pass_control.v
rtl/cid_code_gen.v
rtl/cid_lanes.v
rtl/cid_lane.v
rtl/cid_demod.v
rtl/cid_demod_filter.v
rtl/cid_demod_remod.v
rtl/cid_sincos.v
rtl/cid_clock_gate.v
rtl/cid_reset_sync.v
rtl/cid_sram_512x32.v
tests/models/sg13g2_slgcp_1.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
tests/unit/slice/tb_cid_slice.sv
