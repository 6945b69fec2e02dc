rtl/ars_pkg.sv
rtl/common/ars_sync2.sv
rtl/common/ars_skid.sv
rtl/common/ars_sram_256x64.sv
rtl/top/ars_reset_sync.sv
rtl/top/ars_slice_spine.sv
rtl/top/ars_pixel_spine.sv
rtl/top/ars_row_sched.sv
rtl/top/ars_corr_seq.sv
rtl/top/ars_ahb_slave.sv
rtl/top/ars_bridge_fabric.sv
rtl/top/ars_bridge_core.sv
rtl/top/ars_regs.sv
rtl/top/ars_cfg_bus.sv
rtl/top/ars_top.sv
tb/models/fakeram_256x64.sv
tests/units/top/lane_model.sv
