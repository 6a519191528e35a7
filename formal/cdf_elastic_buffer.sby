# ==============================================================================
# cdf_elastic_buffer.sby  One-bit pointer steps of the elastic buffer
# ==============================================================================
[tasks]
prove_16 prove depth_16
prove_17 prove depth_17
prove_18 prove depth_18
prove_19 prove depth_19
prove_20 prove depth_20
prove_21 prove depth_21
prove_22 prove depth_22
prove_23 prove depth_23
prove_24 prove depth_24
cover_16 cover depth_16
cover_17 cover depth_17
cover_18 cover depth_18
cover_19 cover depth_19
cover_20 cover depth_20
cover_21 cover depth_21
cover_22 cover depth_22
cover_23 cover depth_23
cover_24 cover depth_24

[options]
prove: mode prove
cover: mode cover
cover: depth 110

[engines]
prove: abc pdr
# Covers only search for traces of the wraps, which Yices finds quickly
cover: smtbmc yices

[script]
depth_16: read_slang -G EB_DEPTH=16 --top cdf_elastic_buffer_formal cdf_elastic_buffer_formal.sv ICGx1_ASAP7_75t_R.sv cdf_elastic_buffer.sv cdf_sync.sv cdf_clock_gate.sv
depth_17: read_slang -G EB_DEPTH=17 --top cdf_elastic_buffer_formal cdf_elastic_buffer_formal.sv ICGx1_ASAP7_75t_R.sv cdf_elastic_buffer.sv cdf_sync.sv cdf_clock_gate.sv
depth_18: read_slang -G EB_DEPTH=18 --top cdf_elastic_buffer_formal cdf_elastic_buffer_formal.sv ICGx1_ASAP7_75t_R.sv cdf_elastic_buffer.sv cdf_sync.sv cdf_clock_gate.sv
depth_19: read_slang -G EB_DEPTH=19 --top cdf_elastic_buffer_formal cdf_elastic_buffer_formal.sv ICGx1_ASAP7_75t_R.sv cdf_elastic_buffer.sv cdf_sync.sv cdf_clock_gate.sv
depth_20: read_slang -G EB_DEPTH=20 --top cdf_elastic_buffer_formal cdf_elastic_buffer_formal.sv ICGx1_ASAP7_75t_R.sv cdf_elastic_buffer.sv cdf_sync.sv cdf_clock_gate.sv
depth_21: read_slang -G EB_DEPTH=21 --top cdf_elastic_buffer_formal cdf_elastic_buffer_formal.sv ICGx1_ASAP7_75t_R.sv cdf_elastic_buffer.sv cdf_sync.sv cdf_clock_gate.sv
depth_22: read_slang -G EB_DEPTH=22 --top cdf_elastic_buffer_formal cdf_elastic_buffer_formal.sv ICGx1_ASAP7_75t_R.sv cdf_elastic_buffer.sv cdf_sync.sv cdf_clock_gate.sv
depth_23: read_slang -G EB_DEPTH=23 --top cdf_elastic_buffer_formal cdf_elastic_buffer_formal.sv ICGx1_ASAP7_75t_R.sv cdf_elastic_buffer.sv cdf_sync.sv cdf_clock_gate.sv
depth_24: read_slang -G EB_DEPTH=24 --top cdf_elastic_buffer_formal cdf_elastic_buffer_formal.sv ICGx1_ASAP7_75t_R.sv cdf_elastic_buffer.sv cdf_sync.sv cdf_clock_gate.sv
prep -top cdf_elastic_buffer_formal

[files]
formal/cdf_elastic_buffer_formal.sv
formal/ICGx1_ASAP7_75t_R.sv
rtl/cdf_elastic_buffer.sv
rtl/cdf_sync.sv
rtl/cdf_clock_gate.sv
