# Bauru-AQE functional constraints, release 3.0 (1.5 GHz speed grade)

# Core clock
create_clock -name clk -period 666 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 21 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Scan shift stays off in this mode, which holds every clock gate's
# test enable low and keeps the shift path out of functional timing.
set_case_analysis 0 [get_ports scan_en]

# Port groups
set pixel_inputs [get_ports {pix_src_tdata[*] pix_src_tvalid pix_src_tlast pix_src_tuser pix_flt_tdata[*] pix_flt_tvalid pix_flt_tlast pix_flt_tuser}]
set pixel_outputs [get_ports {pix_src_tready pix_flt_tready}]
set offset_inputs [get_ports qp_tready]
set offset_outputs [get_ports {qp_tdata[*] qp_tvalid qp_tlast}]
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set test_inputs [get_ports {scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set reset_inputs [get_ports {rst_n ring_rst_n}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $pixel_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $offset_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $ring_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $test_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $reset_inputs
set_load 4.0 $pixel_outputs
set_load 10.0 $offset_outputs
set_load 10.0 $ring_outputs
set_load 10.0 $test_outputs

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28 */fakeram7_2048x39}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28 */fakeram7_2048x39}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Pixel ports, beside the DMA
set_input_delay {*}$core_outside -max 285 $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs
set_output_delay {*}$core_outside -max 285 $pixel_outputs
set_output_delay {*}$core_outside -min 0 $pixel_outputs

# Offset stream, to rate control across the die
set_input_delay {*}$core_outside -max 355 $offset_inputs
set_input_delay {*}$core_outside -min 0 $offset_inputs
set_output_delay {*}$core_outside -max 355 $offset_outputs
set_output_delay {*}$core_outside -min 0 $offset_outputs

# Register ring
set_input_delay {*}$ring_outside -max 1800 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 1800 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Test ports, at half the period
set_input_delay {*}$core_outside -max 333 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 333 $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs

# Resets, each against the clock of the ports that it acts on, the core
# reset at half the core period
set_input_delay {*}$core_outside -max 333 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$ring_outside -max 2000 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]

# Crossings between the core and the ring. Every such path ends at a
# synchronizer's first stage or at a register that loads a held word under
# a synchronized toggle, so it is bounded by one core period without clock
# latency, which keeps the bits of a word within one cycle of each other.
set_max_delay 666 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 666 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# The ring reset also enters the core's reset synchronizer. Its outside
# budget is in ring cycles, so that path gets one core period beyond it.
set_max_delay 2666 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]

# The core reset enters the ring's reset synchronizer, and scan_in[0] the
# first flip-flop of a chain that starts in the ring domain. Their outside
# budgets are in core cycles, so those paths get one ring period beyond them.
set_max_delay 4333 -ignore_clock_latency -from [get_ports {rst_n scan_in[*]}] -to [get_clocks ring_clk]

# The same crossings have no hold relation, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
