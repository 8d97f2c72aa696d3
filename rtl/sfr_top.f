rtl/top/sfr_top_pkg.sv
rtl/common/sfr_sync2.sv
rtl/common/sfr_reset_sync.sv
rtl/common/sfr_sram_256x32.sv
rtl/common/sfr_sram_256x64.sv
rtl/common/sfr_sram_128x64.sv
rtl/top/sfr_counter.sv
rtl/top/sfr_reset_ctrl.sv
rtl/top/sfr_strip_regs.sv
rtl/top/sfr_cand_receiver.sv
rtl/top/sfr_collector_stage.sv
rtl/top/sfr_strip.sv
rtl/top/sfr_collector.sv
rtl/top/sfr_reg_bridge.sv
rtl/top/sfr_csr.sv
rtl/top/sfr_flow_engine.sv
rtl/top/sfr_heap.sv
rtl/top/sfr_epoch.sv
rtl/top/sfr_export.sv
rtl/top/sfr_top.sv
