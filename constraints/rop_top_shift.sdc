# Times in ps, capacitance in fF (the ASAP7 cell libraries set the units).

# CLOCKS
# The divider's gate is held open in shift, so the control registers shift on
# clk itself and ctl_clk is not defined.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# In shift every scan flop takes SI, and every clock gate is held open by its test enable
set_case_analysis 1 [get_ports scan_en]
# In test mode both reset synchronizers pass their pins straight through, so the tester controls the resets
set_case_analysis 1 [get_ports scan_mode]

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
# The tester drives and samples every port at 4 ns of the 10 ns shift cycle.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# In test mode both synchronizers pass their pins straight through, so the
# resets are ordinary tester inputs here, timed like the others
set inputs [delete_from_list [all_inputs] [get_ports {clk scan_en scan_mode}]]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# In test mode each synchronizer's output takes its reset pin (rop_reset_sync:
# rst_out_n = scan_mode ? rst_in_n : stage2_n), so its two stages feed only
# the leg that scan_mode leaves unselected, and nothing timed here depends on
# their state. Their asynchronous pins therefore have no removal relation to
# the tester's edge; recovery stays checked.
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}] -to [get_cells {u_core_reset_sync.stage* u_ctl_reset_sync.stage*}]
