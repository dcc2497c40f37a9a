rtl/common/rop_clock_divider.v
rtl/common/rop_clock_gate.v
rtl/common/rop_reset_sync.v
rtl/common/rop_rf_128x64.v
rtl/common/rop_rf_64x64.v
rtl/common/rop_sram_256x64.v
tb/cells/ICGx1_ASAP7_75t_R.v
tb/models/fakeram_256x64.v
tb/models/fakeregfile_128x64.v
tb/models/fakeregfile_64x64.v
-y rtl/slice
-y rtl/top
+libext+.v
tests/unit/top/stubs/rop_encoder.v
tests/unit/top/tb_rop_top_integration.sv
