# Ordering partition, scan shift mode

source [file join [file dirname [info script]] partition_budgets.sdc]

# Clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan on
# Hold scan_en high so that every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

# Functional ports
# These keep their functional budgets, which the slow shift clock meets with ease.

# Record inputs from the four banks
set record_inputs [get_ports rec*_*]
set_input_delay {*}$core -max $record_arrival $record_inputs
set_input_delay {*}$core -min 0 $record_inputs

# Response outputs
set response_outputs [get_ports rsp_*]
set_output_delay {*}$core -max $response_required $response_outputs
set_output_delay {*}$core -min 0 $response_outputs

# Reissue bus
set reissue_outputs [get_ports reissue_*]
set_output_delay {*}$core -max $reissue_required $reissue_outputs
set_output_delay {*}$core -min 0 $reissue_outputs

# Event strobes
set event_outputs [get_ports {park_event wake_event}]
set_output_delay {*}$core -max $event_required $event_outputs
set_output_delay {*}$core -min 0 $event_outputs

# Synchronized reset
set_input_delay {*}$core -max $reset_arrival [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# Scan ports
set_input_delay {*}$core -max $shift_scan_arrival [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $shift_scan_required [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
