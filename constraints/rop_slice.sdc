# Times in ps, capacitance in fF (the ASAP7 cell libraries set the units).

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Layout sets sdc_scan_free to 1 and leaves scan_en free, so that its repair
# also sees the shift paths.
if {![info exists ::sdc_scan_free] || !$::sdc_scan_free} {
  # Scan shift is off in function, so every scan flop takes D and every clock gate follows its enable
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register files have a typical view only, so they carry twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
# The slice's timing views are written with sdc_view set to 1 and no input
# drivers, since a driver would count into every arc of the view.
if {![info exists ::sdc_view] || !$::sdc_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS

# Every port is registered on both sides, and the top's register sits within
# about 20 um of the slice edge, so 300 ps of the cycle is left outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Layout leaves the scan controls free. They count from the registers'
# mean clock arrival like every port, or hold repair would pad each
# enable by the whole tree's latency (a 71-buffer chain on scan_en at the
# top). scan_en changes only between shift and capture, on the tester's
# 10 ns cycle, so layout bounds its tree by that cycle and keeps the usual
# hold check.
if {[info exists ::sdc_scan_free] && $::sdc_scan_free} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
  set_max_delay 10000 -from [get_ports scan_en]
}

# reset and scan
set inputs [get_ports {rst_n scan_in}]
set_input_delay {*}$outside -max 300 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports scan_out]
set_output_delay {*}$outside -max 300 $outputs
set_output_delay {*}$outside -min 0 $outputs

# quad port on the south edge
set inputs [get_ports {quad_valid quad_color quad_coverage quad_tile quad_pos quad_state}]
set_input_delay {*}$outside -max 300 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports quad_ready]
set_output_delay {*}$outside -max 300 $outputs
set_output_delay {*}$outside -min 0 $outputs

# blend-state broadcast and flush on the north edge
set inputs [get_ports {bs_valid bs_index bs_ctrl bs_const flush_request}]
set_input_delay {*}$outside -max 300 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {flush_done busy}]
set_output_delay {*}$outside -max 300 $outputs
set_output_delay {*}$outside -min 0 $outputs

# miss requests on the north edge
set inputs [get_ports miss_credit]
set_input_delay {*}$outside -max 300 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {miss_valid miss_line miss_tile miss_surface}]
set_output_delay {*}$outside -max 300 $outputs
set_output_delay {*}$outside -min 0 $outputs

# eviction bus on the north edge
set inputs [get_ports evict_grant]
set_input_delay {*}$outside -max 300 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {evict_request evict_valid evict_data evict_tile evict_surface}]
set_output_delay {*}$outside -max 300 $outputs
set_output_delay {*}$outside -min 0 $outputs

# fill bus on the north edge
set inputs [get_ports {fill_hold fill_valid fill_line fill_data}]
set_input_delay {*}$outside -max 300 $inputs
set_input_delay {*}$outside -min 0 $inputs
