rtl/cgm_pkg.sv
model/fakeregfile_128x64.sv
-v /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/cgm_clock_gate.sv
rtl/cgm_reset_sync.sv
rtl/cgm_sync.sv
rtl/cgm_sram_2p.sv
rtl/cgm_ingest.sv
rtl/cgm_row_merge.sv
rtl/cgm_row_seq.sv
rtl/cgm_lane.sv
rtl/cgm_resolver.sv
rtl/cgm_out.sv
rtl/cgm_ring.sv
rtl/cgm_tap.sv
rtl/cgm_mbist.sv
rtl/cgm.sv
tb/cgm_ref_model.sv
tb/cgm_tb.sv
