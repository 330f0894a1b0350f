# Bauru-AQE scan shift constraints

# Both clocks shift at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 21 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Shift is on for the whole mode, which opens every clock gate through its
# test enable and selects the scan input of every scan flop.
set_case_analysis 1 [get_ports scan_en]

# Port groups
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set core_inputs [get_ports {pix_src_tdata[*] pix_src_tvalid pix_src_tlast pix_src_tuser pix_flt_tdata[*] pix_flt_tvalid pix_flt_tlast pix_flt_tuser qp_tready scan_en scan_in[*] rst_n ring_rst_n}]
set core_outputs [get_ports {pix_src_tready pix_flt_tready qp_tdata[*] qp_tvalid qp_tlast scan_out[*]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $core_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $ring_inputs
set_load 10.0 $core_outputs
set_load 10.0 $ring_outputs

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28 */fakeram7_2048x39}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28 */fakeram7_2048x39}]

# Every port has 2.0 ns outside, from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Functional crossings of the register set, the status copy and the
# handshake synchronizers. With scan_en high every scan flip-flop takes its
# scan input, so these D pins capture nothing in this mode; the chains' own
# step from ring_clk to clk ends on a scan input behind its lockup latch and
# keeps its checks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins {u_cfg_sync.cfg_shadow*/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_cfg_sync.status_word*/D}]
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins {u_cfg_sync.u_request_sync.stage1*/D u_cfg_sync.u_status_acknowledge_sync.stage1*/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_cfg_sync.u_acknowledge_sync.stage1*/D u_cfg_sync.u_need_set_sync.stage1*/D u_cfg_sync.u_status_request_sync.stage1*/D}]

# Each reset enters the other clock's domain only through that domain's
# reset synchronizer, to which it is asynchronous, so that first stage has no
# hold requirement against the port's clock
set_false_path -hold -from [get_ports ring_rst_n] -to [get_pins {u_ring_reset_core_sync.stage1*/D}]
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_core_reset_ring_sync.stage1*/D}]
