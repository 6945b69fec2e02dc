rtl/ars_pkg.sv
rtl/lane/ars_interpolator.sv
tests/units/pixel_path/tb_interpolator.sv
