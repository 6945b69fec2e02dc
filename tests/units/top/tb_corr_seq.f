rtl/ars_pkg.sv
rtl/common/ars_sram_256x64.sv
rtl/top/ars_row_sched.sv
rtl/top/ars_corr_seq.sv
tb/models/fakeram_256x64.sv
tests/units/top/tb_corr_seq.sv
