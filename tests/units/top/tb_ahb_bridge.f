rtl/common/ars_sync2.sv
rtl/top/ars_reset_sync.sv
rtl/top/ars_ahb_slave.sv
rtl/top/ars_bridge_fabric.sv
rtl/top/ars_bridge_core.sv
tests/units/top/ahb_test_pkg.sv
tests/units/top/ahb_master.sv
tests/units/top/tb_ahb_bridge.sv
