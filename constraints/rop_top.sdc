# Times in ps, capacitance in fF (the ASAP7 cell libraries set the units).

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]

# The divider opens its clock gate for one clk pulse in two, so ctl_clk is
# defined on the gate's output, where the tree of its registers begins. Edges
# 1, 2 and 5 of clk give its real waveform: high for 500 ps every 2000 ps.
create_generated_clock -name ctl_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_clock_divider.u_gate.u_icg/GCLK]

set_clock_uncertainty -setup 30 [get_clocks {clk ctl_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ctl_clk}]

# MODE
# Layout sets sdc_scan_free to 1 and leaves scan_en and scan_mode free, so
# that its repair also sees the shift paths.
if {![info exists ::sdc_scan_free] || !$::sdc_scan_free} {
  # Scan shift is off in function, so every scan flop takes D and every clock gate follows its enable
  set_case_analysis 0 [get_ports scan_en]
  # Test mode is off in function, so both reset synchronizers drive their own outputs, not their pins
  set_case_analysis 0 [get_ports scan_mode]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have a typical view only, so they carry twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set control_outside [at_mean_arrival ctl_clk]

# Layout leaves the scan controls free. They count from the registers'
# mean clock arrival like every port, or hold repair would pad each
# enable by the whole tree's latency (a 71-buffer chain on scan_en at the
# top). scan_en changes only between shift and capture, on the tester's
# 10 ns cycle, so layout bounds its tree by that cycle and keeps the usual
# hold check.
if {[info exists ::sdc_scan_free] && $::sdc_scan_free} {
  set_input_delay {*}$outside -max 0 [get_ports {scan_en scan_mode}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode}]
  set_max_delay 10000 -from [get_ports scan_en]
}

# scan and ctl_phase on the west edge
set inputs [get_ports scan_in]
set_input_delay {*}$outside -max 500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {scan_out ctl_phase}]
set_output_delay {*}$outside -max 500 $outputs
set_output_delay {*}$outside -min 0 $outputs

# quad port on the south edge, far from the shader crossbar
set inputs [get_ports {quad_valid quad_color quad_coverage quad_tile quad_pos quad_state}]
set_input_delay {*}$outside -max 500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports quad_ready]
set_output_delay {*}$outside -max 500 $outputs
set_output_delay {*}$outside -min 0 $outputs

# L2 port on the north edge, which the L2 slice abuts
set inputs [get_ports {l2_rd_credit l2_wr_credit l2_fill_valid l2_fill_id l2_fill_data l2_fill_last}]
set_input_delay {*}$outside -max 400 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {l2_rd_valid l2_rd_addr l2_rd_len l2_rd_id l2_wr_valid l2_wr_addr l2_wr_data l2_wr_mask l2_wr_last l2_fill_credit}]
set_output_delay {*}$outside -max 400 $outputs
set_output_delay {*}$outside -min 0 $outputs

# control port on the west edge, on ctl_clk
set inputs [get_ports {ctl_awvalid ctl_awaddr ctl_wvalid ctl_wdata ctl_wstrb ctl_bready ctl_arvalid ctl_araddr ctl_rready}]
set_input_delay {*}$control_outside -max 900 $inputs
set_input_delay {*}$control_outside -min 0 $inputs
set outputs [get_ports {ctl_awready ctl_wready ctl_bvalid ctl_bresp ctl_arready ctl_rvalid ctl_rdata ctl_rresp}]
set_output_delay {*}$control_outside -max 900 $outputs
set_output_delay {*}$control_outside -min 0 $outputs

# RESETS
# rst_n asserts asynchronously at its synchronizer and is released through it,
# so its paths keep a bound for the wire to the synchronizer and no clk edge.
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_n]
# rst_n has no clock at the pin, so it has no hold relation to clk either
set_false_path -hold -from [get_ports rst_n]
# ctl_rst_n asserts asynchronously at its synchronizer and is released through
# it, so its paths keep a bound for the wire and no ctl_clk edge.
set_max_delay -ignore_clock_latency 500 -from [get_ports ctl_rst_n]
# ctl_rst_n has no clock at the pin, so it has no hold relation to ctl_clk either
set_false_path -hold -from [get_ports ctl_rst_n]
