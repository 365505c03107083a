// ============================================================================
// rtl_files.f   sources of javelina_top
// ============================================================================
rtl/capture/adc_capture.sv
rtl/capture/align_ctrl.sv
rtl/capture/clock_monitor.sv
rtl/capture/ddr_input.sv
rtl/engine/coef_distributor.sv
rtl/engine/coef_distributor_half.sv
rtl/engine/comb_correlator.sv
rtl/engine/comb_tap.sv
rtl/engine/engine_cordic.sv
rtl/engine/engine_lane.sv
rtl/engine/sine_lookup.sv
rtl/engine/update_engine.sv
rtl/engine/update_loop.sv
rtl/filterbank/fft32_sdf.sv
rtl/filterbank/fft_sdf_stage.sv
rtl/filterbank/filterbank.sv
rtl/filterbank/pfb_branches.sv
rtl/filterbank/pfb_twiddle.sv
rtl/host/comb_regs.sv
rtl/host/host_bridge.sv
rtl/host/host_regs.sv
rtl/host/qspi_slave.sv
rtl/lanes/crossbar.sv
rtl/lanes/equalizer.sv
rtl/lanes/farrow.sv
rtl/lanes/farrow_path.sv
rtl/lanes/lane_path.sv
rtl/lanes/requantizer.sv
rtl/lanes/round_mult.sv
rtl/lib/cdc_fifo.sv
rtl/lib/cdc_pulse.sv
rtl/lib/cdc_sync.sv
rtl/lib/half_phase.sv
rtl/lib/half_rate_pipe.sv
rtl/lib/mult18.sv
rtl/lib/reset_copies.sv
rtl/lib/reset_sync.sv
rtl/link/link_framer.sv
rtl/link/link_tx.sv
rtl/link/pps_timer.sv
rtl/sram/capture_ring.sv
rtl/sram/comb_playout.sv
rtl/sram/snapshot.sv
rtl/sram/sram_ctrl.sv
rtl/sram/sram_regs.sv
rtl/sram/sram_subsystem.sv
rtl/top/clocks.sv
rtl/top/javelina_top.sv
rtl/top/reset_ctrl.sv
