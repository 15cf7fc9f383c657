# ============================================================================
# tdec-base.toml  Sign-off configuration of the tdec block, without the decks
# ============================================================================

include = ["signoff/tdec.limits.toml", "signoff/tdec-common.toml", "signoff/tdec-power.toml"]
design = "design.json"

[vars]
build = "build/tdec"
layout = "10_final"

[files]
synth = "$build/1_synth_named.v"
odb = "$build/$layout.odb"
gds = "$build/$layout.gds"

# ----------------------------------------------------------------------------
# Memory fault bench
# ----------------------------------------------------------------------------

# The same testbench with two macro read bits forced wrong during a BIST run.
# Its fault modules are bound into the kit's SRAM models, which the main
# bench may not reach, so it stands apart from it.
[[extra_bench]]
top = "tdec_tb"
files = ["tb/tdec_tb_pkg.sv", "tb/tdec_tb_equalizer.sv", "tb/tdec_tb_bytes.sv", "tb/tdec_tb_tap.sv",
         "tb/tdec_tb_fault.sv", "tb/tdec_tb.sv"]
plusargs = ["+test=bist_fault"]

# ----------------------------------------------------------------------------
# BIST status crossing
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from = ["bist_active", "bist_done"]
reason = "BIST running and done levels enter tck through the TAP's sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["bist_fail*"]
reason = "the fail bits are held while done is high and are captured only under the synchronized done; rst_n clears them with done, so a capture in the three tck cycles after rst_n can read done with the fail bits clear (Procyon-TDEC Interface, section 10.2)"
