# Design sources of combiner_top, packages first
rtl/common/fsc_pkg.sv
rtl/common/timing_copy.sv
rtl/link/link_pkg.sv
rtl/link/code8b10b_pkg.sv
rtl/link/encoder_8b10b.sv
rtl/link/encoder_8b10b_lookup.sv
rtl/link/encoder_8b10b_polarity.sv
rtl/link/decoder_8b10b.sv
rtl/link/timebase.sv
rtl/link/link_align.sv
rtl/link/link_rx.sv
rtl/link/link_framer.sv
rtl/link/output_link.sv
rtl/dsp/delay_line.sv
rtl/dsp/dsp_multiplier.sv
rtl/dsp/fft_rotate_w4.sv
rtl/dsp/fft_rotate_w16.sv
rtl/dsp/fft_rotate_w256.sv
rtl/dsp/fft_sdf_stage.sv
rtl/dsp/fft_sdf.sv
rtl/dsp/analysis_coefficients.sv
rtl/dsp/analysis_bank.sv
rtl/dsp/corner_turn.sv
rtl/dsp/weight_table.sv
rtl/dsp/combiner_multiplier.sv
rtl/dsp/combiner.sv
rtl/dsp/synthesis_fir.sv
rtl/dsp/synthesis_bank.sv
rtl/dsp/accum_lane.sv
rtl/dsp/accum_core.sv
rtl/dsp/accum_bridge.sv
rtl/dsp/accumulators.sv
rtl/top/gray_pointer.sv
rtl/top/gray_receiver.sv
rtl/top/clock_monitor.sv
rtl/top/reset_generator.sv
rtl/top/register_block.sv
rtl/top/combiner_core.sv
rtl/cpu/cpu_hazard.sv
rtl/cpu/cpu_core.sv
rtl/cpu/cpu_memory.sv
rtl/cpu/cpu_subsystem.sv
rtl/host/mdio_master.sv
rtl/host/eth_mac.sv
rtl/host/flash_controller.sv
rtl/top/combiner_top.sv
