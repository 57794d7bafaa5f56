rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/clock_mux.sv
rtl/clock_gate.sv
rtl/sram_512x64.sv
rtl/sram_512x32.sv
rtl/prs_phase_rom.sv
rtl/prs_difference_rom.sv
rtl/deinterleave_rom.sv
rtl/occ.sv
rtl/cdc_fifo.sv
rtl/fft_bridge.sv
rtl/in_stage.sv
rtl/prs_corr.sv
rtl/equalizer.sv
rtl/cpe_loop.sv
rtl/demapper.sv
rtl/smooth_fir.sv
rtl/delay_line.sv
rtl/chan_est.sv
rtl/doppler_est.sv
rtl/dsp_core.sv
rtl/out_stage.sv
rtl/axi_regs.sv
rtl/dab_demod.sv
