# ============================================================================
# capture.sdc  Scan capture mode, for chip integration
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 7.299  [get_ports clk]
create_clock -name tck -period 40.0   [get_ports tck]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# At-speed capture pulse with the resets taken from the pin
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The memory BIST is idle in scan test, so the macros' BIST port checks
# are left to the bist mode.
set_case_analysis 0 [get_pins */A_BIST_MEN]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Budget reference
# ----------------------------------------------------------------------------

# Port budgets count from the clock at these registers, which sign-off
# took as nearest the mean arrival of all registers at the slow corner in
# the final layout of run release-1.0. Another layout has its own.
set core_reference [get_pins {g_decoder[0].u_dec_core.u_app.group[46]$_DFF_P_/CLK}]
set test_reference [get_pins {u_tap_controller.u_status_sync.first_stage[0]$_DFF_PN0_/CLK}]

# ----------------------------------------------------------------------------
# clk: equalizer on the west edge
# ----------------------------------------------------------------------------

set_input_delay  -clock clk -reference_pin $core_reference -max 2.9    [get_ports {in_valid in_data[*]}]
set_input_delay  -clock clk -reference_pin $core_reference -min 0.0    [get_ports {in_valid in_data[*]}]
set_output_delay -clock clk -reference_pin $core_reference -max 2.9    [get_ports in_ready]
set_output_delay -clock clk -reference_pin $core_reference -min 0.0    [get_ports in_ready]
set_output_delay -clock clk -reference_pin $core_reference -max 3.3    [get_ports {fb_valid[*] fb_data[*]}]
set_output_delay -clock clk -reference_pin $core_reference -min 0.0    [get_ports {fb_valid[*] fb_data[*]}]

# ----------------------------------------------------------------------------
# clk: Reed-Solomon decoders on the east edge
# ----------------------------------------------------------------------------

set_output_delay -clock clk -reference_pin $core_reference -max 2.9    [get_ports {out_valid[*] out_first[*] out_data[*]}]
set_output_delay -clock clk -reference_pin $core_reference -min 0.0    [get_ports {out_valid[*] out_first[*] out_data[*]}]

# ----------------------------------------------------------------------------
# clk: scan ports on the south edge
# ----------------------------------------------------------------------------

# Half the period of the mode's clk
set_input_delay  -clock clk -reference_pin $core_reference -max 3.6495 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay  -clock clk -reference_pin $core_reference -min 0.0    [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay -clock clk -reference_pin $core_reference -max 3.6495 [get_ports {scan_out[*]}]
set_output_delay -clock clk -reference_pin $core_reference -min 0.0    [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# tck: TAP on the south edge
# ----------------------------------------------------------------------------

set_input_delay  -clock tck -reference_pin $test_reference -max 20.0 [get_ports {tms tdi}]
set_input_delay  -clock tck -reference_pin $test_reference -min 0.0  [get_ports {tms tdi}]

# tdo is launched on the falling edge of tck, and the next device samples it
# on the rising edge, half a period later.
set_output_delay -clock tck -reference_pin $test_reference -clock_fall -max 20.0 [get_ports tdo]
set_output_delay -clock tck -reference_pin $test_reference -clock_fall -min 0.0  [get_ports tdo]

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
