rtl/ars_pkg.sv
rtl/common/ars_sram_256x32.sv
tb/models/fakeram7_256x32.sv
rtl/lane/ars_line_buffer.sv
rtl/lane/ars_lane_writer.sv
rtl/lane/ars_bank_map.sv
tests/units/lane_ctrl/tb_bank_map.sv
