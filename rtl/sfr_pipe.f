rtl/common/sfr_pkg.sv
rtl/pipe/sfr_pipe_pkg.sv
rtl/common/sfr_sram_256x128.sv
rtl/pipe/sfr_desc_in.sv
rtl/pipe/sfr_key_select.sv
rtl/pipe/sfr_hash.sv
rtl/pipe/sfr_sketch_row.sv
rtl/pipe/sfr_row_min.sv
rtl/pipe/sfr_admission.sv
rtl/pipe/sfr_cand_out.sv
rtl/pipe/sfr_pipe_regs.sv
rtl/pipe/sfr_pipe.sv
