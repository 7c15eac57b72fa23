# Band partition, mode func

create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan shift off in normal operation
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set inputs [get_ports {rst_n smp_* band_en coef_set* gain_profile* cfg_valid cfg_sel cfg_addr* cfg_data*}]
set outputs [get_ports {cfg_ready cfg_done sub_*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have one typical view for every corner, so they get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x28}]

# Port budgets
# Each group takes the time that the top used outside it in the assembled
# design, plus a margin of up to 50 ps, and leaves the partition what its own
# path needs. cfg_valid enables the clock gate of the request registers,
# which is clocked about 130 ps ahead of the mean arrival, so it gets 610 ps.
# The write bus is loaded one edge ahead of cfg_valid and the top times it
# over two cycles, so its budget here stays at 250 ps in one cycle.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 280 [get_ports {smp_valid smp_i* smp_q*}]
set_input_delay {*}$outside -max 640 [get_ports {smp_first band_en coef_set* gain_profile*}]
set_input_delay {*}$outside -max 610 [get_ports cfg_valid]
set_input_delay {*}$outside -max 250 [get_ports {cfg_sel cfg_addr* cfg_data*}]
set_input_delay {*}$outside -max 310 [get_ports rst_n]
set_input_delay {*}$outside -min 20 $inputs
set_output_delay {*}$outside -max 340 [get_ports sub_*]
set_output_delay {*}$outside -max 680 [get_ports {cfg_ready cfg_done}]
set_output_delay {*}$outside -min 0 $outputs

# Scan shift is off, so the scan ports take the ordinary budget here and
# their own in mode shift.
set_input_delay {*}$outside -max 250 [get_ports scan_in*]
set_input_delay {*}$outside -min 20 [get_ports scan_in*]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
