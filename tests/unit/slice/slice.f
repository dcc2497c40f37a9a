rtl/common/rop_rf_128x64.v
rtl/common/rop_clock_gate.v
tb/models/fakeregfile_128x64.v
tb/cells/ICGx1_ASAP7_75t_R.v
rtl/slice/rop_slice_blend_channel.v
rtl/slice/rop_slice_blend.v
rtl/slice/rop_slice_state_table.v
rtl/slice/rop_slice_lru.v
rtl/slice/rop_slice_tags.v
rtl/slice/rop_slice_miss_queue.v
rtl/slice/rop_slice_alloc_list.v
rtl/slice/rop_slice_fill.v
rtl/slice/rop_slice_banks.v
rtl/slice/rop_slice_front.v
rtl/slice/rop_slice_sequencer.v
rtl/slice/rop_slice_miss_request.v
rtl/slice/rop_slice.v
tests/unit/slice/tb_rop_slice.sv
