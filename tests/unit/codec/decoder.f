rtl/common/rop_clock_gate.v
tb/cells/ICGx1_ASAP7_75t_R.v
tests/unit/codec/codec_ref_pkg.sv
rtl/top/rop_dec_header.v
rtl/top/rop_dec_field.v
rtl/top/rop_dec_unpack.v
rtl/top/rop_dec_align.v
rtl/top/rop_decoder.v
tests/unit/codec/tb_decoder.sv
