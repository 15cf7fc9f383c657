# ============================================================================
# synth.tcl  Yosys synthesis of tdec to the kit's cells
# ============================================================================

yosys -import

set out         $::env(STAGE_DIR)
set cell_lib    $::env(CELL_SLOW_LIB)
set dont_use    {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

# Macros and the instantiated clock gate stay black boxes from their Liberty
foreach lib [concat $cell_lib $::env(MACRO_SLOW_LIBS)] {
  read_liberty -lib $lib
}

set include_args {}
foreach dir $::env(RTL_INCLUDE_DIRS) {
  lappend include_args -I $dir
}
read_slang {*}$include_args --top $::env(DESIGN) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# read_slang elaborates the design flat, so the registers carry their unit
# only in their names, by which the floorplan sizes its strips. The top
# keeps its keep_hierarchy attribute, without which the mapping of the
# frozen RTL grows by 863 cells.
synth -top $::env(DESIGN) -run :fine
keep_hierarchy
synth -top $::env(DESIGN) -run fine:check
chformal -remove
delete t:\$print

# Registers take the names of the signals they drive, for equivalence
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Each register's output net as the flat RTL names it, which the final
# netlist takes as the register's name. Writing JSON sorts the design and
# so changes the mapping, so the names come from a run of their own that
# stops here.
if {[info exists ::env(SYNTH_REGISTERS)]} {
  select -set registers t:*DFF*
  select @registers {%x:+[Q]}
  write_json -selected $::env(SYNTH_REGISTERS)
  exit
}

# ----------------------------------------------------------------------------
# Clock gating (release 1.2 only)
# ----------------------------------------------------------------------------

# Every group of registers of one unit that shares the core clock and one
# enable gets a clock gate on the kit cell of the clock_gate wrapper, so its
# hold multiplexers go. A synchronous clear first joins the enable, so it
# still acts through the gate. scripts/gate_groups.py sorts the registers,
# writes the ungated ones to a selection whose enables become multiplexers
# as before, and gives each group an enable buffer of its own, so that
# clockgate makes one gate per group and none spans two units. clockgate
# ties SCE low; the second step connects it to scan_en and names each gate
# after its group.
if {[info exists ::env(CLOCK_GATING)] && $::env(CLOCK_GATING)} {
  dfflegalize -cell {$_DFF_?_} 01 -cell {$_DFFE_??_} 01 -cell {$_DFF_???_} 01 -cell {$_DFFE_????_} 01 \
    -cell {$_SDFF_???_} 01 -cell {$_SDFFCE_????_} 01
  opt_merge
  write_rtlil [file join $out gating_in.il]
  exec $::env(PYTHON) scripts/gate_groups.py split [file join $out gating_in.il] [file join $out gating_split.il] \
    --keep $::env(CLOCK_GATING_KEEP) --min-size $::env(CLOCK_GATING_MIN_SIZE) \
    --keep-selection [file join $out gating_keep.sel] --groups [file join $out gating_groups.tsv] \
    --registers [file join $out gating_registers.tsv] >@ stdout
  design -reset
  read_rtlil [file join $out gating_split.il]
  select -read [file join $out gating_keep.sel]
  dffunmap -ce-only
  select -clear
  clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE
  write_rtlil [file join $out gating_gated.il]
  exec $::env(PYTHON) scripts/gate_groups.py finish [file join $out gating_gated.il] [file join $out gating_done.il] \
    --groups [file join $out gating_groups.tsv] >@ stdout
  design -reset
  read_rtlil [file join $out gating_done.il]
  hierarchy -top $::env(DESIGN)
  opt_clean -purge
}

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

set constraints [file join $out abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $channel "set_load $::env(ABC_LOAD_FF)"
close $channel
abc -D $::env(CLOCK_PERIOD_PS) -script $::env(ABC_SCRIPT) -liberty $cell_lib {*}$dont_use -constr $constraints

flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
opt_clean -purge

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

tee -o [file join $out synth_check.txt] check -mapped -assert
tee -o [file join $out synth_stat.txt] stat -liberty $cell_lib
tee -q -o [file join $out synth_stat_unbuffered.txt] stat -liberty $cell_lib t:* t:sg13g2_buf_* %d

write_verilog -noattr -noexpr -nohex -nodec [file join $out 1_synth.v]
