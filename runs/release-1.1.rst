==============================================================
Run release-1.1: Extrinsic Weight ECO, Sign-off Runs 9 to 11
==============================================================

This run built release 1.1 as a functional ECO on the final database of
run release-1.0 (``build/tdec/10_final.odb``, commit d65eec4), at eight
threads. Release 1.1 adds the extrinsic weight register at configuration
address 3 (Procyon-TDEC Interface, section 2.3). The RTL, model and
testbench changes are the patches in ``eco/``, which ``make eco1-src``
applies to a copy in ``build/tdec_eco1/src``. The ECO stages of
``flow/eco1.mk`` then work on release 1.0's database, and ``signoff run
signoff/tdec_eco1.toml --record`` (sign-off run 9, output
``build/signoff/tdec_eco1``) judges the result with the locked limits of
release 1.0, a frozen table and the ECO's own targets.

1 Synthesis of the Patch
========================

The patched copy was synthesized with release 1.0's settings
(``make eco1-synth``). Its size against release 1.0 is given in the
following table.

===================================  ============  ============  ==========
Figure                               Release 1.0   Release 1.1   Change
===================================  ============  ============  ==========
Cells                                133,733       134,454       +721
Cells without buffers                65,400        65,803        +403
Area (um2)                           1,737,136     1,743,924     +6,787
Area without buffers (um2)           1,110,323     1,115,909     +5,586
Flip-flops                           12,940        12,968        +28
===================================  ============  ============  ==========

Note that a changed design is mapped again as a whole, so most of these
differences are ABC's choices elsewhere, not the patch. The ECO copies only
the fan-in cones of the changed registers, which are given in the
following table (``eco/registers.txt``).

============================================  ======  ==========================================
Registers                                     Bits    Change
============================================  ======  ==========================================
``u_cfg_registers.channel_weight``            8       new: weight register, address 3
``u_iw_writer.desc_weight``                   16      new: code of each of the eight descriptors
``g_decoder[d].u_dec_core.u_ss.weight``       2 x 2   new: code in each soft-symbol unit's job tag
``g_decoder[d].u_dec_core.u_ss.assembly``     12 x 2  changed: bits 11:0 take the weighted values
``g_decoder[d].u_dec_core.u_ss.write_data``   12 x 2  changed: bits 11:0 of the row written
============================================  ======  ==========================================

The slow-corner paths into these registers, with ideal clocks and no
wires (``make eco1-synth-timing``), have at least 1.59 ns of slack, at
``desc_weight[8]``. The row paths into ``assembly`` and ``write_data``
have more. The first form of the patch had 0.47 ns (section 3).

The ECO's targets were set from these figures and the dry run before the
ECO ran, and stand as goals in ``signoff/tdec_eco1-base.toml``: at most
1,000 cells added (812 from the cones, the rest for clock twins, repair
buffers and diodes), at most 146 removed (the dry run's list), no cell
moved and at most 2,000 nets rerouted.

2 First Patch
=============

The first form of the patch read each row's code from the descriptor that
the job's buffer names, at the moment of the write, and rounded the
magnitude with three carry chains in series (absolute value, rounding
add, sign). On release 1.0's database, placed and routed as section 3
describes, the row paths missed setup at the slow corner by 4.10 ns on
the extracted wires, before repair:

::

    dec_buffer_write_data[196]$_DFFE_PP_/D   9.11   13.20   -4.10 (VIOLATED)
    g_decoder[1].u_dec_core.u_ss.buffer[0]$_DFFE_PN0P_/Q  fanout 10  slew 0.804

The path ran from the job's buffer register through the descriptor
select and the three chains (27 cells). The patch now takes the code into
the soft-symbol unit's job tag when the job starts, which is the same
descriptor, since a descriptor is not written again while its job is
live, and computes the rounding as the signed product plus 4, or plus 3
for a negative value, shifted right by 3. The two forms agree at every
value from -31 to 31 and every code (an Icarus run of both), and the
bench and the row checker pass on the new form. Synthesized slack into
the row registers rose from 0.47 ns to more than 1.8 ns.

3 ECO Stages
============

The stages of ``flow/eco1.mk`` run after release 1.0's own. Their tool
lines are given below.

``scripts/eco_cones.py`` takes the cones from the patched netlist by
register name. A cone ends at register and macro outputs, ports, and named
nets of the released netlist, such as the functional reset, so that no
shared signal gets a second source. Buffers inside a cone are not copied,
since repair sizes and buffers the copy on its placed wires.

::

    eco_cones: 76 changed registers (28 new), 790 cone cells, 196 boundary nets

The dry run (``make eco1-dry-run``) lists the 146 cells that drive only
the old cones of the 48 changed registers, and ``scripts/eco_frozen.py``
writes them into the frozen table and fails when the table and the list
differ. ``flow/eco1_patch.tcl`` then removes them, creates the new cells,
places each where its neighbours pull it and legalizes them with every
start cell locked, joins each new register to a clock leaf of its own root
and to a scan chain, and routes the changed nets.

::

    ECO: 818 new cells legalized, mean move 7.3 um
    ECO: 6 clock buffer twins added
    ECO: scan chains before: 1608 1608 1608 1607 1608 1608 1608 1607
    ECO: scan chains after: 1612 1612 1611 1611 1611 1611 1611 1611
    ECO: 1121 nets routed again

Every free-running clock leaf near the new registers already drove 8
loads, so six leaf drivers got a twin of the same size on the same input
net, placed among the new registers. Each twin's input net keeps at most 8
loads. The router left no violation, and one round of diodes cleared 8
antenna nets.

``flow/eco1_repair.tcl`` repairs in two rounds on extracted parasitics.
It resizes cells and adds buffers, removes no buffer, clones no gate and
swaps no pins, and a start cell whose larger size would have to move takes
its old size back.

::

    ECO repair round 1: 8 slew and capacitance violations, setup -1.272 ns, hold 0.041 ns
    ECO repair round 1: 20 start cells resized
    ECO repair round 1: 8 resized start cells would move and keep their old size
    ECO repair round 1: 125 cells added
    ECO repair round 2: 1 slew and capacitance violations, setup -0.821 ns, hold 0.050 ns
    ECO repair round 2: 10 resized start cells would move and keep their old size
    ECO repair round 2: 5 cells added

4 Sign-off Attempt on the Repaired Database
===========================================

A sign-off run on the final database of the second repair round (output
``build/signoff/tdec_eco1``, stopped after its first 20 checks) failed
two checks and passed lock, design, bench (15 items), structure,
placement, antenna, coverage, equiv, crossings, macros, parasitics,
electrical, corners and gatesim (22 items, the weight run among them, on
the ECO's netlist). The failures were these.

::

    FAIL  slack  setup/func/slow_1p08V_125C: -0.43985 ns, desc_valid[4]$_DFFE_PN0P_/Q to
          g_decoder[1].u_dec_core.u_scheduler.rank_q[15]$_DFFE_PP_/D; 9 of 26883 endpoints miss
    FAIL  grid   connected/VSS: 12 pins and shapes are cut off: wire34391/VSS, _234973_/VSS, ...

The setup misses are release 1.0 paths from the descriptors' valid bits,
which the new cones now load: the repair's buffer on ``desc_valid[4]``
drove 174 fF as a ``sg13g2_buf_1`` (0.90 ns). The grid failure is a fault
of the repair script. Its size revert put two start cells back in place
but kept the orientation that the legalizer had given their larger size,
so their supply pins missed the rails. ``flow/eco1_fix.tcl``, a stage on
the repaired database, gives both cells their row's orientation again and
sizes up the slowest stages of every missing path: cells of the ECO to
the next size, start cells only where the larger size fits in free sites
beside them.

5 Fix Stage
===========

The first form of the fix stage sized up the slowest stages of the 21
missing paths (flow SDC, extracted wires of the second round) and made
them worse, because each larger cell loaded the stage before it:

::

    ECO fix: pass 1, 21 missing paths, 31 stages resized, worst -0.501 ns
    ECO fix: pass 2, 7 missing paths, 3 stages resized, worst -0.527 ns
    ECO fix: pass 3, 5 missing paths, 4 stages resized, worst -0.535 ns

The stage now moves the patch's loads on every net of a missing path that
also drives start cells behind one buffer of their own beside the net's
driver, and then sizes only the patch's cells. It shielded 5 nets and left
-0.50 ns (TNS -3.64 ns) on the flow's estimate, because the slow stages
of the worst path are the repair's own buffers on ``desc_valid[4]``, whose
loads are start cells. The two flipped start cells took their row's
orientation again, and the 20 changed nets were routed without a
violation or an antenna net.

Sign-off run 9 on this database (``make eco1-signoff`` at commit 89870c6,
output ``build/signoff/tdec_eco1``) ends as follows.

::

    SIGNOFF FAIL tdec_eco1 (not signed off): 28 passed; failed: grid; open: slack
    FAIL  grid  fail pending/*: nothing fails under the pending row tdec_eco1:grid: remove the row
    OPEN  slack setup/func/slow_1p08V_125C: -0.31662 ns, desc_valid[5]$_DFFE_PN0P_/Q to
          g_decoder[1].u_dec_core.u_scheduler.rank_q[22]$_DFFE_PP_/D; 7 of 26883 endpoints miss

The grid row was removed. The figures against release 1.0's sign-off run
8 are given in the following table.

======================================  ===================  ===================
Figure                                  Release 1.0, run 8   Release 1.1, run 9
======================================  ===================  ===================
Setup, slow corner, func (ns)           +0.194               -0.317
Setup, shift, slow corner (ns)          +4.332               +4.013
Setup, typical / fast (ns)              +1.838 / +2.500      +1.843 / +2.499
Hold, slow / typical / fast (ns)        +0.193 / +0.110 /    +0.193 / +0.110 /
                                        +0.062               +0.062
Placed cells                            94,663               95,494
Utilization                             53.2 %               53.3 %
Power (mW, estimate)                    162.07               162.69
Static drop, worse rail                 1.25 % (15.00 mV)    1.25 % (15.04 mV)
Wire length (m)                         6.44                 6.52
DRC, LVS, routing, antenna              pass                 pass
======================================  ===================  ===================

The frozen check passed: no start cell moved, the 146 removed cells are
the excepted ones, and the pins, pin order and outline are release 1.0's.
The ECO's goals passed: 959 cells added (at most 1,000), 146 removed (at
most 146), 0 moved, 17 resized, 1,945 nets rerouted (at most 2,000).
``gatesim`` passed 22 of 22, the ``weight`` run on the ECO's netlist among
them, and ``equiv`` and ``rtl`` passed. Of the own checks, ``check-scan``
passed (8 chains, 12,890 scan cells, 3,480 shift cycles) and ``check-em``
read 26 pieces over 60 % of the DC limit on Metal1, as for release 1.0
(the ``tool:`` row). The kit's extra DRC rules, the stricter antenna deck
and the other own checks had not ended when this record was written, and
the release run and the views of release 1.1 were not made.

6 Cause and Next Fix
====================

The cones of the row registers copy the whole write enable of the
soft-symbol unit, which reads the valid and open bits of the decoder's
four descriptors. Those bits drive the scheduler's rank logic, one of the
release's tight paths, and the copies put long wires on them to cells in
the middle of the die. The repair then buffered the original loads on
estimated wires. A patch that ends the cones at the write enable net that
release 1.0 already has, instead of copying its logic, adds no load to
the descriptor bits. This needs the cone extraction to match that net
between the two netlists, which it does not do by name, and it was not
tried in this run.

7 Sign-off Run 10
=================

The cone extraction now ends a cone at a released gate that has the same
cell and the same input signals as a gate of the patched netlist (85
reused outputs), so the row registers' write enable is no longer copied
onto the descriptors' valid bits. The chain was rebuilt on a new machine
from an empty build folder: release 1.0's stages to GDS in 1 h 45 min,
whose own sign-off (``signoff run signoff/tdec.toml``, output
``build/signoff/tdec-s11``) ends SIGNOFF PASS with 30 checks and release
1.0's figures (+0.194 ns, +0.062 ns, 162.07 mW), then ``make eco1-gds``
and ``make eco1-signoff``. The tool's own lines:

::

    ECO: 28 new and 48 changed registers, 669 cone cells
    ECO: 140 cells of the old cones to remove
    ECO: 697 new cells legalized, mean move 7.2 um
    ECO repair round 1: setup -1.211 ns, 17 start cells resized, 113 cells added, 279 nets routed again
    ECO repair round 2: 10 start cells resized, 6 cells added, 38 nets routed again
    ECO fix: 7 nets shielded; worst slack max -0.03 (estimate); 18 nets routed again

The first sign-off run on this database failed only on the pending row
``tdec_eco1:slack``, which nothing failed under; the row was removed and
sign-off run 10 (``signoff run signoff/tdec_eco1.toml --record``, output
``build/signoff/tdec_eco1``) ends as follows.

::

    SIGNOFF PASS tdec_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

======================================  ===================  ===================
Figure                                  Release 1.0, run 8   Release 1.1, run 10
======================================  ===================  ===================
Setup, slow corner, func (ns)           +0.194               +0.131
Setup, shift, slow corner (ns)          +4.332               +4.431
Setup, typical / fast (ns)              +1.838 / +2.500      +1.839 / +2.499
Hold, slow / typical / fast (ns)        +0.193 / +0.110 /    +0.193 / +0.110 /
                                        +0.062               +0.062
Placed cells                            94,663               95,403
Utilization                             53.2 %               53.3 %
Power (mW, estimate)                    162.07               162.70
Static drop, worse rail                 1.25 % (15.00 mV)    1.25 % (15.04 mV)
Wire length (m)                         6.44                 6.52
Cells added/removed/resized/moved       n/a                  831 / 140 / 17 / 0
Nets rerouted                           n/a                  1,777
======================================  ===================  ===================

The worst setup path at the slow corner is
``g_decoder[0].u_dec_core.phase`` to
``g_decoder[0].u_dec_core.u_app.backward_relative[14]``, a release 1.0
path. The own checks on the ECO's database and sign-off run: scan (8
chains, 12,890 scan cells, 3,480 shift cycles), BIST and TAP (12
results), the BIST fault run and the row checker's bench on the final
netlist, four-state reset, latencies (336.5 positions, 18,656 + 828
cycles), the floorplan and tap check, the stricter antenna deck (0
failures) and the kit's extra DRC rules on the final GDS (2,703 s) pass.
``check-em`` reads 27 pieces over 60 % of the DC limit on Metal1, the
worst 91.2 % at (2484.0, 60.2) um, the same pin joints as release 1.0, and
the stand-in ``check-em-grid`` passes, so the ``current_density`` row keeps
its ``tool:`` reason. The first form of ``eco1-checks`` read the current,
power, bench and gate-level files from release 1.0's sign-off folder; the
variables now name the ECO's, and these four checks were run again on
sign-off run 10's files. The trunk check fails: the ``clk`` port net has
one Metal2 segment 0.20 um wide against the 0.40 um limit. Its cause was
not found in this run; it is open. The ten worst path tables, the release
run and the views of release 1.1 were not made.

8 Trunk Stage, Sign-off Run 11 and Release Run
==============================================

The ECO's stage databases of this run were read with
``scripts/check_trunk.py``. Release 1.0's final database passes; after the
patch stage, the ``clk`` port net has two Metal2 segments at 0.20 um, and
after the first repair round one, which stays to the fix stage. The port
net was not among the patch's changed nets, whose wires the script
destroys (``build/tdec_eco1/reports/nets_patch.txt``), so the part was
routed again by the detailed router itself around the new cells' wires,
at the layer's default width instead of the net's rule. This is inferred
from the stage databases; the router's log was not traced to the step
that did it. A new stage, ``11_trunk`` (``flow/eco1.mk``,
``flow/eco1_trunk.tcl``), runs the trunk check on the fix stage's
database; where it fails, the port net and the trunk lose their wires and
are routed again on their own under their rule, as release 1.0's trunk
stage does, and where it passes the database goes on unchanged. Tried
first on release 1.0's routed database (0 DRC violations, the check
passes), it then ran in this run: 2 nets routed again, 0 DRC violations,
0 antenna violations, 1 min 14 s of detailed routing, and the check on
its output reads 0.400 um on every segment of both nets, on Metal3 to
Metal5.

The whole chain was run by one ``make signoff`` from an empty build
folder on a new machine. It started at commit 3494ac9, which builds the
ECO beside release 1.0's sign-off; commit fe532dc, which adds the trunk
stage and changes no file of release 1.0, landed at 17:35, before the ECO
stages began at 18:08. The times: release 1.0 to GDS 1 h 16 min; release
1.0's sign-off (SIGNOFF PASS, 29 checks, setup +0.194 ns, hold +0.062 ns,
162.07 mW, the figures of sign-off run 8) and its own checks beside the
ECO stages (1 h 3 min); release 1.1's sign-off run 11 (``signoff run
signoff/tdec_eco1.toml --record``, output ``build/signoff/tdec_eco1``,
16 min) and its own checks; 3 h 6 min in all. The ECO's tool lines are
those of run 10 (section 7), with the new stage's:

::

    FAIL: clk                  Metal2        1 segments, narrowest 0.200 um, limit 0.400 um
    ECO trunk: clk routed again under rule clock_trunk
    ECO trunk: clock_trunk33018 routed again under rule clock_trunk
    [INFO DRT-0199]   Number of violations = 0.
    PASS: clock trunk, 0 failures

Sign-off run 11 and the release run at commit fe532dc (``signoff run
signoff/tdec_eco1.toml --release``, output
``build/signoff/tdec_eco1-release``) end as follows.

::

    SIGNOFF PASS tdec_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tdec_eco1: 31 passed; not applicable: rebuilt, levels, faults

The release run was repeated at commit 96cc45c, which adds the ECO's
views constraints below and the documents (output
``build/signoff/tdec_eco1-release2``), and ends with the same line.

Their figures equal run 10's except setup in shift at the slow corner,
+4.028 ns against +4.431 ns, where the rerouted port net changes the
clock's arrival; ``runs/signoff.csv`` was written again with the same
recorded figures. Worst slack per mode and corner:

======================  ============  ============  ============
Mode, setup / hold      Slow (ns)     Typical (ns)  Fast (ns)
======================  ============  ============  ============
func                    +0.131 /      +1.839 /      +2.499 /
                        +0.193        +0.110        +0.062
shift                   +4.028 /      +5.316 /      +6.040 /
                        +0.193        +0.109        +0.062
capture                 +0.131 /      +1.839 /      +2.499 /
                        +0.193        +0.110        +0.062
bist                    +0.131 /      +1.839 /      +2.499 /
                        +0.226        +0.122        +0.062
======================  ============  ============  ============

The ten worst setup paths at the slow corner and hold paths at the fast
corner of sign-off run 11, written by ``scripts/path_table.py`` (``make
path-tables PATHS_SIGNOFF=build/signoff/tdec_eco1
BUILD=build/tdec_eco1``); Net is the share of the path's delay in
wires:

::

       Slack  Levels     Net     Data  Start -> End
       0.131      16    0.1%    6.145  g_decoder[0].u_dec_core.phase$_DFFE_PN0P_ -> g_decoder[0].u_dec_core.u_app.backward_relative[14]$_DFF_P_
       0.151      10    0.0%    6.463  config_value[8]$_DFFE_PP_ -> u_iw_writer.g_buffer[1].u_queue.entry_row[32]$_DFFE_PP_
       0.158      10    0.0%    6.463  config_value[8]$_DFFE_PP_ -> u_iw_writer.g_buffer[1].u_queue.entry_row[80]$_DFFE_PP_
       0.160      10    0.0%    6.462  config_value[8]$_DFFE_PP_ -> u_iw_writer.g_buffer[0].u_queue.entry_row[80]$_DFFE_PP_
       0.163      10    0.0%    6.460  config_value[8]$_DFFE_PP_ -> u_iw_writer.g_buffer[0].u_queue.entry_row[32]$_DFFE_PP_
       0.179      20    0.6%    6.399  g_decoder[1].u_dec_core.phase$_DFFE_PN0P_ -> g_decoder[1].u_dec_core.g_ring[1].u_branch.scaled[1]$_SDFF_PN0_
       0.180      10    0.0%    6.334  frame_slot[0]$_DFF_PN0_ -> g_decoder[1].u_dec_core.u_scheduler.finished[3]$_DFFE_PN0P_
       0.188      13    0.0%    6.276  g_decoder[1].u_dec_core.u_forward_branch.index[0]$_SDFF_PP0_ -> g_decoder[1].u_dec_core.u_forward_branch.cost2[0]$_SDFF_PP0_
       0.189      15    0.1%    7.214  u_iw_writer.g_buffer[4].u_queue.head$_DFFE_PN0P_ -> g_buffer[4].u_sram.u_macro
       0.192      18    0.0%    6.344  desc_valid[0]$_DFFE_PN0P_ -> g_decoder[0].u_dec_core.u_scheduler.rank_q[22]$_DFFE_PP_

::

       Slack  Levels     Net     Data  Start -> End
       0.062       3    0.8%    0.341  u_iw_writer.g_buffer[4].u_queue.entry_row[29]$_DFFE_PP_ -> g_buffer[4].u_sram.u_macro
       0.062       0    0.2%    0.105  u_tap_controller.u_error_sync.first_stage[7]$_DFF_PN0_ -> u_tap_controller.error_sync[7]$_DFF_PN0_
       0.063       1    0.1%    0.152  tms -> u_tap_controller.state[8]$_DFF_PN0_
       0.064       2    0.1%    0.153  u_tap_controller.state[9]$_DFF_PN0_ -> u_tap_controller.state[5]$_DFF_PN0_
       0.065       3    0.7%    0.337  u_iw_writer.g_buffer[4].u_queue.entry_row[35]$_DFFE_PP_ -> g_buffer[4].u_sram.u_macro
       0.068       3    0.7%    0.405  u_iw_writer.g_buffer[4].u_queue.entry_row[8]$_DFFE_PP_ -> g_buffer[4].u_sram.u_macro
       0.069       3    0.5%    0.292  u_iw_writer.g_buffer[0].u_queue.entry_row[31]$_DFFE_PP_ -> g_buffer[0].u_sram.u_macro
       0.071       2    0.2%    0.233  u_iw_writer.g_buffer[0].u_queue.entry_row[43]$_DFFE_PP_ -> g_buffer[0].u_sram.u_macro
       0.071       2    0.3%    0.295  u_iw_writer.g_buffer[0].u_queue.entry_row[94]$_DFFE_PP_ -> g_buffer[0].u_sram.u_macro
       0.071       3    0.5%    0.364  u_iw_writer.g_buffer[4].u_queue.entry_row[86]$_DFFE_PP_ -> g_buffer[4].u_sram.u_macro

The own checks on the ECO's database and run 11's files pass: trunk
(0.400 um on every segment), scan (8 chains of 1,612, 1,612 and six of
1,611 cells, 12,890 scan cells, 3,480 shift cycles), BIST and TAP (12
results), the BIST fault run and the row checker's bench on the final
netlist from four starts each, four-state reset (1,500 cycles, 0 unknown
control samples), latencies (336.5 positions, 18,656 + 828 cycles), the
floorplan and tap check, the proofs of mutants 103 and 105 on the patched
copy, the stricter antenna deck (10 gate shapes over 200, 0 over 220,
worst 210.26) and the kit's extra DRC rules on the final GDS (2,748 s).
That antenna run named its gates from release 1.0's DEF and wrote into
release 1.0's check folder, since the check target did not name
``ANTENNA_DEF`` and ``ANTENNA_DIR``. Run again later with release 1.1's
DEF and folder (``build/checks-eco1/antenna_strict``), it gives the same
10 gate shapes on the same instances, worst 210.26. Likewise the trial
route of its views had read release 1.0's abstract; with release 1.1's
own abstract it is clean.
``check-em`` reads 27 pieces over 60 % of the DC limit on Metal1, worst
91.2 % at (2484.0, 60.2) um, the pin joints of release 1.0, and the
stand-in passes at 1.25 times 162.70 mW, so the ``current_density`` row
keeps its ``tool:`` reason; it is the only failing part of ``make
signoff`` for both releases. The metal density report has no verdict.

``make views`` then built release 1.1's views from the ECO's database and
run 11. The abstract's 149 pins equal release 1.0's shape for shape
(``scripts/lef_pins_compare.py``); its obstructions differ where the ECO
routed. The models agree with flat timing within 10 ps at both corners
(worst 6.62 ps), and the trial route to the abstract is clean. The
reference register of the port budgets, which sign-off takes as nearest
the registers' mean clock arrival at the slow corner, is
``g_decoder[0].u_dec_core.u_app.backward_relative[43]`` in the ECO's
layout instead of ``group[46]``, so the first ``make views`` failed its
constraints check on all four modes (280 statements missing and 280
more); the ECO's mode constraints are now release 1.0's with that
register (``flow/eco1.mk``), and each passes the check. 17 of the 18
views changed against release 1.0's manifest; the pin table did not.

.. image:: release-1.1-layout.png

