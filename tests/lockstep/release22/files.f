tests/lockstep/release22/release22_fwc_clock_gate.sv
tests/lockstep/release22/release22_fwc_reset_sync.sv
tests/lockstep/release22/release22_fwc_sram_256x48.sv
tests/lockstep/release22/release22_fwc_sram_256x64.sv
tests/lockstep/release22/release22_fwc_input.sv
tests/lockstep/release22/release22_fwc_wave_buffer.sv
tests/lockstep/release22/release22_fwc_noise.sv
tests/lockstep/release22/release22_fwc_segmenter.sv
tests/lockstep/release22/release22_fwc_context.sv
tests/lockstep/release22/release22_fwc_front.sv
tests/lockstep/release22/release22_fwc_fit_table.sv
tests/lockstep/release22/release22_fwc_fit_round.sv
tests/lockstep/release22/release22_fwc_fit_divider.sv
tests/lockstep/release22/release22_fwc_fit_multiplier.sv
tests/lockstep/release22/release22_fwc_fit_solver.sv
tests/lockstep/release22/release22_fwc_fit_pipe.sv
tests/lockstep/release22/release22_fwc_fit_lane.sv
tests/lockstep/release22/release22_fwc_through_bus.sv
tests/lockstep/release22/release22_fwc_axil_regs.sv
tests/lockstep/release22/release22_fwc_axil_clear.sv
tests/lockstep/release22/release22_fwc_packer.sv
tests/lockstep/release22/release22_fwc_out_slice.sv
tests/lockstep/release22/release22_fwc_out_fifo.sv
tests/lockstep/release22/release22_kampala_fwc.sv
