==============================================================
Run release-1.2: Clock Gating, Runs gated-1 to gated-3
==============================================================

Release 1.2 is release 1.1's RTL (release 1.0's ``rtl/`` with the patches
in ``eco/``, built by ``make eco1-src``) synthesized with clock gates and
placed and routed anew on an outline of its own, in
``build/tdec_gated`` (``flow/gated.mk``), at eight threads. Its sign-off
configuration is ``signoff/tdec_gated.toml``. The function, the model and
the testbench are release 1.1's.

1 Enable Groups and the Estimate
================================

Generic synthesis of release 1.1's RTL leaves 4,621 of its 12,968
registers with an enable. ``scripts/gate_groups.py`` sorts them by unit
and enable net and gives each register a class, as given in the
following table (``build/tdec_gated/gating_registers.tsv`` of the
release netlist).

==================  =========  ==================================================
Class               Registers  Reason
==================  =========  ==================================================
gated               3,849      232 groups of one unit and one enable
behind a gate       512        already clocked by one of the 14 hand-instantiated
                               gates (recursion rings, output lanes)
small               93         groups below 3 registers
port                76         input registers of ``in_`` and ``fb_``, output
                               registers of ``out_`` and ``fb_``, whose clock
                               arrival sets the port budgets
tight               50         on release 1.1's tight paths, listed below
tck                 41         the TAP's test clock domain
==================  =========  ==================================================

The minimum group size comes from sign-off run 11's instance power at the
``workload`` run: a free-running scan register takes 4.64 uW at the
median and an existing gate up to 5.78 uW, so at an enable duty of one
half three registers pay for their gate.

The groups on release 1.1's tight paths were decided from the path tables
of sign-off run 11 (run release-1.1, section 8) before the first
placement, and ``flow/gating_keep.tsv`` lists the ungated ones with
their reasons. They are given in the following table.

=================================  ====  ==========================  ==========
Registers                          Bits  Path in run 11              Decision
=================================  ====  ==========================  ==========
row queue ``head`` (8 queues)      8     +0.189 ns into an SRAM      ungated
scheduler ``phase`` (2 decoders)   2     +0.131, +0.179 ns launch    ungated
``u_iw_writer.desc_valid``         8     +0.192 ns launch            ungated
``u_cfg_registers``                32    +0.151 ns launch            ungated
row queue ``entry_row``            768   +0.151 ns end, +0.062 ns    gated,
(8 queues)                               hold launch                 slack in
                                                                     section 5
=================================  ====  ==========================  ==========

The row queues' rows were first left ungated as well (run gated-1). They
are about 4.6 mW of the saving, so the release gates them and shows their
slack at placement and sign-off instead.

The enable duty of every gate in the ``workload`` run comes from
``make gated-do-gate-activity``, which runs release 1.1's bench on the
gated netlist with a model of ``sg13g2_slgcp_1`` that counts its enabled
edges (59,680 cycles, BENCH PASS, ``channel_msps`` 10.7627). The
inserted gates are enabled in 5.4 % of the cycles, weighted by registers,
and the hand-instantiated ones in 47.6 %. The saving by unit, counted as
4.64 uW for each gated register's idle cycles less 5.78 uW for each gate,
is given in the following table.

==============================  =====  =========  =========  =========
Unit                            Gates  Registers  Mean duty  Saved mW
==============================  =====  =========  =========  =========
``g_decoder[0]``                44     637        0.127      2.33
``g_decoder[1]``                44     637        0.111      2.37
``u_iw_writer``                 16     319        0.085      1.26
``u_iw_writer.g_buffer[0..7]``  14     264        0.011 to   1.13
                                each   each       0.016      each
``u_op_packer.g_lane[0..3]``    4      36         0.013      0.14
                                each   each                  each
Total                           232    3,849      0.054      15.56
==============================  =====  =========  =========  =========

One gate costs more than it saves: ``u_iw_writer.cg_gate_215`` (4
registers, duty 0.925). The estimate against sign-off run 11 by group is
given in the following table. The clock network loses the leaf buffers
under the gated registers (about 480 at duty 0.054, 13.7 uW each when
free-running), and the buffer cells change as section 4 describes. The
combinational share loses the hold multiplexers. The macros do not
change.

=============  ===============  ==========  ==========
Group          Run 11 (mW)      Saving      Estimate
=============  ===============  ==========  ==========
Clock network  43.67            about 9     about 34.5
Sequential     70.74            15.6        55.2
Combinational  22.14            about 1     about 21.1
Macros         26.15            0           26.15
Total          162.70                       about 137
=============  ===============  ==========  ==========

The goals of the release stand in ``signoff/tdec_gated-base.toml`` and
were set before the first placement: ``power_mw`` at most 140 and
``die_area_um2`` at most release 1.0's 5,377,582 um2.

2 Gated Synthesis
=================

Gating is a setting of release 1.2 alone (``CLOCK_GATING`` in
``flow/gated.mk``), and its files join the synthesis stamp only where it
is set. ``flow/synth.tcl`` folds each synchronous clear into its enable
(``dfflegalize`` to ``$_SDFFCE_``), runs ``gate_groups.py split``, unmaps
the enables of the ungated registers into hold multiplexers as before,
and runs ``clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE``.
Each gated group has an enable buffer of its own at that point, so
clockgate gives it a gate of its own and no gate drives two units.
``gate_groups.py finish`` then connects every inserted gate's ``SCE`` to
``scan_en`` and names it ``<prefix>.cg_gate_N``. The netlists are
compared in the following table.

===================================  ============  ============  ==========
Figure                               Release 1.1   Release 1.2   Change
===================================  ============  ============  ==========
Cells                                134,454       120,305       -14,149
Cells without buffers                65,803        59,631        -6,172
Area (um2)                           1,743,924     1,639,389     -104,535
Area without buffers (um2)           1,115,909     1,065,986     -49,923
Flip-flops                           12,968        12,968        0
Clock gates                          14            246           +232
===================================  ============  ============  ==========

The changed ``flow/synth.tcl`` was run again on releases 1.0 and 1.1 in
scratch folders. Both netlists are identical to the committed stages'
(``1_synth.v`` 0d8b80d4... and cbbc0439..., ``1_synth_named.v``
5b69b305... and 41d35a42...), so their later stamps do not change.

Sign-off's ``rtl`` and ``equiv`` checks need a database. ``make
gated-early-equiv`` writes the named synthesized netlist into one,
unplaced, and runs ``signoff run signoff/tdec_gated.toml --only
rtl,equiv`` on it (output ``build/signoff/tdec_gated-early-equiv``).
On the first gated netlist (run gated-1), with the placed database
renamed as the finish stage names its registers, both checks passed:
``rtl`` 6 of 6 items, ``equiv`` 6 of 6. A first try on that database
without the renaming failed ``rtl`` with 2,078 registers unpaired or
different, as expected of names that the finish stage had not yet given.
On the release netlist, on the unplaced database, both pass again before
its placement: ``rtl`` 6 of 6 items (236 s) and ``equiv`` 6 of 6 (26 s).

3 Outline
=========

The outline follows release 1.0's rule (Procyon-TDEC Floorplan, section
10): the floorplan's cell area, grown by the tree and repair, at 53 % of
the core and 1.6:1 with the same margins. Run gated-1 used release 1.0's
growth of 1.13 and gave a core of 2894.88 x 1799.28 um. Its clock tree
grew the cells by more (section 4), so the growth was set again from
run gated-1's tree and release 1.0's growth from the tree to the final
database: 1.15 on the release netlist's 1,346,292 um2 gives a core of
2901.12 x 1803.06 um and a die of 2921.28 x 1825.74 um (5,333,498 um2,
0.8 % under release 1.0's). The east pins' first position now rounds up to
the pin pitch, so lane 2 stays north of the middle on this outline. The
change leaves release 1.0's floorplan database byte-identical.

4 Runs gated-1 and gated-2
==========================

Run gated-1 placed the first gated netlist (row queues ungated) on the
first outline. Placement timing was -0.055 ns at the slow corner (11
endpoints, all in the decoders' datapath), the clock tree left +0.04 ns,
and global routing -0.11 ns with no overflow. The floorplan check then
found ``out_valid[2]`` south of the middle (0.42 um, by rounding), and
the tree had 1,483 ``sg13g2_buf_16`` against release 1.0's 324: every
gated net gets a tree of its own, and the root cell serves each tree's
upper levels. The tree stage's area was 2,806,117 um2, 53.9 % of the
core, so the run was stopped in detailed routing.

Two tree trials on run gated-1's placement are given in the following
table.

=============================  ==========  ==========  ==========  ==========
Tree cells                     Area (um2)  Mean clock  Setup       Buffers
                                           arrival     after tree
=============================  ==========  ==========  ==========  ==========
root buf_16, buf_8 (gated-1)   2,806,117   3.149 ns    +0.04 ns    1,483 x 16,
                                                                   2,049 x 8
root buf_8, buf_8              2,770,755   3.116 ns    +0.03 ns    3,528 x 8
root buf_8, buf_4 and buf_2    2,755,695   3.806 ns    -0.02 ns    1,535 x 8,
                                                                   1,993 x 4
=============================  ==========  ==========  ==========  ==========

Liberty gives buf_4 half of buf_8's internal energy per edge (0.0197
against 0.0410 pJ), and a leaf drives at most eight clock pins, so the
release takes the third row.

Run gated-2 placed the release netlist, with the row queues gated, on the
second outline. Its global placement did not converge: the top level's
overflow stalled between 0.100 and 0.104 for 300 iterations while the
density penalty grew a thousandfold, and the placed wire length rose to
8.54 mm against 7.13 mm in run gated-1 and 7.01 mm in release 1.0 (tie
nets alone 343 mm against 146 mm). The tree stage then left -0.87 ns on a
gate's enable, through a 2.59 ns ``sg13g2_a221oi_1``, and global routing
-1.33 ns with 728 overflow, so the run was stopped there. Release 1.0's
placement passed 0.11 on its way down to 0.10 at iteration 513. Release
1.2 stops the placer at 0.11 (``PLACE_OVERFLOW``, set for release 1.2
alone).

5 Run gated-3 and Sign-off Run 12
=================================

Run gated-3 placed the release netlist on the second outline with the
placer stopped at overflow 0.11. Global placement ended at iteration 503
with 5.21 mm of wire (release 1.0: 5.38 mm), and the placed wire length
was 6.85 mm. The figures of its stages are given in the following table.

========================  ==========  ==========  ==========  ==========
Stage                     Setup WNS   TNS         Hold WNS    Overflow
========================  ==========  ==========  ==========  ==========
Placement                 -0.085 ns   -0.23 ns    n/r         n/r
Clock tree                -0.02 ns    -0.04 ns    +0.05 ns    n/r
Global route, repaired    -0.16 ns    -1.57 ns    +0.03 ns    0
Detailed route            n/r         n/r         n/r         0 DRC
Fix stage                 -0.05 ns    n/r         +0.04 ns    n/r
========================  ==========  ==========  ==========  ==========

The two ECO rounds took 28 and 14 minutes, and the run took 1 h 24 min
from global placement to GDS at eight threads. ``signoff run
signoff/tdec_gated.toml --record`` (sign-off run 12, output
``build/signoff/tdec_gated``) then passed 28 checks and failed one:

::

    FAIL  clocks       28 of 32 items passed, 553 s
            fail slew/func/typ_1p20V_25C: 252.1 ps (at most 150),
            u_iw_writer.g_buffer[0].u_queue.entry_pass[2]$_DFFE_PP_/CLK; 28 of 12968 pins over
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL tdec_gated (not signed off): 28 passed; failed: clocks

Its figures against sign-off run 11 of release 1.1 are given in the
following table.

========================  =============  =============
Figure                    Run 11 (1.1)   Run 12 (1.2)
========================  =============  =============
Power, ``workload``       162.70 mW      131.60 mW
Clock network             43.67 mW       27.08 mW
Sequential                70.74 mW       56.48 mW
Combinational             22.14 mW       21.90 mW
Macros                    26.15 mW       26.15 mW
Setup, slow               +0.131 ns      +0.081 ns
Hold, fast                +0.062 ns      +0.061 ns
IR drop, worse rail       1.254 %        1.032 %
Die area                  5,377,582 um2  5,333,498 um2
Cell area                 1,590,229 um2  1,557,407 um2
Utilization               53.33 %        53.15 %
========================  =============  =============

Both goals are met: 131.6 mW against at most 140, and a die 0.8 % under
release 1.0's. The clock network saved 16.6 mW, more than the estimate
of section 1, because the buf_4 leaves halve the internal energy of the
ungated leaves too.

The 28 clock pins over the limit lie under 18 leaf drivers, 17 of them
buf_4, mostly in the trees of gated row queues and soft-symbol units,
whose registers spread over longer wires than eight clock pins of one
cluster usually do. The flow's views are the slow and the fast corner and
carry no clock slew limit, so nothing repaired them. The new stage
``9_clock`` (``flow/clock_fix.tcl``, release 1.2 only) reads the fix
stage's extracted wires at the typical corner and takes each driver with
a clock pin over 135 ps to the next size that brings all its clock pins
under that margin, then routes the changed nets again.

The first run of the own checks on this database read release 1.0's
netlist and currents: the make that starts release 1.2's checks exports
release 1.0's input paths, and the checks' conditional defaults kept
them. Release 1.2's check target now names every input. The run of the
strip rule on the final database first failed five gates, because the
finish stage renames registers after their output nets; the check now
maps the final names back to the synthesis names that the floorplan
sorted, and passes.

6 Clock and Trunk Stages, Sign-off Runs 13 and 14
=================================================

The clock stage sized 18 leaf drivers (17 ``sg13g2_buf_4`` to
``sg13g2_buf_8`` or ``sg13g2_buf_16``, one ``sg13g2_buf_8`` to
``sg13g2_buf_16``) and routed 102 nets again, with no DRC or antenna
violation left. Sign-off run 13 then ended SIGNOFF PASS with 29 checks,
the worst clock pin at 131.4 ps at the typical corner. The faster leaves
took hold at the fast corner from +0.061 to +0.013 ns, and setup at the
slow corner from +0.081 to +0.047 ns. Its release run ended SIGNOFF PASS
with 30 checks.

``check-trunk`` on run 13's database then failed:

::

    FAIL: clock_trunk30398     Metal2        1 segments, narrowest 0.200 um, limit 0.400 um

The clock stage routes the port net and the trunk again with its changed
nets. A trunk stage after it (``9_ctrunk``, release 1.1's
``flow/eco1_trunk.tcl``) routed both nets again on their own under their
rule, with 0 DRC violations, and the segment came back at the same width,
so the check still fails on the final database. Its cause was not found
in this run. Sign-off run 14 on that database (``signoff run
signoff/tdec_gated.toml --record``) ends SIGNOFF PASS with 29 checks and
the figures of run 13, and its release run (``--release``, output
``build/signoff/tdec_gated-release``) ends SIGNOFF PASS with 30 checks. The worst slack
per mode and corner of run 14 is given in the following table.

========  ============================  ============================
Mode      Setup slow / typ / fast (ns)  Hold slow / typ / fast (ns)
========  ============================  ============================
func      +0.047 / +1.927 / +2.660      +0.109 / +0.057 / +0.013
shift     +4.371 / +5.517 / +6.130      +0.109 / +0.057 / +0.013
capture   +0.047 / +1.927 / +2.660      +0.109 / +0.057 / +0.013
bist      +0.084 / +1.927 / +2.660      +0.109 / +0.057 / +0.013
========  ============================  ============================

Power by group, cell area and utilization against release 1.1 are given
in the following table.

========================  =============  =============
Figure                    Run 11 (1.1)   Run 14 (1.2)
========================  =============  =============
Power, ``workload``       162.70 mW      131.65 mW
Clock network             43.67 mW       27.13 mW
Sequential                70.74 mW       56.48 mW
Combinational             22.14 mW       21.90 mW
Macros                    26.15 mW       26.15 mW
Leakage                   0.023 mW       0.023 mW
IR drop VDD / VSS         1.254 / 1.125  1.032 / 0.972
                          %              %
Die area                  5,377,582 um2  5,333,498 um2
Cell area                 1,590,229 um2  1,557,604 um2
Utilization               53.33 %        53.16 %
Registers gated           5,504 behind   5,504 behind 14,
                          14 gates       3,849 behind 232
========================  =============  =============

The ten worst setup paths at the slow corner and hold paths at the fast
corner of sign-off run 13, whose database differs from run 14's only in
the trunk's wires, written by ``scripts/path_table.py`` (``make
gated-do-path-tables PATHS_SIGNOFF=build/signoff/tdec_gated``):

::

       Slack  Levels     Net     Data  Start -> End
       0.047      13    0.1%    6.455  u_iw_writer.g_buffer[6].u_queue.head$_DFFE_PN0P_ -> g_buffer[6].u_sram.u_macro
       0.084      17    1.1%    6.507  g_decoder[1].u_dec_core.g_ring[0].u_branch.index[0]$_SDFF_PP0_ -> ...u_branch.scaled[0]$_SDFF_PP1_
       0.127      11    0.1%    6.233  u_iw_writer.g_buffer[4].u_queue.head$_DFFE_PN0P_ -> g_buffer[4].u_sram.u_macro
       0.128      16    0.2%    6.329  u_iw_writer.g_buffer[4].u_queue.head$_DFFE_PN0P_ -> g_buffer[4].u_sram.u_macro
       0.155      18    0.7%    6.124  g_decoder[0].u_dec_core.g_ring[1].u_backward.metrics[8]$_SDFF_PP0_ -> ...u_backward.pairs[121]$_DFF_P_
       0.176      15    0.0%    6.158  g_decoder[0].u_dec_core.back_window[0]$_DFFE_PP_ -> dec_bank_address[14]$_DFF_P_
       0.177      15    0.1%    6.044  g_decoder[0].u_dec_core.back_window[0]$_DFFE_PP_ -> dec_bank_address[15]$_DFF_P_
       0.202      20    0.1%    6.455  g_decoder[0].u_dec_core.phase$_DFFE_PN0P_ -> ...u_app.backward_relative[55]$_DFF_P_
       0.212      15    0.1%    6.136  g_decoder[1].u_dec_core.phase$_DFFE_PN0P_ -> ...u_app.backward_relative[23]$_DFF_P_
       0.228      14    0.0%    6.289  dec_buffer_write[7]$_DFF_PN0_ -> g_buffer[7].u_sram.u_macro

       Slack  Levels     Net     Data  Start -> End
       0.013       0    0.4%    0.152  u_iw_writer.g_buffer[5].u_queue.entry_pass[2]$_DFFE_PP_ -> ...g_stream[0].word_count[5]$_DFFE_PN0P_
       0.041       0    0.5%    0.154  u_iw_writer.g_buffer[5].u_queue.entry_row[35]$_DFFE_PP_ -> ...g_buffer[4].u_queue.entry_row[20]$_DFFE_PP_
       0.042       0    0.3%    0.143  u_iw_writer.g_buffer[5].u_queue.entry_row[36]$_DFFE_PP_ -> ...g_buffer[5].half_row[45]$_DFFE_PP_
       0.046       0    0.5%    0.155  u_iw_writer.g_buffer[4].u_queue.entry_pass[0]$_DFFE_PP_ -> ...g_stream[2].word_count[1]$_DFFE_PN0P_
       0.051       0    0.5%    0.145  u_iw_writer.g_buffer[5].u_queue.entry_row[29]$_DFFE_PP_ -> ...g_buffer[5].half_row[35]$_DFFE_PP_
       0.051       0    0.4%    0.145  u_iw_writer.g_buffer[5].u_queue.entry_row[3]$_DFFE_PP_ -> ...g_buffer[5].half_row[27]$_DFFE_PP_
       0.051       0    0.4%    0.143  u_iw_writer.g_buffer[5].u_queue.entry_row[30]$_DFFE_PP_ -> ...g_buffer[5].half_row[83]$_DFFE_PP_
       0.053       0    0.5%    0.158  u_iw_writer.g_buffer[5].u_queue.entry_row[44]$_DFFE_PP_ -> ...g_buffer[4].half_row[30]$_DFFE_PP_
       0.057       1    2.5%    0.263  dec_bank_write_data[29]$_DFF_P_ -> g_bank[1].u_sram.u_macro
       0.059       0    0.7%    0.148  u_iw_writer.g_buffer[5].u_queue.entry_row[28]$_DFFE_PP_ -> ...g_buffer[5].half_row[72]$_DFFE_PP_

The head pointers, which stayed ungated, now end the worst setup path
into their buffer macros. The worst hold paths run between gated row
queue registers and their neighbours in buffers 4 and 5, whose leaves
the clock stage made faster. The gated row queues' rows pass setup and
hold in every mode.

The macro branch's lead over the register leaves, measured on run 13's
database with sign-off's parasitics (``make gated-do-macro-lead``, one
corner a session, flow constraints), is 0.81 to 1.26 ns at the slow corner
and 0.34 to 0.48 ns at the fast corner, against the planned 0.75 ns at the
slow corner. The worst hold into a macro input is +0.051 ns at the fast
corner in that report, and +0.057 ns in sign-off.

The own checks on run 14's database and files pass except two: scan (8
chains of 1,611 and 1,612 cells, 12,890 scan cells, 3,480 shift cycles),
BIST and TAP (12 results), ``bist_fault`` on the final netlist from four
starts, four-state reset (1,500 cycles, 0 unknown control samples),
latencies (336.5 positions, 18,656 + 828 cycles), floorplan, taps and
gates, the proofs of mutants 103 and 105, and the stand-in of the current
density. ``check-trunk`` fails as above, and ``check-em`` reads 80.6 % of
the DC limit on Metal1 in a 0.26 um ``VDD`` piece at (1607.0, 1761.8) um,
18 pieces over 60 %, at the cells' pin joints, the cause of the
current-density row. On run 13's database the stricter antenna deck passed
with no failure. The row checker's bench did not run in the first pass,
because the check target ran it only after the others had passed. Run
alone (``make gated-check-rows``), it passes on the final netlist from
four starts for the workload, config, slow_equalizer and weight runs. The
kit's extra DRC rules on run 14's GDS had not finished when this record
was written.

The layout of the final database:

.. image:: release-1.2-layout.png

7 Trunk Stage in Place, Sign-off Run 15
=======================================

The trunk net's wire on the clock stage's database, decoded segment by
segment, shows what the check found. The 0.20 um segment is a 1.68 um
Metal2 step from (1438.08, 975.66) to (1438.08, 977.34) um, from the Via2
under the 0.40 um Metal3 trunk to the Via1 onto the ``A`` pin of
``clkbuf_0_clk``, drawn without the net's non-default rule, while the
Via2 itself carries the rule. The root buffer's and the delay buffer's
pins are reached by straight via stacks. Why the router leaves the rule
off that step was not found.

The trunk stage ``9_ctrunk`` no longer routes the trunk again. Where the
check fails, ``flow/trunk_widen.py`` gives each narrow segment of the two
trunk nets the rule's layer width in place, where the widened shape keeps
the rule's spacing (0.42 um on Metal2) to every other shape on its layer:
other nets' wires and vias, special wires, and the pins and obstructions
of cells and macros. It decodes the wire, encodes it again with the rule
on the widened segment, and stops unless the two decodings match except
for that rule. The check must then pass on its output. On this layout it
widened the one segment to 0.40 um, with the nearest other Metal2 shape
1.14 um away, and ``check-trunk`` passes with every segment of both nets
at 0.400 um. ``make check-trunk-widen-case`` shows the stage widening the
narrow segment of the trunk check's own bad case, after which the check
passes, and refusing a case with a signal wire 0.30 um beside the
segment.

Sign-off run 15 on the new final database (``make gated-signoff``, with
``SIGNOFF_JOBS=6`` beside a ``make signoff`` from an empty folder) ends
SIGNOFF PASS with 29 checks, with the figures of run 14 to the
millivolt and picosecond: setup +0.047 ns (0.046925 against 0.046901),
hold +0.013 ns, 131.65 mW, IR drop 1.032 % and 0.972 %. The ten worst
setup and hold paths are those of section 6. Its release run
(``signoff run signoff/tdec_gated.toml --release``, output
``build/signoff/tdec_gated-release``) ends SIGNOFF PASS with 30 checks.

Every own check passes on run 15's database and files except
``check-em``: trunk, scan (8 chains of 1,611 and 1,612 cells, 12,890 scan
cells, 3,480 shift cycles), BIST and TAP (12 results), ``bist_fault`` on
the final netlist from four starts, the row checker's bench on the final
netlist from four starts (workload, config, slow_equalizer, weight),
four-state reset (1,500 cycles, 0 unknown control samples), latencies
(336.5 positions, 18,656 + 828 cycles), floorplan, taps and gates, the
proofs of mutants 103 and 105, the current density's stand-in, the
stricter antenna deck (4 gate shapes over 200, none over 220, worst
200.60) and the kit's extra DRC rules (``signoff run
signoff/tdec_gated-extra-rules.toml --only drc``, PASS in 3,848 s).
``check-em`` reads 80.6 % of the DC limit on Metal1 in a 0.26 um ``VDD``
piece at (1607.0, 1761.8) um, 18 pieces over 60 %, all at cells' pin
joints, as in run 14: the cause of the current-density row, so the row
stays.

The hand-off views were then built from run 15's database and files
(``make gated-views``, ``build/tdec_gated/views``). The models agree with
flat timing within 10 ps at both corners (worst 6.99 ps at the slow
corner and 4.15 ps at the fast one), the trial route to the abstract is
clean, every SPEF is within 0.1 % of the wire capacitance that sign-off
timed, the four mode constraints match sign-off's, and the pin table
equals release 1.2's own table in the Procyon-TDEC Integration Notes,
section 11. The pin table check now takes the name of a table
(``--marker``), so that release 1.2's positions are compared with their
own table and not with release 1.0's.

8 ``make signoff`` from an Empty Folder, Runs chain-1 to chain-3
================================================================

Run chain-1 was one ``make signoff`` in a fresh clone at commit 959bee1
with an empty build folder, on a new machine of 15 cores and 47 GB
without swap. It started at 06:01:36 UTC; CI ran beside it for its first
12 minutes. The two flows ran side by side at eight threads each.
Release 1.0 reached its GDS at 07:36 (1 h 35 min) and release 1.2 at
07:46 (1 h 45 min); release 1.2's trunk stage widened the same Metal2
segment as in section 7, after which the trunk check passed.

Then release 1.0's sign-off run, its extra-rules DRC run, release 1.1's
ECO stages, release 1.2's sign-off run and its extra-rules DRC run all
ran side by side, with the own checks' gate-level builds. The kernel's
out-of-memory killer ended release 1.0's sign-off run at 07:52:46, release
1.2's at 07:56:13 and the ECO's router at 08:09:18. Its reports give
47.8 GB resident at each kill. At the first: the two sign-off processes
7.9 and 6.9 GB, the ECO's router 5.7 GB, the two extra-rules DRC runs
about 3 GB each in their own processes, five KLayout jobs of 1.3 to 4.4
GB, and the own checks' compilers. The checks that read the sign-off runs' files
then failed for want of them, and the proof of mutant 26 did not finish
in its 900 s under a load average that reached 33. Release 1.0's extra-rules DRC
run passed (3,928 s). The chain was stopped at 08:44 and has no verdict
or total time.

A dry run of ``make signoff-releases`` in the working checkout, which
executes the recipes that call ``make``, then ran release 1.0's sign-off
run on the same database from 08:49 to 09:05: SIGNOFF PASS with 29
checks, with every figure written to ``runs/signoff.csv`` equal to sign-off
run 8's.

The fix is in the schedule, not in any stage (commit dfbed86). Under
``make signoff``, each sign-off run takes one lock and each extra-rules
DRC run another (``flock``, ``build/locks/``), so one of each runs at a
time, while the flows, the ECO stages and the own checks go on beside
them. Outside ``make signoff`` the locks are empty and the targets run as
before.

Run chain-2 was one ``make signoff`` under the locks at commit dfbed86, in
chain-1's clone and build folder, started at 09:15:44 with chain-1's
flows built. Their content stamps held, so it began with the sign-off
runs and release 1.1's ECO stages. The machine's memory in use, sampled
every 15 s, peaked at 37.4 GB of 47 GB, and no process was killed. The
runs followed one another as follows.

======================================  ==============  ===============================
Run                                     Time (UTC)      Result
======================================  ==============  ===============================
Release 1.0 sign-off (``--record``)     09:15 to 09:36  SIGNOFF PASS
Release 1.2 sign-off (``--record``)     09:36 to 10:04  SIGNOFF PASS
Release 1.1 ECO stages to GDS           09:15 to 10:24  built, 0 DRC violations
Release 1.1 sign-off (``--record``)     10:24 to 10:42  SIGNOFF PASS
Extra DRC rules, release 1.0            09:15 to 10:07  PASS, 3,064 s
Extra DRC rules, release 1.2            10:07 to 10:56  PASS, 2,934 s
Extra DRC rules, release 1.1            10:56 to 11:40  PASS, 2,610 s
======================================  ==============  ===============================

The three sign-off runs pass 28, 28 and 29 checks: in that clone's
folder the lock comparison has no lock beside it and is not applicable,
where the working checkout's runs pass 29, 29 and 30. The figures that
they wrote to ``runs/signoff.csv`` equal those of sign-off runs 8, 11 and
15 in every line. Every own check passes on each release but ``check-em``,
which fails from the pin-joint cause at 90.9 % (release 1.0) and 80.6 %
(release 1.2) and 91.2 % (release 1.1), as in their sign-off runs; the proof of mutant 26 ends in 158 s. The chain ended at
11:39:36, 2 h 23 min 52 s after it started, with exit status 2 from
``check-em`` alone.

Run chain-3 was one ``make signoff`` under the locks at commit f3f6b9e,
in a fresh clone with an empty build folder of its own, on the same
machine with nothing else running. The clone lay beside the working
checkout, so the sign-off runs' lock comparison applied. It started at
11:53:21 UTC with a clean environment (``env -i`` with ``PATH``,
``HOME``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``). The machine's
memory in use, sampled every 15 s, peaked at 38.0 GB of 47 GB (13:43,
during release 1.2's sign-off run), and no process was killed. The times
of the sign-off runs are those of the first and last files in their
folders.

======================================  ==============  ===============================
Run                                     Time (UTC)      Result
======================================  ==============  ===============================
Release 1.0 flow to GDS                 11:53 to 13:09  built
Release 1.2 flow to GDS                 11:53 to 13:18  built, one trunk segment widened
Release 1.0 sign-off (``--record``)     13:09 to 13:31  SIGNOFF PASS, 29 checks
Release 1.2 sign-off (``--record``)     13:31 to 13:54  SIGNOFF PASS, 29 checks
Release 1.1 ECO stages to GDS           13:09 to 14:15  built, 0 DRC violations
Release 1.1 sign-off (``--record``)     14:15 to 14:31  SIGNOFF PASS, 30 checks
Extra DRC rules, release 1.0            13:09 to 13:58  PASS, 2,907 s
Extra DRC rules, release 1.2            13:58 to 14:43  PASS, 2,724 s
Extra DRC rules, release 1.1            14:43 to 15:28  PASS, 2,723 s
======================================  ==============  ===============================

Release 1.2's trunk stage widened the same Metal2 segment of
``clock_trunk30398`` as in section 7, from 0.20 to 0.40 um, after which
the trunk check passed. The figures that the three sign-off runs wrote to
``runs/signoff.csv`` equal those of sign-off runs 8, 11 and 15 in every
line, and the clone's checkout was unchanged at the end. Every own check
passes on each release but ``check-em``, which fails from the pin-joint
cause at 90.9 % (release 1.0, 26 pieces over 60 %), 80.6 % (release 1.2,
18 pieces) and 91.2 % (release 1.1, 27 pieces), as in their sign-off
runs, while ``check-em-grid`` passes on all three (27.6 % on release
1.2). The proof of mutant 26 ends in 154 s.

The chain ended at 15:28:45, 3 h 35 min 24 s after it started, with exit
status 2 from ``check-em`` alone. This is the measured time of ``make
signoff`` from an empty folder on 15 cores; the estimate of about 4 h 10
min from runs chain-1 and chain-2 was longer, since chain-1's flows ran
beside CI and without the locks.

9 Open
======

- ``check-em`` fails from the pin-joint cause of the current-density
  row, which stays, so release 1.2 is signed off, but not in full while
  that row stands.
