+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tb/sram_bench.sv
tb/sram_macro_model.sv
views/pll/acq_pll.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/sram_512x32.sv
rtl/acq_setting_reg.sv
rtl/acq_chan_settings.sv
rtl/acq_dc_removal.sv
rtl/acq_gain.sv
rtl/acq_iface_gate.sv
rtl/acq_pretrig_line.sv
rtl/acq_meas_gate.sv
rtl/acq_accumulator.sv
rtl/acq_mbist_stage.sv
rtl/acq_channel.sv
rtl/acq_quad_ctrl.sv
rtl/acq_mbist.sv
rtl/acq_quad.sv
rtl/acq_clocks.sv
rtl/acq_sample_in.sv
rtl/metal_revision.sv
rtl/acq_regport.sv
rtl/acq_regbank.sv
rtl/acq_shotseq.sv
rtl/acq_receive_buffer.sv
rtl/acq_normalizer.sv
rtl/acq_readout.sv
rtl/acq_top.sv
tb/acq_tb.sv
