rtl/ars_pkg.sv
rtl/common/ars_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/lane/ars_fetch.sv
rtl/lane/ars_window.sv
rtl/lane/ars_row_select.sv
tests/units/pixel_path/tb_window.sv
