-f rtl/sfr_pipe.f
-f rtl/sfr_top.f
rtl/macros/fakeram_256x128.sv
rtl/macros/fakeram_256x64.sv
rtl/macros/fakeram7_128x64.sv
rtl/macros/fakeram7_256x32.sv
tests/unit/pipe/sfr_pipe_ref_pkg.sv
tests/unit/top/sfr_lone_pipe_tb.sv
