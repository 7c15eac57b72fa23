# Recombiner top, mode func

# Clock
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is off in normal operation, which also deselects the scan
# inputs of every scan flop and the test enable of the root clock gates.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Band inputs
set_input_delay {*}$outside -max 360 [get_ports {band*_i[*] band*_q[*] band*_valid}]
set_input_delay {*}$outside -min 0 [get_ports {band*_i[*] band*_q[*] band*_valid}]

# Configuration stream
set_input_delay {*}$outside -max 400 [get_ports {cfg_data[*] cfg_valid}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_data[*] cfg_valid}]
set_output_delay {*}$outside -max 400 [get_ports cfg_ready]
set_output_delay {*}$outside -min 0 [get_ports cfg_ready]

# Acknowledge stream
set_input_delay {*}$outside -max 400 [get_ports ack_ready]
set_input_delay {*}$outside -min 0 [get_ports ack_ready]
set_output_delay {*}$outside -max 400 [get_ports {ack_data[*] ack_valid}]
set_output_delay {*}$outside -min 0 [get_ports {ack_data[*] ack_valid}]

# Wideband output
set_output_delay {*}$outside -max 445 [get_ports {wb_data[*] wb_valid}]
set_output_delay {*}$outside -min 0 [get_ports {wb_data[*] wb_valid}]

# Scan chains
# The chains carry no data while scan_en is low, but the partition views
# keep their scan pin arcs unconditionally, so the scan ports are bounded
# as in shift and their paths are cut here.
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# Reset
# rst_n asserts asynchronously and reaches only the clear pins of the reset
# synchronizer, so its wire is bounded to one period and has no hold check.
set_max_delay 888 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Configuration writes to the partitions
# The decoder loads a write's select, address and data with the packet's
# last data word, one edge before it raises a partition's cfg_valid, and
# holds them while cfg_valid is high. A partition takes them at the second
# edge at the earliest, so they are timed over two cycles, with the hold
# check kept at the launch edge. make formal proves this on the decoder, and
# the testbench asserts it at every edge. Only paths through the partitions'
# pins get the second cycle, because each register's hold path back into
# itself must settle in one.
set part_cfg_registers [get_cells {u_decoder.part_cfg_sel* u_decoder.part_cfg_addr* u_decoder.part_cfg_data*}]
set part_cfg_pins [get_pins {u_band*/cfg_sel u_band*/cfg_addr* u_band*/cfg_data* u_synth/cfg_sel u_synth/cfg_addr* u_synth/cfg_data*}]
set_multicycle_path 2 -setup -from $part_cfg_registers -through $part_cfg_pins
set_multicycle_path 1 -hold -from $part_cfg_registers -through $part_cfg_pins
