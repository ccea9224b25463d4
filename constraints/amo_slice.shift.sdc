# Biyar-AMO slice, scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -setup 50 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk hclk}]

# Scan on
# Hold scan_en high so that every flop shifts and every clock gate is open,
# here and in every partition.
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
# each way. They sit inside the partitions: flat timing links them, and the
# top's own timing reads the partitions' views, which carry the derate already.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# Functional ports
# These keep their functional budgets, which the slow shift clocks meet with ease.

# Request port
set request_inputs [get_ports -filter "direction == input" req_*]
set_input_delay {*}$core -max 450 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set_output_delay {*}$core -max 500 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# Response port
set response_outputs [get_ports rsp_*]
set_output_delay {*}$core -max 500 $response_outputs
set_output_delay {*}$core -min 0 $response_outputs

# Ring
set_input_delay {*}$core -max 625 [get_ports ring_in*]
set_input_delay {*}$core -min 0 [get_ports ring_in*]
set_output_delay {*}$core -max 650 [get_ports ring_out*]
set_output_delay {*}$core -min 0 [get_ports ring_out*]

# AHB-Lite slave
# hresetn comes from a register of the fabric on hclk, so it is timed with the
# AHB inputs.
set fabric_inputs [concat [get_ports -filter "direction == input" ahb_*] [get_ports hresetn]]
set fabric_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 900 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 900 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Scan ports
# Bit 24 carries the hclk chain and the others the core_clk chains.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 24} {incr bit} {
    lappend core_scan_in [get_ports "scan_in\[$bit\]"]
    lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core -max 2000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 2000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 2000 [get_ports {scan_in[24]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[24]}]
set_output_delay {*}$fabric -max 2000 [get_ports {scan_out[24]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[24]}]

# Core reset
# core_rst_n is asynchronous and reaches only the first stage of its
# synchronizer in u_reset, so its delay is bounded to one core period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
# Skip hold on the asynchronous core_rst_n, which the synchronizer resolves.
set_false_path -hold -from [get_ports core_rst_n]

# Crossings between core_clk and hclk
# The clocks are asynchronous. Every crossing enters a two-flop synchronizer or
# carries data that a toggle handshake holds for two cycles of the receiving
# clock, so each path is bounded to one core period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Skip hold from core_clk to hclk, which has no phase relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
# Bound hclk to core_clk crossings like the other direction.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# Skip hold from hclk to core_clk, which has no phase relation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
