rtl/common/sfr_reset_sync.sv
rtl/common/sfr_sync2.sv
rtl/top/sfr_reset_ctrl.sv
rtl/top/sfr_reg_bridge.sv
tests/unit/top/sfr_bridge_reset_tb.sv
