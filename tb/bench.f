--timescale 1ns/1ps
+incdir+tests/cases
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
views/fakeregfile_128x64.v
views/fakeregfile_64x64.v
views/phy_dfi_dp_model.sv
rtl/secded_72_64_enc.sv
rtl/secded_72_64_dec.sv
rtl/link_136_128_enc.sv
rtl/link_136_128_dec.sv
rtl/sram_2c_128x64.sv
rtl/sram_2c_64x64.sv
rtl/clock_gate.sv
rtl/wdp_ingress.sv
rtl/wdp_queue.sv
rtl/wdp_read_tracker.sv
rtl/wdp_merge.sv
rtl/wdp_transcode.sv
rtl/wdp_read_return.sv
rtl/wdp_regs.sv
rtl/wdp_channel.sv
rtl/wdp.sv
tb/wdp_tb.sv
