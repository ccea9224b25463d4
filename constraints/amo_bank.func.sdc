# Bank partition, functional mode

source [file join [file dirname [info script]] partition_budgets.sdc]

# Clock
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan off
# Hold scan_en low so that the scan multiplexers and the clock-gate test
# enables pass the functional path.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Typical-only SRAM views
# The SRAM macros have a typical Liberty view only, so their delays carry 10%
# each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Issue bus
set issue_inputs [get_ports issue_*]
set_input_delay {*}$core -max $issue_arrival $issue_inputs
set_input_delay {*}$core -min 0 $issue_inputs

# Record outputs
set record_outputs [get_ports rec_*]
set_output_delay {*}$core -max $record_required $record_outputs
set_output_delay {*}$core -min 0 $record_outputs

# Sweep flag
set_output_delay {*}$core -max $sweep_required [get_ports sweep_busy]
set_output_delay {*}$core -min 0 [get_ports sweep_busy]

# Synchronized reset
set_input_delay {*}$core -max $reset_arrival [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# Scan ports
set_input_delay {*}$core -max $scan_arrival [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_required [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
