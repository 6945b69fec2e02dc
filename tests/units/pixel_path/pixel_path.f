rtl/ars_pkg.sv
rtl/common/ars_clock_gate.sv
rtl/common/ars_sram_128x64.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram7_128x64.sv
rtl/lane/ars_position_gen.sv
rtl/lane/ars_fetch.sv
rtl/lane/ars_window.sv
rtl/lane/ars_row_select.sv
rtl/lane/ars_coef_table.sv
rtl/lane/ars_interpolator.sv
rtl/lane/ars_pixel_path.sv
tests/units/pixel_path/tb_pixel_path.sv
