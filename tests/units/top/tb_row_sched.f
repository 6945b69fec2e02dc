rtl/ars_pkg.sv
rtl/top/ars_row_sched.sv
tests/units/top/tb_row_sched.sv
