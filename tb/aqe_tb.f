rtl/aqe_pkg.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_256x128.sv
rtl/sram_64x28.sv
rtl/sram_2048x39.sv
rtl/ring_node.sv
rtl/reg_file.sv
rtl/cfg_sync.sv
rtl/pixel_in.sv
rtl/stat_array.sv
rtl/line_buffer.sv
rtl/window_unit.sv
rtl/block_stage.sv
rtl/readout.sv
rtl/aqe.sv
sim/ICGx1_ASAP7_75t_L.sv
sim/fakeram_256x128.sv
sim/fakeram7_64x28.sv
sim/fakeram7_2048x39.sv
tb/aqe_ref_pkg.sv
tb/aqe_tb.sv
