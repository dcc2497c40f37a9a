rtl/common/rop_clock_divider.v
rtl/common/rop_clock_gate.v
rtl/common/rop_reset_sync.v
tb/cells/ICGx1_ASAP7_75t_R.v
rtl/top/rop_reset_pipe.v
rtl/top/rop_top_ctl_word.v
rtl/top/rop_ctl_regs.v
rtl/top/rop_bs_broadcast.v
rtl/top/rop_distributor.v
rtl/top/rop_slice_port.v
rtl/top/rop_top_status.v
rtl/top/rop_top_counters.v
rtl/top/rop_top.v
tests/unit/top/stubs/rop_slice.v
tests/unit/top/stubs/rop_encoder.v
tests/unit/top/stubs/rop_memory_side.v
tests/unit/top/tb_rop_top_smoke.sv
