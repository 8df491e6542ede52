rtl/tru_clock_gate.v
rtl/tru_reset_sync.v
rtl/tru_sram_64x21.v
rtl/tru_sram_128x64.v
rtl/tru_compressor_4to2.v
rtl/tru_compressor_row.v
rtl/tru_booth_row.v
rtl/tru_prefix_adder.v
rtl/tru_mult.v
rtl/tru_cmult.v
rtl/tru_ingest.v
rtl/tru_fft_sched.v
rtl/tru_twiddle_w64.v
rtl/tru_twiddle_w16.v
rtl/tru_twiddle_mult.v
rtl/tru_sdf_stage.v
rtl/tru_fft.v
rtl/tru_ramp_table.v
rtl/tru_ramp.v
rtl/tru_rotator.v
rtl/tru_write_queue.v
rtl/tru_specbuf.v
rtl/tru_dec_fft_lane.v
rtl/tru_dec_feed.v
rtl/tru_dec_fft.v
rtl/tru_xspec.v
rtl/tru_vector.v
rtl/tru_loop.v
rtl/tru_event_counter.v
rtl/tru_status_fifo.v
rtl/tru_ctrl.v
rtl/tru.v
tb/models/fakeram7_64x21.v
tb/models/fakeram7_128x64.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/tru_tb_pkg.sv
tb/tru_tb.sv
