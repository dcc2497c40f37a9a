rtl/common/rop_clock_gate.v
tb/cells/ICGx1_ASAP7_75t_R.v
tb/models/fakeregfile_64x64.v
rtl/common/rop_rf_64x64.v
tests/unit/codec/codec_ref_pkg.sv
rtl/top/rop_enc_grant.v
rtl/top/rop_enc_analyze.v
rtl/top/rop_enc_buffer.v
rtl/top/rop_enc_tiles.v
rtl/top/rop_enc_records.v
rtl/top/rop_enc_pairs.v
rtl/top/rop_enc_gearbox.v
rtl/top/rop_enc_pack.v
rtl/top/rop_enc_output.v
rtl/top/rop_encoder.v
tests/unit/codec/tb_encoder.sv
