rtl/fwc_clock_gate.sv
rtl/fwc_reset_sync.sv
rtl/fwc_sram_256x48.sv
rtl/fwc_sram_256x64.sv
rtl/fwc_input.sv
rtl/fwc_wave_buffer.sv
rtl/fwc_noise.sv
rtl/fwc_segmenter.sv
rtl/fwc_context.sv
rtl/fwc_front.sv
rtl/fwc_fit_table.sv
rtl/fwc_fit_round.sv
rtl/fwc_fit_divider.sv
rtl/fwc_fit_multiplier.sv
rtl/fwc_fit_solver.sv
rtl/fwc_fit_pipe.sv
rtl/fwc_fit_lane.sv
rtl/fwc_through_bus.sv
rtl/fwc_axil_regs.sv
rtl/fwc_axil_clear.sv
rtl/fwc_packer.sv
rtl/fwc_out_slice.sv
rtl/fwc_out_fifo.sv
rtl/kampala_fwc.sv
