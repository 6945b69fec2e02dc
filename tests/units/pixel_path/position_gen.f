rtl/ars_pkg.sv
rtl/common/ars_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/lane/ars_position_gen.sv
tests/units/pixel_path/tb_position_gen.sv
