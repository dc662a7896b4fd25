--timescale 1ns/1ps
rtl/ffe_pkg.sv
rtl/lane_pkg.sv
rtl/cap_if.sv
rtl/cap_ram.sv
rtl/cfg_regs.sv
rtl/clock_gate.sv
rtl/corridor.sv
rtl/droop_adapt.sv
rtl/ffe_csa.sv
rtl/ffe_half.sv
rtl/ffe_sample.sv
rtl/ffe_tables.sv
rtl/fwd_clk_gen.sv
rtl/lane_src.sv
rtl/pat_ram.sv
rtl/reg_if.sv
rtl/reset_gen.sv
rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/tap_ram.sv
rtl/tbl_build.sv
rtl/txffe.sv
sim/fakeram7_64x28.v
sim/fakeram_256x64.v
sim/fakeregfile_128x64.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/dff.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/empty.v
tb/txffe_tb_pkg.sv
tb/txffe_scoreboard.sv
tb/txffe_cap_source.sv
tb/txffe_tb.sv
