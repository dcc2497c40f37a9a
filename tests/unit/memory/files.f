-y rtl/top
-y rtl/common
-y tb/cells
+libext+.v
tb/models/fakeram_256x64.v
rtl/common/rop_sram_256x64.v
rtl/top/rop_l2_port.v
rtl/top/rop_fill_bus.v
rtl/top/rop_fill_ctl.v
rtl/top/rop_meta_cache.v
rtl/top/rop_memory_side.v
tests/unit/memory/memory_tb_pkg.sv
tests/unit/memory/tb_memory_side.sv
