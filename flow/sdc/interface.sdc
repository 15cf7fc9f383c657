# ============================================================================
# interface.sdc  Port budgets, derates and crossings for every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set test_clock [at_mean_arrival tck]
set core_half  [expr {[get_property [get_clocks clk] period] / 2.0}]
set test_half  [expr {[get_property [get_clocks tck] period] / 2.0}]

# The neighbours' budgets hold at speed. At the shift period every port
# gets half the period instead.
set at_speed        [expr {[get_property [get_clocks clk] period] < 10.0}]
set stream_input    [expr {$at_speed ? 2.9 : $core_half}]
set stream_output   [expr {$at_speed ? 2.9 : $core_half}]
set feedback_output [expr {$at_speed ? 3.3 : $core_half}]

# ----------------------------------------------------------------------------
# clk: equalizer on the west edge
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_clock -max $stream_input    [get_ports {in_valid in_data[*]}]
set_input_delay  {*}$core_clock -min 0.0              [get_ports {in_valid in_data[*]}]
set_output_delay {*}$core_clock -max $stream_output   [get_ports in_ready]
set_output_delay {*}$core_clock -min 0.0              [get_ports in_ready]

set_output_delay {*}$core_clock -max $feedback_output [get_ports {fb_valid[*] fb_data[*]}]
set_output_delay {*}$core_clock -min 0.0              [get_ports {fb_valid[*] fb_data[*]}]

# ----------------------------------------------------------------------------
# clk: Reed-Solomon decoders on the east edge
# ----------------------------------------------------------------------------

set_output_delay {*}$core_clock -max $stream_output [get_ports {out_valid[*] out_first[*] out_data[*]}]
set_output_delay {*}$core_clock -min 0.0            [get_ports {out_valid[*] out_first[*] out_data[*]}]

# ----------------------------------------------------------------------------
# clk: scan ports on the south edge
# ----------------------------------------------------------------------------

set scan_enable_delay $core_half
if {[info exists ::flow_scan_enable_delay]} {
  set scan_enable_delay $::flow_scan_enable_delay
}
set_input_delay  {*}$core_clock -max $core_half [get_ports {test_mode scan_in[*]}]
set_input_delay  {*}$core_clock -min 0.0        [get_ports {test_mode scan_in[*]}]
set_input_delay  {*}$core_clock -max $scan_enable_delay [get_ports scan_en]
set_input_delay  {*}$core_clock -min 0.0               [get_ports scan_en]
set_output_delay {*}$core_clock -max $core_half [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0        [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# tck: TAP on the south edge
# ----------------------------------------------------------------------------

set_input_delay  {*}$test_clock -max $test_half [get_ports {tms tdi}]
set_input_delay  {*}$test_clock -min 0.0        [get_ports {tms tdi}]

# tdo is launched on the falling edge of tck, and the next device samples it
# on the rising edge, half a period later.
set_output_delay {*}$test_clock -clock_fall -max $test_half [get_ports tdo]
set_output_delay {*}$test_clock -clock_fall -min 0.0        [get_ports tdo]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n is asserted asynchronously and released through reset_sync, or in
# scan test straight from the pin, so its paths get a bound and no hold check.
set_max_delay 7.299 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n may be released with tck running, with the timing of tms. In
# Test-Logic-Reset the falling-edge TAP registers (instruction, bist_request,
# tdo) already see their reset values at their inputs, and the release reaches
# the rising-edge registers within this bound, before the next rising edge.
# So its paths get a bound and no hold check.
set_max_delay 7.299 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# ----------------------------------------------------------------------------
# Crossings between clk and tck
# ----------------------------------------------------------------------------

# The BIST request enters clk through sync_2ff, and status and error flags
# enter tck through sync_2ff with the fail bits held under done. The clocks
# are asynchronous, so these paths get a bound and no hold check.
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
