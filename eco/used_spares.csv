instance,function,joins
spare_4_flop_0,u_out_stage.clear_seen,u_out_stage.sb_overrun$_DFFE_PP0P_
spare_4_nor2,!(overrun_clear || drops_clear),
spare_4_inv_small,overrun_clear || drops_clear,
spare_4_inv_large,!drops_clear,
spare_4_aoi21,u_out_stage.drops_clear_first,
spare_4_mux2,u_out_stage.overrun_clear_first,
spare_3_inv_small,u_axi_regs.config_busy,
spare_3_aoi21,!u_axi_regs.config_hold,
