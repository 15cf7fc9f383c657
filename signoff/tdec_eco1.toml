# ============================================================================
# tdec_eco1.toml  Sign-off configuration of release 1.1, the weight ECO
# ============================================================================

# The same limits and sign-off set-up as release 1.0. The design is the
# patched copy that make builds from eco/, and the layout is the ECO on
# release 1.0's final database.
include = ["signoff/tdec.limits.toml", "signoff/tdec-common.toml"]
design = "build/tdec_eco1/src/design.json"

[vars]
build = "build/tdec_eco1"
src = "build/tdec_eco1/src"
layout = "12_final"

[files]
synth = "$build/1_synth_named.v"
odb = "$build/$layout.odb"
gds = "$build/$layout.gds"

# The kit's extra DRC rules run apart, as for release 1.0
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Memory fault bench
# ----------------------------------------------------------------------------

# Its fault modules are bound into the kit's SRAM models, which the main
# bench may not reach, so it stands apart from it as in release 1.0.
[[extra_bench]]
top = "tdec_tb"
files = ["$src/tb/tdec_tb_pkg.sv", "$src/tb/tdec_tb_equalizer.sv", "$src/tb/tdec_tb_bytes.sv",
         "$src/tb/tdec_tb_tap.sv", "$src/tb/tdec_tb_fault.sv", "$src/tb/tdec_tb.sv"]
plusargs = ["+test=bist_fault"]
