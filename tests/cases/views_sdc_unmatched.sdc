# ============================================================================
# views_sdc_unmatched.sdc  Integration constraints off the signed-off ones
# ============================================================================

source flow/sdc/views/func.sdc

# Misspelled input valid
set_input_delay -clock clk -reference_pin $core_reference -max 2.9 [get_ports in_vlid]

# Feedback budget that sign-off did not time
set_output_delay -clock clk -reference_pin $core_reference -max 3.0 [get_ports {fb_valid[0]}]
