# ============================================================================
# model.sdc  Functional clocks for the timing models
# ============================================================================

create_clock -name clk -period 7.299 [get_ports clk]
create_clock -name tck -period 40.0  [get_ports tck]

# Functional operation with scan off and the BIST idle
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins */A_BIST_MEN]

# The inputs get no driving cell, because write_timing_model would add the
# driver's delay at the clk port to every arc of the model. Port delays,
# loads, derates and uncertainty are left to the chip's constraints.

# rst_n and trst_n are asynchronous at the chip level, so the models carry
# no arcs for them.
set_false_path -from [get_ports {rst_n trst_n}]
