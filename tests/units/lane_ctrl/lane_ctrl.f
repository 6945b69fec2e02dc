rtl/ars_pkg.sv
rtl/lane/ars_lane_ctrl.sv
tests/units/lane_ctrl/tb_lane_ctrl.sv
