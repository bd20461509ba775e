tests/models/sg13g2_slgcp_1.v
rtl/cid_clock_gate.v
rtl/cid_sincos.v
rtl/cid_demod_filter.v
rtl/cid_demod_remod.v
rtl/cid_demod.v
tests/unit/demod/cid_demod_tb.sv
